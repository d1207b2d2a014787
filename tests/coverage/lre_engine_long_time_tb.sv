// Engine testbench over long times

`timescale 1ns/1ps

module lre_engine_long_time_tb;

  import lre_reference_model::*;
  import lre_array_bench_pkg::*;

  // Clock and reset
  logic core_clk = 0;
  logic core_rst_n = 0;

  // Range port
  logic range_valid = 0;
  lre_pkg::range_t range_data = '0;
  logic range_credit;
  logic range_dropped;

  // Sent port
  logic sent_valid = 0;
  logic sent_ready;
  logic [95:0] sent_data = 0;
  logic sent_held;
  logic sent_dropped;

  // Events
  logic evt_valid;
  logic evt_ready = 0;
  logic [124:0] evt_data;

  // Timebase and test ports
  logic [31:0] now = 0;
  logic [3:0] scan_out;

  // Configuration, as the model keeps it
  localparam longint INIT_CWND = 12000;
  localparam longint MIN_CWND = 2400;
  localparam longint MAX_DATAGRAM = 1200;
  localparam longint INIT_RTT = 100;
  localparam longint MAX_ACK_DELAY = 3906250;
  localparam longint GRANULARITY = 8;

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
    .cfg_init_cwnd     (24'(INIT_CWND)),
    .cfg_min_cwnd      (24'(MIN_CWND)),
    .cfg_max_datagram  (14'(MAX_DATAGRAM)),
    .cfg_init_rtt      (28'(INIT_RTT)),
    .cfg_max_ack_delay (24'(MAX_ACK_DELAY)),
    .cfg_granularity   (24'(GRANULARITY)),
    .now               (now),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  // Run settings
  real core_period = 1.2047;
  string test_name = "";
  int seed = 1;
  longint watchdog_cycles = 60000;

  // Bench state
  lre_model model;
  random_source rng;
  longint cycle = 0;
  int errors = 0;
  int events_checked = 0;
  bit judging = 0;
  int evt_ready_percent = 100;
  bit evt_blocked = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void drain_messages();
    while (model.margin_messages.size() > 0)
      fail({"timing margin: ", model.margin_messages.pop_front()});
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.2047;
    #(1.0);
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  // Drivers and their queues
  typedef struct {
    beat_t beats[$];
    int connection;
    int space;
  } frame_entry;

  frame_entry frame_queue[$];
  lre_pkg::range_t descriptor_queue[$];
  int credits = 8;
  logic [95:0] command_queue[$];
  logic [95:0] command_current;
  bit command_busy = 0;
  bit sent_fire = 0;
  bit evt_fire = 0;
  logic [127:0] evt_sample = 0;

  // Core-cycle work: monitors first, then the drivers for the coming edge
  always @(negedge core_clk) begin
    cycle++;
    model.clock(cycle, longint'(now), longint'(now), 0);
    event_monitor();
    range_driver();
    sent_driver();
    drain_messages();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run '%s' still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  function automatic void event_monitor();
    string text;
    if (!judging) begin
      evt_ready = 0;
      evt_fire = 0;
      return;
    end
    if (evt_fire) begin
      text = model.observe_event(evt_sample, cycle);
      events_checked++;
      if (text != "")
        fail(text);
    end
    evt_ready = !evt_blocked && rng.chance(evt_ready_percent);
    evt_fire = (evt_valid === 1'b1) && evt_ready;
    evt_sample = {3'd0, evt_data};
  endfunction

  // Cut a frame into descriptors, each a range and the gap below it, from the top of its window down
  function automatic void queue_descriptors(decoded_frame decoded, int connection, int space);
    int position = 0;
    bit first = 1;
    while (position < decoded.window_size) begin
      lre_pkg::range_t descriptor = '0;
      int run = 0;
      int gap = 0;
      while (position + run < decoded.window_size && decoded.in_range[position + run])
        run++;
      while (position + run + gap < decoded.window_size && !decoded.in_range[position + run + gap])
        gap++;
      descriptor.connection = 6'(connection);
      descriptor.space = 2'(space);
      descriptor.high = decoded.largest[31:0] - 32'(position);
      descriptor.range_length_m1 = 5'(run - 1);
      descriptor.gap_length = 5'(gap);
      descriptor.first = first;
      descriptor.last = (position + run + gap >= decoded.window_size);
      descriptor.good = descriptor.last;
      descriptor.ack_delay = first ? 24'(decoded.delay_ticks) : 24'd0;
      descriptor_queue.push_back(descriptor);
      first = 0;
      position += run + gap;
    end
  endfunction

  // Range port with the hub's credits
  function automatic void range_driver();
    if (judging && range_credit === 1'b1)
      credits++;
    range_valid = 0;

    // Start the next frame when the last one has left
    if (descriptor_queue.size() == 0 && frame_queue.size() > 0) begin
      frame_entry entry = frame_queue.pop_front();
      frame_item item = model.frame(entry.beats, {3'd0, 6'(entry.connection)}, entry.space, cycle);
      item.label = $sformatf("frame of conn %0d space %0d", entry.connection, entry.space);
      if (!item.decoded.good)
        fail("bench built a bad frame");
      else
        queue_descriptors(item.decoded, entry.connection, entry.space);
    end
    if (descriptor_queue.size() > 0 && credits > 0) begin
      range_valid = 1;
      range_data = descriptor_queue.pop_front();
      credits--;
    end
  endfunction

  function automatic void sent_driver();
    if (sent_fire) begin
      model.sent_command(0, command_current, cycle);
      command_busy = 0;
    end
    if (!command_busy && command_queue.size() > 0) begin
      command_current = command_queue.pop_front();
      command_busy = 1;
    end
    sent_valid = command_busy;
    sent_data = command_current;
    sent_fire = sent_valid && (sent_ready === 1'b1);
  endfunction

  // End of a run
  task automatic finish_run();
    $display("run %s: %0d events checked", test_name, events_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Helpers for tests

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void phase(string text);
    $display("run %s: phase %s (cycle %0d, now %0d, %0d events checked)", test_name, text, cycle, now,
             events_checked);
  endfunction

  task automatic wait_commands();
    while (command_busy || command_queue.size() > 0)
      @(posedge core_clk);
    wait_cycles(SEND_LATENCY + 8);
  endtask

  // Wait until every frame and command is through, then close the model's bounds
  task automatic wait_quiet(int timeout = 4000);
    int idle = 0;
    longint start = cycle;
    while (idle < 64) begin
      @(posedge core_clk);
      if (model.quiet() && !command_busy && command_queue.size() == 0 && frame_queue.size() == 0 &&
          descriptor_queue.size() == 0 && evt_valid !== 1'b1)
        idle++;
      else
        idle = 0;
      if (cycle - start > timeout) begin
        fail($sformatf("still busy after %0d cycles", timeout));
        if (model.expected[0].size() > 0)
          fail($sformatf("%0d events outstanding, first %s", model.expected[0].size(),
                         event_text({3'd0, model.expected[0][0].data})));
        break;
      end
    end
    model.settle(cycle);
  endtask

  // Move time forward while nothing is in progress; the model expects the timer walks first
  task automatic step_now(longint ticks);
    wait_quiet();
    void'(model.step_time(longint'(now) + ticks));
    drain_messages();
    @(negedge core_clk);
    now = 32'(longint'(now) + ticks);
    wait_cycles(40);
  endtask

  function automatic void send(int connection, int space, int number, int size, bit eliciting = 1);
    command_queue.push_back(command_word(KIND_SEND, connection, space, 32'(number), size, eliciting));
  endfunction

  function automatic void open_connection(int connection);
    command_queue.push_back(command_word(KIND_OPEN, connection, 0, 0, 0, 0));
  endfunction

  // Frame acknowledging ranges, highest first
  function automatic void put_frame(int connection, int space, logic [61:0] highs[$], logic [61:0] lows[$],
                                    logic [61:0] ack_delay = 0);
    ack_fields fields = new();
    byte unsigned bytes[$];
    frame_entry entry;
    fields.from_ranges(highs, lows);
    fields.ack_delay = ack_delay;
    fields.encode(bytes);
    beats_of(bytes, entry.beats);
    entry.connection = connection;
    entry.space = space;
    frame_queue.push_back(entry);
  endfunction

  task automatic start_reset();
    core_rst_n = 0;
    now = 32'd1000;
    wait_cycles(8);
    #(0.29);
    core_rst_n = 1;
    wait_cycles(4);
    credits = 8;
    judging = 1;
    wait_cycles(40);
  endtask

  // Runs

  // Packets sent before a recovery start and acknowledged or lost after it aged. Connection 40
  // has its period open while connection 8, which shares its low five bits, has none.
  task automatic test_ageing();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    int connections[$];
    connections = '{1, 40};
    start_reset();

    phase("three spaces in flight, then a loss in space 2 opens a recovery period");
    foreach (connections[i]) begin
      open_connection(connections[i]);
      send(connections[i], 0, 0, 16000);
      for (int p = 0; p <= 4; p++)
        send(connections[i], 1, p, 1000);
      for (int p = 0; p <= 7; p++)
        send(connections[i], 2, p, 1000);
    end
    wait_commands();
    step_now(20);
    highs = '{7};
    lows = '{5};
    foreach (connections[i])
      put_frame(connections[i], 2, highs, lows);
    wait_quiet();

    phase("time moves 2^30 ticks on, and the engine closes the aged periods while idle");
    step_now((64'd1 << 30) + 4096);
    wait_cycles(800);

    phase("a packet sent before the old start is acknowledged and counted");
    highs = '{0};
    lows = '{0};
    foreach (connections[i])
      put_frame(connections[i], 0, highs, lows);
    wait_quiet();

    phase("losses of packets sent before the old start open a new period");
    highs = '{4};
    lows = '{4};
    foreach (connections[i])
      put_frame(connections[i], 1, highs, lows);
    wait_quiet();

    phase("the new period counts later packets again");
    foreach (connections[i])
      for (int p = 8; p <= 11; p++)
        send(connections[i], 2, p, 1000);
    wait_commands();
    step_now(30);
    highs = '{11};
    lows = '{8};
    foreach (connections[i])
      put_frame(connections[i], 2, highs, lows);
    wait_quiet();
  endtask

  // A recovery start 2 ticks below 2^k and a loss sent 2 ticks above it, for k from 11 to 31.
  // Each of connections 20 to 27 puts its second loss in a bank of its own, so that each lane's
  // compare of send time and recovery start alone decides a window reduction.
  task automatic test_recovery_bits();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    start_reset();
    for (int k = 11; k <= 31; k++) begin
      longint start = (64'd1 << k) - 2;
      phase($sformatf("recovery start at 2^%0d - 2, losses sent at 2^%0d + 2", k, k));

      // Open afresh, so that no period of the last round is left to age
      for (int c = 20; c < 28; c++) begin
        open_connection(c);
        for (int p = 0; p <= 3; p++)
          send(c, 2, p, 1000);
      end
      wait_commands();

      // Lose packet 0 at the start time
      step_now(start - longint'(now));
      highs = '{3};
      lows = '{1};
      for (int c = 20; c < 28; c++)
        put_frame(c, 2, highs, lows);
      wait_quiet();

      // Send across the boundary, then lose the packet of bank c - 20
      step_now(4);
      for (int c = 20; c < 28; c++)
        for (int p = c - 12; p <= c - 9; p++)
          send(c, 2, p, 1000);
      wait_commands();
      step_now(20);
      for (int c = 20; c < 28; c++) begin
        highs = '{c - 9};
        lows = '{c - 11};
        put_frame(c, 2, highs, lows);
      end
      wait_quiet();
    end
  endtask

  // An ACK delay with bit 19 set, taken off an RTT sample of 700,000 ticks
  task automatic test_ack_delay();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    evt_ready_percent = 70;
    start_reset();

    phase("first RTT samples of 20 ticks");
    for (int c = 10; c <= 13; c++)
      open_connection(c);
    for (int c = 2; c <= 4; c += 2) begin
      open_connection(c);
      send(c, 2, 0, 1200);
    end
    wait_commands();
    step_now(20);
    highs = '{0};
    lows = '{0};
    for (int c = 2; c <= 4; c += 2)
      put_frame(c, 2, highs, lows);
    wait_quiet();

    // Hold the first step behind four events for one more cycle in the second case, so that
    // the frame's registered ACK Delay is read after an odd number of cycles in one of them
    phase("samples of 700,000 ticks with an ACK Delay of 600,000 ticks, behind held events");
    for (int c = 2; c <= 4; c += 2)
      send(c, 2, 1, 1200);
    for (int c = 10; c <= 13; c++)
      send(c, 2, 0, 1200);
    wait_commands();
    step_now(700000);
    evt_ready_percent = 100;
    for (int extra = 0; extra <= 1; extra++) begin
      evt_blocked = 1;
      highs = '{0};
      lows = '{0};
      for (int c = 10; c <= 13; c++)
        put_frame(c, 2, highs, lows);
      highs = '{1};
      lows = '{1};
      put_frame(2 + 2 * extra, 2, highs, lows, 3840);
      wait_cycles(60 + extra);
      evt_blocked = 0;
      wait_quiet();
    end
    evt_ready_percent = 70;

    phase("short samples leave L - 1 to the timer, whose loss time rests on the smoothed RTT");
    for (int c = 2; c <= 4; c += 2)
      for (int p = 2; p <= 4; p++)
        send(c, 2, p, 1200);
    wait_commands();
    step_now(10);
    highs = '{4, 2};
    lows = '{4, 2};
    for (int c = 2; c <= 4; c += 2)
      put_frame(c, 2, highs, lows);
    wait_quiet();
    step_now(12000);
    step_now(400);
    wait_quiet();

    // Each lane compares its own record with the recovery start, so every bank gets a packet
    // whose bytes alone decide the window's growth, and one whose loss alone decides a reduction
    phase("sends just after a recovery start, both times with bit 19 set");
    open_connection(3);
    for (int c = 20; c < 28; c++)
      open_connection(c);
    for (int p = 0; p <= 7; p++)
      send(3, 2, p, 3000);
    for (int c = 20; c < 28; c++)
      for (int p = 0; p <= 3; p++)
        send(c, 2, p, 1000);
    wait_commands();
    step_now(20);
    highs = '{7};
    lows = '{5};
    put_frame(3, 2, highs, lows);
    highs = '{3};
    lows = '{1};
    for (int c = 20; c < 28; c++)
      put_frame(c, 2, highs, lows);
    wait_quiet();
    step_now(10);
    for (int p = 8; p <= 15; p++)
      send(3, 2, p, 1400);
    for (int c = 20; c < 28; c++)
      for (int p = c - 12; p <= c - 9; p++)
        send(c, 2, p, 1000);
    wait_commands();
    step_now(20);
    highs = '{15};
    lows = '{8};
    put_frame(3, 2, highs, lows);
    for (int c = 20; c < 28; c++) begin
      highs = '{c - 9};
      lows = '{c - 11};
      put_frame(c, 2, highs, lows);
    end
    wait_quiet();

    phase("RTT samples that saturate at 2^28 - 1 ticks");
    send(2, 2, 5, 1200);
    send(2, 2, 6, 1200);
    wait_commands();
    step_now(64'd1 << 28);
    highs = '{5};
    lows = '{5};
    put_frame(2, 2, highs, lows);
    wait_quiet();
    step_now((64'd1 << 28) + 5);
    highs = '{6};
    lows = '{6};
    put_frame(2, 2, highs, lows, 64'd1 << 20);
    wait_quiet();
  endtask

  task automatic run_test();
    case (test_name)
      "ageing": test_ageing();
      "ack_delay": test_ack_delay();
      "recovery_bits": test_recovery_bits();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(20);
  endtask

  // Run selection
  initial begin
    model = new();
    model.config_registers.init_cwnd = INIT_CWND;
    model.config_registers.min_cwnd = MIN_CWND;
    model.config_registers.max_datagram = MAX_DATAGRAM;
    model.config_registers.init_rtt = INIT_RTT;
    model.config_registers.max_ack_delay = MAX_ACK_DELAY;
    model.config_registers.granularity = GRANULARITY;
    model.config_registers.ack_delay_exp = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ageing";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    $display("run %s: seed %0d, core_clk period %0.4f ns", test_name, seed, core_period);
    model.core_period_ns = core_period;
    run_test();
    finish_run();
  end

endmodule
