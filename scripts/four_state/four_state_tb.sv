// Four-state reset testbench

`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_HALF = 602;
  localparam int TIME_HALF = 3200;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 300;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic time_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic time_rst_n = 1'b0;
  logic [31:0] now = '0;

  // Clocks, with every cfg_clk rising edge on a core_clk rising edge
  always #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #(CORE_HALF);
    forever begin
      cfg_clk = ~cfg_clk;
      #(2 * CORE_HALF);
    end
  end
  initial begin
    #1370;
    forever #(TIME_HALF) time_clk = ~time_clk;
  end

`ifdef TOP
  wire ack_ready;
  wire [7:0] sent_ready;
  wire evt_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [36:0] scan_out;

  // Idle inputs: no valid, every consumer ready
  lre_array dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .time_clk      (time_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .time_rst_n    (time_rst_n),
    .ack_valid     (1'b0),
    .ack_ready     (ack_ready),
    .ack_data      (64'd0),
    .ack_keep      (8'd0),
    .ack_last      (1'b0),
    .ack_cid       (9'd0),
    .ack_space     (2'd0),
    .sent_valid    (8'd0),
    .sent_ready    (sent_ready),
    .sent_data     (768'd0),
    .evt_valid     (evt_valid),
    .evt_ready     (1'b1),
    .evt_data      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out)
  );
`else
  wire range_credit;
  wire range_dropped;
  wire sent_ready;
  wire sent_held;
  wire sent_dropped;
  wire evt_valid;
  wire [3:0] scan_out;

  // Idle inputs, configuration at the registers' reset values
  lre_engine dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .range_valid       (1'b0),
    .range_data        ('0),
    .range_credit      (range_credit),
    .range_dropped     (range_dropped),
    .sent_valid        (1'b0),
    .sent_ready        (sent_ready),
    .sent_data         ('0),
    .sent_held         (sent_held),
    .sent_dropped      (sent_dropped),
    .evt_valid         (evt_valid),
    .evt_ready         (1'b1),
    .evt_data          (),
    .cfg_init_cwnd     (24'd12000),
    .cfg_min_cwnd      (24'd2400),
    .cfg_max_datagram  (14'd1200),
    .cfg_init_rtt      (28'd52031250),
    .cfg_max_ack_delay (24'd3906250),
    .cfg_granularity   (24'd156250),
    .now               (now),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  // Advance the time as the top would, one tick in about five cycles
  always @(posedge core_clk) begin
    if ($urandom_range(4) == 0)
      now <= now + 32'd1;
  end
`endif

  string unknown [$];

  // Record an output that is not 0 or 1, once
  task automatic check(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      foreach (unknown[index]) begin
        if (unknown[index] == name)
          return;
      end
      unknown.push_back(name);
      $display("%0t ps: %s is %0b", $time, name, value);
    end
  endtask

  task automatic check_outputs();
`ifdef TOP
    check("ack_ready", ack_ready);
    check("sent_ready", sent_ready);
    check("evt_valid", evt_valid);
    check("s_axi_awready", s_axi_awready);
    check("s_axi_wready", s_axi_wready);
    check("s_axi_bvalid", s_axi_bvalid);
    check("s_axi_arready", s_axi_arready);
    check("s_axi_rvalid", s_axi_rvalid);
    check("scan_out[36:0]", scan_out);
`else
    check("range_credit", range_credit);
    check("range_dropped", range_dropped);
    check("sent_ready", sent_ready);
    check("sent_held", sent_held);
    check("sent_dropped", sent_dropped);
    check("evt_valid", evt_valid);
    check("scan_out[3:0]", scan_out);
`endif
  endtask

  initial begin
    // Hold each reset for its minimum length, then release it between edges
    $display("four state: resets low for %0d cycles of their clocks", RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #300 core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        #300 cfg_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge time_clk);
        #300 time_rst_n = 1'b1;
      end
    join
    $display("four state: resets released at %0t ps", $time);

    // Let the synchronized resets end, then check every cycle with idle inputs
    repeat (4) @(posedge core_clk);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs();
    end

    if (unknown.size() == 0) begin
      $display("four state: %0d cycles checked", RUN_CYCLES);
      $display("FOUR STATE PASS");
      $finish;
    end else begin
      foreach (unknown[index]) begin
        $display("four state: unknown output %s", unknown[index]);
      end
      $display("FOUR STATE FAIL");
      $fatal(1);
    end
  end

endmodule
