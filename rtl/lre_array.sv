// Loss-recovery engine array

module lre_array (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         time_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         time_rst_n,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [63:0]  ack_data,
  input  logic [7:0]   ack_keep,
  input  logic         ack_last,
  input  logic [8:0]   ack_cid,
  input  logic [1:0]   ack_space,
  input  logic [7:0]   sent_valid,
  output logic [7:0]   sent_ready,
  input  logic [767:0] sent_data,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  import lre_pkg::*;

  // Sent command bits below the reserved field
  localparam int SENT_KEPT = 57;

  // Engines of each event pair stage, neighbours on the die, pair 0 lowest:
  // u_engine0 and u_engine2 in the west column, u_engine1 and u_engine4 in the east,
  // u_engine3 and u_engine7 across the south-east crossing, u_engine5 and u_engine6
  // in the south row
  localparam logic [23:0] EVENT_PAIRS = {3'd6, 3'd5, 3'd7, 3'd3, 3'd4, 3'd1, 3'd2, 3'd0};

  // Domain resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic time_reset_n;

  // Core reset by region
  logic ack_reset_n;
  logic event_reset_n;
  logic timebase_reset_n;
  logic core_ready;
  logic [7:0] sent_reset_n;
  logic [7:0] engine_reset_n;

  // ACK stream after the port buffer
  logic port_beat_valid;
  logic port_beat_ready;
  logic [83:0] port_beat;

  // ACK stream after the beat stage
  logic beat_valid;
  logic beat_ready;
  logic [83:0] beat;

  // Descriptors
  logic descriptor_valid;
  logic descriptor_ready;
  range_t descriptor;
  logic [2:0] descriptor_engine;
  logic [7:0] range_valid;
  range_t [7:0] range_data;
  logic frame_good;
  logic frame_bad;

  // Engine links
  logic [7:0] engine_range_credit;
  logic [7:0] engine_range_dropped;
  logic [7:0] engine_sent_valid;
  logic [7:0] engine_sent_ready;
  logic [7:0][95:0] engine_sent_data;
  logic [7:0] engine_sent_held;
  logic [7:0] engine_sent_dropped;
  logic [7:0] engine_evt_valid;
  logic [7:0] engine_evt_ready;
  logic [7:0][124:0] engine_evt_data;
  logic [7:0] link_evt_valid;
  logic [7:0] link_evt_ready;
  logic [7:0][124:0] link_evt_data;
  logic [7:0][3:0] engine_scan_in;
  logic [7:0][3:0] engine_scan_out;

  // Merged events before the port stage
  logic merged_valid;
  logic merged_ready;
  logic [127:0] merged_data;

  // Event leaving the port
  logic event_left;

  // Configuration and status
  logic [23:0] cfg_init_cwnd;
  logic [23:0] cfg_min_cwnd;
  logic [13:0] cfg_max_datagram;
  logic [27:0] cfg_init_rtt;
  logic [23:0] cfg_max_ack_delay;
  logic [23:0] cfg_granularity;
  logic [4:0] ack_delay_exponent;
  logic clear_request;
  logic [5:0] clear_index;
  logic [5:0] counter_read_index;
  logic [31:0] counter_value;
  logic time_ready;
  logic [31:0] now;
  logic [7:0][31:0] engine_now;

  // Reset synchronizers
  lre_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  // Register the core reset once per region of the die, after the test bypass. Every
  // core unit and engine takes it through exactly one of these registers, so every
  // pair of them sees the reset in the same cycle.
  lre_reset_fanout #(
    .REGIONS (20)
  ) u_core_reset_fanout (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .region_reset_n ({engine_reset_n, sent_reset_n, core_ready, timebase_reset_n, event_reset_n, ack_reset_n})
  );

  lre_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (cfg_reset_n)
  );

  lre_reset_sync u_time_reset_sync (
    .clk         (time_clk),
    .async_rst_n (time_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (time_reset_n)
  );

  // ACK port
  lre_skid_buffer #(
    .WIDTH (84)
  ) u_ack_port (
    .clk       (core_clk),
    .rst_n     (ack_reset_n),
    .scan_en   (scan_en),
    .in_valid  (ack_valid),
    .in_ready  (ack_ready),
    .in_data   ({ack_space, ack_cid, ack_last, ack_keep, ack_data}),
    .out_valid (port_beat_valid),
    .out_ready (port_beat_ready),
    .out_data  (port_beat)
  );

  // Register the beat again beside the decoder, since the port stands at the west pins
  lre_skid_buffer #(
    .WIDTH (84)
  ) u_ack_beat (
    .clk       (core_clk),
    .rst_n     (ack_reset_n),
    .scan_en   (scan_en),
    .in_valid  (port_beat_valid),
    .in_ready  (port_beat_ready),
    .in_data   (port_beat),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  lre_ack_decoder u_decoder (
    .clk                (core_clk),
    .rst_n              (ack_reset_n),
    .scan_en            (scan_en),
    .ack_delay_exponent (ack_delay_exponent),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat[63:0]),
    .beat_keep          (beat[71:64]),
    .beat_last          (beat[72]),
    .beat_cid           (beat[81:73]),
    .beat_space         (beat[83:82]),
    .descriptor_valid   (descriptor_valid),
    .descriptor_ready   (descriptor_ready),
    .descriptor         (descriptor),
    .descriptor_engine  (descriptor_engine)
  );

  lre_range_steer u_steer (
    .clk               (core_clk),
    .rst_n             (ack_reset_n),
    .scan_en           (scan_en),
    .descriptor_valid  (descriptor_valid),
    .descriptor_ready  (descriptor_ready),
    .descriptor        (descriptor),
    .descriptor_engine (descriptor_engine),
    .range_valid       (range_valid),
    .range_data        (range_data),
    .range_credit      (engine_range_credit),
    .frame_good        (frame_good),
    .frame_bad         (frame_bad)
  );

  // Sent ports without the reserved bits, which the engines ignore
  for (genvar k = 0; k < 8; k++) begin : gen_sent_port
    logic [SENT_KEPT-1:0] command;

    lre_skid_buffer #(
      .WIDTH (SENT_KEPT)
    ) u_sent_port (
      .clk       (core_clk),
      .rst_n     (sent_reset_n[k]),
      .scan_en   (scan_en),
      .in_valid  (sent_valid[k]),
      .in_ready  (sent_ready[k]),
      .in_data   (sent_data[96*k +: SENT_KEPT]),
      .out_valid (engine_sent_valid[k]),
      .out_ready (engine_sent_ready[k]),
      .out_data  (command)
    );

    assign engine_sent_data[k] = SENT_BITS'(command);
  end

  // Event links: one register per engine ahead of the merge, its ready from a
  // register. The wire from each engine's event port and the merge's round robin
  // then each get a cycle; in one cycle the grant from u_engine5 failed by 360.0 ps
  // on the routed top (run top-route-3)
  for (genvar k = 0; k < 8; k++) begin : gen_event_link
    lre_link_register #(
      .WIDTH (125)
    ) u_event_link (
      .clk       (core_clk),
      .rst_n     (event_reset_n),
      .scan_en   (scan_en),
      .in_valid  (engine_evt_valid[k]),
      .in_ready  (engine_evt_ready[k]),
      .in_data   (engine_evt_data[k]),
      .out_valid (link_evt_valid[k]),
      .out_ready (link_evt_ready[k]),
      .out_data  (link_evt_data[k])
    );
  end

  // Event merge: a pair stage beside each two engines, then the last stage by the event pins
  lre_event_merge #(
    .PAIRS (EVENT_PAIRS)
  ) u_merge (
    .clk          (core_clk),
    .rst_n        (event_reset_n),
    .scan_en      (scan_en),
    .engine_valid (link_evt_valid),
    .engine_ready (link_evt_ready),
    .engine_data  (link_evt_data),
    .out_valid    (merged_valid),
    .out_ready    (merged_ready),
    .out_data     (merged_data)
  );

  // Event port, the only logic that evt_ready reaches
  lre_output_stage #(
    .WIDTH (EVENT_BITS)
  ) u_event_port (
    .clk       (core_clk),
    .rst_n     (event_reset_n),
    .scan_en   (scan_en),
    .in_valid  (merged_valid),
    .in_ready  (merged_ready),
    .in_data   (merged_data),
    .out_valid (evt_valid),
    .out_ready (evt_ready),
    .out_data  (evt_data),
    .out_taken (event_left)
  );

  lre_counters u_counters (
    .clk           (core_clk),
    .rst_n         (event_reset_n),
    .scan_en       (scan_en),
    .frame_good    (frame_good),
    .frame_bad     (frame_bad),
    .event_left    (event_left),
    .event_data    (evt_data),
    .sent_held     (engine_sent_held),
    .range_dropped (engine_range_dropped),
    .sent_dropped  (engine_sent_dropped),
    .clear_request (clear_request),
    .clear_index   (clear_index),
    .read_index    (counter_read_index),
    .read_value    (counter_value)
  );

  // Registers
  lre_axi_regs u_registers (
    .clk                (cfg_clk),
    .rst_n              (cfg_reset_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr[11:2]),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr[11:2]),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .core_ready         (core_ready),
    .time_ready         (time_ready),
    .now                (now),
    .counter_value      (counter_value),
    .counter_read_index (counter_read_index),
    .clear_request      (clear_request),
    .clear_index        (clear_index),
    .cfg_init_cwnd      (cfg_init_cwnd),
    .cfg_min_cwnd       (cfg_min_cwnd),
    .cfg_max_datagram   (cfg_max_datagram),
    .cfg_init_rtt       (cfg_init_rtt),
    .cfg_max_ack_delay  (cfg_max_ack_delay),
    .cfg_granularity    (cfg_granularity),
    .ack_delay_exponent (ack_delay_exponent)
  );

  // Timebase
  lre_timebase u_timebase (
    .time_clk   (time_clk),
    .time_rst_n (time_reset_n),
    .core_clk   (core_clk),
    .core_rst_n (timebase_reset_n),
    .scan_en    (scan_en),
    .time_ready (time_ready),
    .now        (now),
    .engine_now (engine_now)
  );

  // Scan chains: chain 4k+c is chain c of engine k, the top's own are 32 to 35
  assign engine_scan_in = scan_in[31:0];
  assign scan_out = {5'd0, engine_scan_out};

  // Engines
  lre_engine u_engine0 (
    .core_clk          (core_clk),
    .core_rst_n        (engine_reset_n[0]),
    .range_valid       (range_valid[0]),
    .range_data        (range_data[0]),
    .range_credit      (engine_range_credit[0]),
    .range_dropped     (engine_range_dropped[0]),
    .sent_valid        (engine_sent_valid[0]),
    .sent_ready        (engine_sent_ready[0]),
    .sent_data         (engine_sent_data[0]),
    .sent_held         (engine_sent_held[0]),
    .sent_dropped      (engine_sent_dropped[0]),
    .evt_valid         (engine_evt_valid[0]),
    .evt_ready         (engine_evt_ready[0]),
    .evt_data          (engine_evt_data[0]),
    .cfg_init_cwnd     (cfg_init_cwnd),
    .cfg_min_cwnd      (cfg_min_cwnd),
    .cfg_max_datagram  (cfg_max_datagram),
    .cfg_init_rtt      (cfg_init_rtt),
    .cfg_max_ack_delay (cfg_max_ack_delay),
    .cfg_granularity   (cfg_granularity),
    .now               (engine_now[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[0]),
    .scan_out          (engine_scan_out[0])
  );

  lre_engine u_engine1 (
    .core_clk          (core_clk),
    .core_rst_n        (engine_reset_n[1]),
    .range_valid       (range_valid[1]),
    .range_data        (range_data[1]),
    .range_credit      (engine_range_credit[1]),
    .range_dropped     (engine_range_dropped[1]),
    .sent_valid        (engine_sent_valid[1]),
    .sent_ready        (engine_sent_ready[1]),
    .sent_data         (engine_sent_data[1]),
    .sent_held         (engine_sent_held[1]),
    .sent_dropped      (engine_sent_dropped[1]),
    .evt_valid         (engine_evt_valid[1]),
    .evt_ready         (engine_evt_ready[1]),
    .evt_data          (engine_evt_data[1]),
    .cfg_init_cwnd     (cfg_init_cwnd),
    .cfg_min_cwnd      (cfg_min_cwnd),
    .cfg_max_datagram  (cfg_max_datagram),
    .cfg_init_rtt      (cfg_init_rtt),
    .cfg_max_ack_delay (cfg_max_ack_delay),
    .cfg_granularity   (cfg_granularity),
    .now               (engine_now[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[1]),
    .scan_out          (engine_scan_out[1])
  );

  lre_engine u_engine2 (
    .core_clk          (core_clk),
    .core_rst_n        (engine_reset_n[2]),
    .range_valid       (range_valid[2]),
    .range_data        (range_data[2]),
    .range_credit      (engine_range_credit[2]),
    .range_dropped     (engine_range_dropped[2]),
    .sent_valid        (engine_sent_valid[2]),
    .sent_ready        (engine_sent_ready[2]),
    .sent_data         (engine_sent_data[2]),
    .sent_held         (engine_sent_held[2]),
    .sent_dropped      (engine_sent_dropped[2]),
    .evt_valid         (engine_evt_valid[2]),
    .evt_ready         (engine_evt_ready[2]),
    .evt_data          (engine_evt_data[2]),
    .cfg_init_cwnd     (cfg_init_cwnd),
    .cfg_min_cwnd      (cfg_min_cwnd),
    .cfg_max_datagram  (cfg_max_datagram),
    .cfg_init_rtt      (cfg_init_rtt),
    .cfg_max_ack_delay (cfg_max_ack_delay),
    .cfg_granularity   (cfg_granularity),
    .now               (engine_now[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[2]),
    .scan_out          (engine_scan_out[2])
  );

  lre_engine u_engine3 (
    .core_clk          (core_clk),
    .core_rst_n        (engine_reset_n[3]),
    .range_valid       (range_valid[3]),
    .range_data        (range_data[3]),
    .range_credit      (engine_range_credit[3]),
    .range_dropped     (engine_range_dropped[3]),
    .sent_valid        (engine_sent_valid[3]),
    .sent_ready        (engine_sent_ready[3]),
    .sent_data         (engine_sent_data[3]),
    .sent_held         (engine_sent_held[3]),
    .sent_dropped      (engine_sent_dropped[3]),
    .evt_valid         (engine_evt_valid[3]),
    .evt_ready         (engine_evt_ready[3]),
    .evt_data          (engine_evt_data[3]),
    .cfg_init_cwnd     (cfg_init_cwnd),
    .cfg_min_cwnd      (cfg_min_cwnd),
    .cfg_max_datagram  (cfg_max_datagram),
    .cfg_init_rtt      (cfg_init_rtt),
    .cfg_max_ack_delay (cfg_max_ack_delay),
    .cfg_granularity   (cfg_granularity),
    .now               (engine_now[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[3]),
    .scan_out          (engine_scan_out[3])
  );

  lre_engine u_engine4 (
    .core_clk          (core_clk),
    .core_rst_n        (engine_reset_n[4]),
    .range_valid       (range_valid[4]),
    .range_data        (range_data[4]),
    .range_credit      (engine_range_credit[4]),
    .range_dropped     (engine_range_dropped[4]),
    .sent_valid        (engine_sent_valid[4]),
    .sent_ready        (engine_sent_ready[4]),
    .sent_data         (engine_sent_data[4]),
    .sent_held         (engine_sent_held[4]),
    .sent_dropped      (engine_sent_dropped[4]),
    .evt_valid         (engine_evt_valid[4]),
    .evt_ready         (engine_evt_ready[4]),
    .evt_data          (engine_evt_data[4]),
    .cfg_init_cwnd     (cfg_init_cwnd),
    .cfg_min_cwnd      (cfg_min_cwnd),
    .cfg_max_datagram  (cfg_max_datagram),
    .cfg_init_rtt      (cfg_init_rtt),
    .cfg_max_ack_delay (cfg_max_ack_delay),
    .cfg_granularity   (cfg_granularity),
    .now               (engine_now[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[4]),
    .scan_out          (engine_scan_out[4])
  );

  lre_engine u_engine5 (
    .core_clk          (core_clk),
    .core_rst_n        (engine_reset_n[5]),
    .range_valid       (range_valid[5]),
    .range_data        (range_data[5]),
    .range_credit      (engine_range_credit[5]),
    .range_dropped     (engine_range_dropped[5]),
    .sent_valid        (engine_sent_valid[5]),
    .sent_ready        (engine_sent_ready[5]),
    .sent_data         (engine_sent_data[5]),
    .sent_held         (engine_sent_held[5]),
    .sent_dropped      (engine_sent_dropped[5]),
    .evt_valid         (engine_evt_valid[5]),
    .evt_ready         (engine_evt_ready[5]),
    .evt_data          (engine_evt_data[5]),
    .cfg_init_cwnd     (cfg_init_cwnd),
    .cfg_min_cwnd      (cfg_min_cwnd),
    .cfg_max_datagram  (cfg_max_datagram),
    .cfg_init_rtt      (cfg_init_rtt),
    .cfg_max_ack_delay (cfg_max_ack_delay),
    .cfg_granularity   (cfg_granularity),
    .now               (engine_now[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[5]),
    .scan_out          (engine_scan_out[5])
  );

  lre_engine u_engine6 (
    .core_clk          (core_clk),
    .core_rst_n        (engine_reset_n[6]),
    .range_valid       (range_valid[6]),
    .range_data        (range_data[6]),
    .range_credit      (engine_range_credit[6]),
    .range_dropped     (engine_range_dropped[6]),
    .sent_valid        (engine_sent_valid[6]),
    .sent_ready        (engine_sent_ready[6]),
    .sent_data         (engine_sent_data[6]),
    .sent_held         (engine_sent_held[6]),
    .sent_dropped      (engine_sent_dropped[6]),
    .evt_valid         (engine_evt_valid[6]),
    .evt_ready         (engine_evt_ready[6]),
    .evt_data          (engine_evt_data[6]),
    .cfg_init_cwnd     (cfg_init_cwnd),
    .cfg_min_cwnd      (cfg_min_cwnd),
    .cfg_max_datagram  (cfg_max_datagram),
    .cfg_init_rtt      (cfg_init_rtt),
    .cfg_max_ack_delay (cfg_max_ack_delay),
    .cfg_granularity   (cfg_granularity),
    .now               (engine_now[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[6]),
    .scan_out          (engine_scan_out[6])
  );

  lre_engine u_engine7 (
    .core_clk          (core_clk),
    .core_rst_n        (engine_reset_n[7]),
    .range_valid       (range_valid[7]),
    .range_data        (range_data[7]),
    .range_credit      (engine_range_credit[7]),
    .range_dropped     (engine_range_dropped[7]),
    .sent_valid        (engine_sent_valid[7]),
    .sent_ready        (engine_sent_ready[7]),
    .sent_data         (engine_sent_data[7]),
    .sent_held         (engine_sent_held[7]),
    .sent_dropped      (engine_sent_dropped[7]),
    .evt_valid         (engine_evt_valid[7]),
    .evt_ready         (engine_evt_ready[7]),
    .evt_data          (engine_evt_data[7]),
    .cfg_init_cwnd     (cfg_init_cwnd),
    .cfg_min_cwnd      (cfg_min_cwnd),
    .cfg_max_datagram  (cfg_max_datagram),
    .cfg_init_rtt      (cfg_init_rtt),
    .cfg_max_ack_delay (cfg_max_ack_delay),
    .cfg_granularity   (cfg_granularity),
    .now               (engine_now[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[7]),
    .scan_out          (engine_scan_out[7])
  );

endmodule
