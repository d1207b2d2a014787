// Engine recovery-period ageing test

module lre_engine_recovery_tb;

  import lre_pkg::*;

  localparam realtime HALF_PERIOD = 0.60235ns;
  localparam int CONNECTION = 5;
  localparam int SPACE = 2;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic range_valid = 1'b0;
  range_t range_data = '0;
  logic range_credit;
  logic range_dropped;
  logic sent_valid = 1'b0;
  logic sent_ready;
  sent_t sent_data = '0;
  logic sent_held;
  logic sent_dropped;
  logic evt_valid;
  logic evt_ready = 1'b1;
  engine_event_t evt_data;
  logic [31:0] now = '0;
  logic [3:0] scan_out;

  int errors = 0;
  int credits = 8;
  engine_event_t events[$];

  lre_engine dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .range_valid       (range_valid),
    .range_data        (range_data),
    .range_credit      (range_credit),
    .range_dropped     (range_dropped),
    .sent_valid        (sent_valid),
    .sent_ready        (sent_ready),
    .sent_data         (sent_data),
    .sent_held         (sent_held),
    .sent_dropped      (sent_dropped),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_data          (evt_data),
    .cfg_init_cwnd     (24'd12000),
    .cfg_min_cwnd      (24'd2400),
    .cfg_max_datagram  (14'd1200),
    .cfg_init_rtt      (28'd1000),
    .cfg_max_ack_delay (24'd0),
    .cfg_granularity   (24'd100),
    .now               (now),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  always #(HALF_PERIOD) core_clk = ~core_clk;

  // Collect events and credits
  always @(posedge core_clk) begin
    if (evt_valid && evt_ready)
      events.push_back(evt_data);
    if (range_credit)
      credits <= credits + 1;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1ns;
  endtask

  task automatic send_command(input logic [1:0] kind, input logic [31:0] packet_number, input logic [13:0] size);
    sent_data = '0;
    sent_data.kind = kind;
    sent_data.connection = 6'(CONNECTION);
    sent_data.space = 2'(SPACE);
    sent_data.packet_number = packet_number;
    sent_data.size = size;
    sent_data.ack_eliciting = 1'b1;
    sent_valid = 1'b1;
    do @(posedge core_clk); while (!sent_ready);
    #0.1ns;
    sent_valid = 1'b0;
  endtask

  task automatic send_frame(input logic [31:0] high, input int range_length, input int gap_length);
    wait (credits > 0);
    range_data = '0;
    range_data.connection = 6'(CONNECTION);
    range_data.space = 2'(SPACE);
    range_data.high = high;
    range_data.range_length_m1 = 5'(range_length - 1);
    range_data.gap_length = 5'(gap_length);
    range_data.first = 1'b1;
    range_data.last = 1'b1;
    range_data.good = 1'b1;
    range_valid = 1'b1;
    credits = credits - 1;
    @(posedge core_clk);
    #0.1ns;
    range_valid = 1'b0;
  endtask

  task automatic expect_event(input string name, input logic [1:0] kind, input logic [31:0] largest,
                              input logic [31:0] acked_mask, input logic [31:0] lost_mask, input logic [18:0] window);
    int waited = 0;
    while (events.size() == 0 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (events.size() == 0) begin
      $display("FAIL %s: no event", name);
      errors++;
      return;
    end
    begin
      engine_event_t seen = events.pop_front();
      if (seen.kind !== kind || seen.largest !== largest || seen.acked_mask !== acked_mask ||
          seen.lost_mask !== lost_mask || seen.window !== window || seen.connection !== 6'(CONNECTION) ||
          seen.space !== 2'(SPACE)) begin
        $display("FAIL %s: kind %0d largest %0d acked %h lost %h window %0d, expected kind %0d largest %0d acked %h lost %h window %0d",
                 name, seen.kind, seen.largest, seen.acked_mask, seen.lost_mask, seen.window,
                 kind, largest, acked_mask, lost_mask, window);
        errors++;
      end
      else begin
        $display("pass %s: window %0d", name, seen.window);
      end
    end
  endtask

  initial begin
    logic [31:0] start_time;

    // Reset and open
    wait_cycles(8);
    core_rst_n = 1'b1;
    wait_cycles(4);
    send_command(SENT_OPEN, 32'd0, 14'd0);
    wait_cycles(4);

    // Send five packets at time 100
    now = 32'd100;
    wait_cycles(4);
    for (int number = 0; number < 5; number++)
      send_command(SENT_SEND, 32'(number), 14'd1000);
    wait_cycles(20);

    // Acknowledge 4 and 3: 0 and 1 lost, recovery opens at 5,100
    now = 32'd5100;
    start_time = now;
    wait_cycles(4);
    send_frame(32'd4, 2, 3);
    expect_event("first loss", EVENT_ACK, 32'd4, 32'h3, 32'h18, 19'd437);

    // Let the timer declare packet 2 lost without a second reduction
    now = 32'd6000;
    expect_event("timer loss", EVENT_TIMER, 32'd4, 32'h0, 32'h4, 19'd437);

    // Age the recovery period past 2^31 ticks in steps
    $display("run: ageing the recovery period");
    while (now - start_time < 32'h8010_0000) begin
      now = now + 32'h0010_0000;
      wait_cycles(4);
    end
    wait_cycles(200);

    // Send and lose a packet after the wrap of the serial comparison
    for (int number = 5; number < 9; number++)
      send_command(SENT_SEND, 32'(number), 14'd1000);
    wait_cycles(10);
    now = now + 32'd50;
    wait_cycles(4);
    send_frame(32'd8, 1, 8);
    expect_event("loss after 2^31 ticks", EVENT_ACK, 32'd8, 32'h1, 32'h8, 19'd218);

    wait_cycles(50);
    if (events.size() != 0) begin
      $display("FAIL unexpected events: %0d", events.size());
      errors++;
    end
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
