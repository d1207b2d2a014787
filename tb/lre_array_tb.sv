// Top-level testbench of lre_array

`timescale 1ns/1ps

module lre_array_tb;

  import lre_reference_model::*;
  import lre_array_bench_pkg::*;

  // Clocks and resets
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic time_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic time_rst_n = 0;

  // ACK stream
  logic ack_valid = 0;
  logic ack_ready;
  logic [63:0] ack_data = 0;
  logic [7:0] ack_keep = 0;
  logic ack_last = 0;
  logic [8:0] ack_cid = 0;
  logic [1:0] ack_space = 0;

  // Sent records
  logic [7:0] sent_valid = 0;
  logic [7:0] sent_ready;
  logic [767:0] sent_data = 0;

  // Events
  logic evt_valid;
  logic evt_ready = 0;
  logic [127:0] evt_data;

  // AXI4-Lite
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = 0;
  logic [2:0] s_axi_awprot = 0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = 0;
  logic [2:0] s_axi_arprot = 0;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Test ports
  logic scan_en = 0;
  logic test_mode = 0;
  logic [36:0] scan_in = 0;
  logic [36:0] scan_out;

  lre_array dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .time_clk      (time_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .time_rst_n    (time_rst_n),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
    .ack_data      (ack_data),
    .ack_keep      (ack_keep),
    .ack_last      (ack_last),
    .ack_cid       (ack_cid),
    .ack_space     (ack_space),
    .sent_valid    (sent_valid),
    .sent_ready    (sent_ready),
    .sent_data     (sent_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  real core_period = 1.2047;
  string test_name = "";
  int seed = 1;
  longint watchdog_cycles = 40000;

  // Bench state
  lre_model model;
  random_source rng;
  longint cycle = 0;
  longint cfg_cycle = 0;
  int errors = 0;
  int events_checked = 0;
  int frames_sent = 0;
  int commands_sent = 0;
  int axi_checked = 0;
  bit stop_requested = 0;
  bit judging = 0;

  // Report a failure of the design or the bench
  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors == 20)
      stop_requested = 1;
  endfunction

  // Report the model's margin findings, which are bench faults
  function automatic void drain_messages();
    while (model.margin_messages.size() > 0)
      fail({"timing margin: ", model.margin_messages.pop_front()});
  endfunction

  // Clock generation: cfg_clk rises with every other core_clk rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.2047;
    core_clk = 0;
    cfg_clk = 0;
    #(1.0);
    forever begin
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  // Time clock, free-running or stepped
  bit time_free = 1;
  int time_pulses = 0;
  initial begin
    time_clk = 0;
    #(3.913);
    forever begin
      if (time_free || time_pulses > 0) begin
        time_clk = 1;
        #(3.2);
        time_clk = 0;
        if (!time_free && time_pulses > 0)
          time_pulses--;
        #(3.2);
      end else
        @(time_free or time_pulses);
    end
  end

  // Bounds on the ticks that now has counted
  longint tick_lo = 0;
  longint tick_hi = 0;
  int time_edges_in_reset = 0;
  int time_edges_since_release = 100;
  always @(posedge time_clk) begin
    if (!time_rst_n) begin
      time_edges_in_reset++;
      time_edges_since_release = 0;
      if (time_edges_in_reset <= 3)
        tick_hi++;
    end else begin
      time_edges_since_release++;
      time_edges_in_reset = 0;
      if (time_edges_since_release > 4)
        tick_hi++;
      if (time_edges_since_release > 10)
        tick_lo++;
    end
  end

  // Allow a bounded step of now when the time reset starts
  always @(negedge time_rst_n)
    tick_hi += 3;

  // Reset pin history in core and cfg cycles
  longint core_assert_cycle = 0;
  longint core_release_cycle = 0;
  longint cfg_assert_cycle = 0;
  longint cfg_release_cycle = 0;
  longint time_assert_cycle = 0;
  longint time_release_cycle = 0;
  bit core_reset_done = 1;
  bit cfg_reset_done = 1;

  always @(negedge core_rst_n) begin
    core_assert_cycle = cycle;
    core_reset_done = 0;
  end

  always @(posedge core_rst_n)
    core_release_cycle = cycle;

  always @(negedge cfg_rst_n) begin
    cfg_assert_cycle = cfg_cycle;
    cfg_reset_done = 0;
  end

  always @(posedge cfg_rst_n)
    cfg_release_cycle = cfg_cycle;

  always @(negedge time_rst_n)
    time_assert_cycle = cycle;

  always @(posedge time_rst_n)
    time_release_cycle = cycle;

  // The synchronized reset acts on the third edge after the pin at the latest, and a registered
  // output shows it one edge later. The core reset then passes a region register on its way
  // to every core unit and engine, so the core domain shows it one edge later still.
  localparam int CFG_RESET_REACH = 4;
  localparam int CORE_RESET_REACH = 5;

  // Transfers credited to the model, outside the core reset
  function automatic bit core_quarantine();
    if (!core_rst_n)
      return 1;
    return cycle <= core_release_cycle + 1;
  endfunction

  // Core reset surely seen by the design
  function automatic bit core_reset_seen();
    if (!core_rst_n)
      return cycle >= core_assert_cycle + CORE_RESET_REACH;
    return cycle <= core_release_cycle + 1 && core_release_cycle >= core_assert_cycle + CORE_RESET_REACH;
  endfunction

  function automatic bit cfg_quarantine();
    if (!cfg_rst_n)
      return 1;
    return cfg_cycle <= cfg_release_cycle + 1;
  endfunction

  // With test_mode bypassing the synchronizer, the cfg domain can leave reset at the first edge
  // after the pin, so the ports may be ready in the cycle after the release
  function automatic bit cfg_reset_seen();
    if (!cfg_rst_n)
      return cfg_cycle >= cfg_assert_cycle + CFG_RESET_REACH;
    return cfg_cycle <= cfg_release_cycle + (test_mode ? 0 : 1) &&
           cfg_release_cycle >= cfg_assert_cycle + CFG_RESET_REACH;
  endfunction

  // Stream drivers and their settings
  frame_request ack_queue[$];
  frame_request ack_current = null;
  int ack_beat = 0;
  int ack_idle = 0;
  bit ack_fire = 0;
  int ack_gap_percent = 0;

  sent_request sent_queue[ENGINES][$];
  sent_request sent_current[ENGINES];
  int sent_idle[ENGINES];
  bit sent_fire[ENGINES];
  int sent_gap_percent = 0;
  logic [31:0] last_sent_number[ENGINES][CONNECTIONS][SPACES];
  bit has_sent_number[ENGINES][CONNECTIONS][SPACES];

  // Handshake waits at the sent ports, checked while the bound is set
  int sent_wait_bound = 0;
  int sent_wait_most[ENGINES];

  // Event receiver settings: 0 always ready, 1 random, 2 held low
  int evt_mode = 0;
  int evt_ready_percent = 100;
  int evt_low_left = 0;
  bit evt_fire = 0;
  logic [127:0] evt_sample = 0;
  bit evt_hold = 0;
  logic [127:0] evt_held_data = 0;
  longint last_event_cycle = 0;

  // Events kept in order for the merge checks
  bit evt_record = 0;
  logic [127:0] evt_recorded[$];

  // Frames that are finished, for figures
  frame_request answered_frames[$];

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      sent_current[e] = null;
      sent_idle[e] = 0;
      sent_fire[e] = 0;
      sent_wait_most[e] = 0;
      for (int c = 0; c < CONNECTIONS; c++)
        for (int s = 0; s < SPACES; s++) begin
          last_sent_number[e][c][s] = 0;
          has_sent_number[e][c][s] = 0;
        end
    end
  end

  // Core-cycle work: monitors, then drivers, then the transfers of the coming edge
  always @(negedge core_clk) begin
    cycle++;
    model.clock(cycle, tick_lo, tick_hi, time_free);

    // Rebase the tick bounds after a core reset: no earlier time survives it
    if (core_rst_n && cycle == core_release_cycle + 2 && time_rst_n && time_edges_since_release > 10)
      tick_lo = tick_hi;

    check_reset_outputs();
    event_monitor();
    ack_driver();
    sent_drivers();

    // Apply the core reset to the model once it has surely acted
    if (!core_reset_done && cycle >= core_assert_cycle + CORE_RESET_REACH) begin
      core_reset_done = 1;
      model.reset_core();
      model.clear_all_counters();
      for (int e = 0; e < ENGINES; e++)
        for (int c = 0; c < CONNECTIONS; c++)
          for (int s = 0; s < SPACES; s++)
            has_sent_number[e][c][s] = 0;
    end

    if (cfg_clk)
      axi_driver();
    if (time_free && cycle % 256 == 0)
      model.check_timers_quiet(3000);
    drain_messages();

    // Stop a run that hangs or has failed enough
    if (stop_requested) begin
      $display("run %s: stopped after 20 failures", test_name);
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run '%s' still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // No port takes a transfer while its domain is in reset
  function automatic void check_reset_outputs();
    if (core_reset_seen()) begin
      if (ack_ready !== 1'b0)
        fail($sformatf("ack_ready is %b during the core reset", ack_ready));
      if (sent_ready !== 8'h00)
        fail($sformatf("sent_ready is %b during the core reset", sent_ready));
      if (evt_valid !== 1'b0)
        fail($sformatf("evt_valid is %b during the core reset", evt_valid));
    end
  endfunction

  // Event output: protocol and scoreboard
  function automatic void event_monitor();
    string text;

    // Judge nothing before the first reset has acted
    if (!judging) begin
      evt_ready = 0;
      evt_fire = 0;
      evt_hold = 0;
      return;
    end

    // Take the event of the last rising edge
    if (evt_fire) begin
      evt_hold = 0;
      if (core_quarantine() && core_reset_done && !core_rst_n)
        fail($sformatf("event left after the core reset acted: %s", event_text(evt_sample)));
      else begin
        text = model.observe_event(evt_sample, cycle);
        events_checked++;
        last_event_cycle = cycle;
        if (evt_record)
          evt_recorded.push_back(evt_sample);
        if (text != "")
          fail(text);
      end
    end

    // An offered event stays until it is taken
    if (evt_hold && core_rst_n && !core_quarantine()) begin
      if (evt_valid !== 1'b1)
        fail("evt_valid fell without a transfer");
      else if (evt_data !== evt_held_data)
        fail($sformatf("evt_data changed without a transfer: %s then %s", event_text(evt_held_data),
                       event_text(evt_data)));
    end
    if (!core_rst_n)
      evt_hold = 0;

    // Drive evt_ready
    case (evt_mode)
      0: evt_ready = 1;
      1: evt_ready = rng.chance(evt_ready_percent);
      default: evt_ready = 0;
    endcase
    if (evt_low_left > 0) begin
      evt_low_left--;
      evt_ready = 0;
    end

    evt_fire = (evt_valid === 1'b1) && evt_ready;
    evt_sample = evt_data;
    if (evt_valid === 1'b1 && !evt_fire) begin
      evt_hold = 1;
      evt_held_data = evt_data;
    end else
      evt_hold = 0;
  endfunction

  // ACK stream driver
  function automatic void ack_driver();

    // Credit the beat of the last rising edge
    if (ack_fire) begin
      if (ack_beat == 0) begin
        ack_current.started = 1;
        ack_current.first_cycle = cycle;
        if (core_quarantine())
          ack_current.lost = 1;
        else begin
          ack_current.item = model.frame(ack_current.beats, ack_current.cid, ack_current.space, cycle);
          ack_current.item.label = ack_current.label;
          frames_sent++;
        end
      end
      if (ack_current.lost || ack_beat == ack_current.beats.size() - 1) begin
        ack_current.last_cycle = cycle;
        ack_current.finished = 1;
        answered_frames.push_back(ack_current);
        ack_current = null;
        ack_beat = 0;
      end else
        ack_beat++;
    end

    // Drop a frame that a core reset cut
    if (ack_current != null && ack_beat > 0 && core_quarantine()) begin
      ack_current.lost = 1;
      ack_current.finished = 1;
      ack_current = null;
      ack_beat = 0;
    end

    // Offer the next beat
    if (ack_current == null && ack_queue.size() > 0) begin
      ack_current = ack_queue.pop_front();
      ack_beat = 0;
      ack_idle = ack_current.idle_before;
    end
    if (ack_current == null)
      ack_valid = 0;
    else if (ack_valid && !ack_fire)
      ack_valid = 1;
    else if (ack_idle > 0) begin
      ack_idle--;
      ack_valid = 0;
    end else if (ack_beat > 0 && ack_gap_percent > 0 && rng.chance(ack_gap_percent))
      ack_valid = 0;
    else
      ack_valid = 1;
    if (ack_current != null) begin
      ack_data = ack_current.beats[ack_beat].data;
      ack_keep = ack_current.beats[ack_beat].keep;
      ack_last = ack_current.beats[ack_beat].last;
      ack_cid = ack_current.cid;
      ack_space = ack_current.space;
    end
    ack_fire = ack_valid && (ack_ready === 1'b1);
  endfunction

  // Sender rules of the specification, kept by the bench's traffic
  function automatic void check_sender_rules(int engine, logic [95:0] bits);
    int kind = bits[1:0];
    int connection = bits[7:2];
    int space = bits[9:8];
    logic [31:0] number = bits[41:10];
    connection_model state = model.connections[engine][connection];
    if (kind != KIND_SEND || space == 3 || !state.open)
      return;
    assert (!has_sent_number[engine][connection][space] ||
            serial_above(number, last_sent_number[engine][connection][space]))
    else begin
      $error("bench sender rule 1: engine %0d conn %0d space %0d sends %08h after %08h", engine, connection,
             space, number, last_sent_number[engine][connection][space]);
      fail("bench broke sender rule 1");
    end
    foreach (state.slots[i]) begin
      bit older = state.slots[i].in_flight && state.slots[i].space == space &&
                  (number - state.slots[i].packet_number) >= 32 &&
                  (number - state.slots[i].packet_number) < 32'h8000_0000;
      assert (!older)
      else begin
        $error("bench sender rule 2: engine %0d conn %0d space %0d sends %08h with %08h in flight", engine,
               connection, space, number, state.slots[i].packet_number);
        fail("bench broke sender rule 2");
      end
    end
    last_sent_number[engine][connection][space] = number;
    has_sent_number[engine][connection][space] = 1;
  endfunction

  // Sent-port drivers
  function automatic void sent_drivers();
    for (int e = 0; e < ENGINES; e++) begin

      // Credit the command of the last rising edge
      if (sent_fire[e]) begin
        sent_current[e].handshake_cycle = cycle;
        sent_current[e].finished = 1;
        if (sent_current[e].waited > sent_wait_most[e])
          sent_wait_most[e] = sent_current[e].waited;
        if (core_quarantine())
          sent_current[e].lost = 1;
        else begin
          check_sender_rules(e, sent_current[e].bits);
          model.sent_command(e, sent_current[e].bits, cycle);
          commands_sent++;
        end
        sent_current[e] = null;
      end

      // Offer the next command
      if (sent_current[e] == null && sent_queue[e].size() > 0) begin
        sent_current[e] = sent_queue[e].pop_front();
        sent_idle[e] = sent_current[e].idle_before;
      end
      if (sent_current[e] == null)
        sent_valid[e] = 0;
      else if (sent_valid[e] && !sent_fire[e])
        sent_valid[e] = 1;
      else if (sent_idle[e] > 0) begin
        sent_idle[e]--;
        sent_valid[e] = 0;
      end else if (sent_gap_percent > 0 && rng.chance(sent_gap_percent))
        sent_valid[e] = 0;
      else
        sent_valid[e] = 1;
      if (sent_current[e] != null)
        sent_data[96*e +: 96] = sent_current[e].bits;
      sent_fire[e] = sent_valid[e] && (sent_ready[e] === 1'b1);
      // Count the cycles that the offer waits
      if (sent_valid[e] && !sent_fire[e]) begin
        sent_current[e].waited++;
        if (sent_wait_bound > 0 && sent_current[e].waited == sent_wait_bound + 1)
          fail($sformatf("engine %0d: command %024h still not taken after %0d cycles at the sent port", e,
                         sent_current[e].bits, sent_wait_bound));
      end
    end
  endfunction

  // AXI4-Lite master, stepped just after each cfg_clk rising edge
  axi_request axi_write_queue[$];
  axi_request axi_read_queue[$];
  axi_request axi_write_current = null;
  axi_request axi_read_current = null;
  bit aw_done = 0;
  bit w_done = 0;
  bit aw_fire = 0;
  bit w_fire = 0;
  bit b_fire = 0;
  bit ar_fire = 0;
  bit r_fire = 0;
  int aw_wait = 0;
  int w_wait = 0;
  int b_wait = 0;
  int ar_wait = 0;
  int r_wait = 0;
  bit b_hold = 0;
  bit r_hold = 0;
  logic [1:0] b_held = 0;
  logic [33:0] r_held = 0;
  logic [31:0] expected_read_data = 0;
  logic [1:0] expected_read_response = 0;
  logic [1:0] expected_write_response = 0;
  int cleared_counter = -1;
  bit write_applied = 0;
  bit cfg_abort_done = 0;

  // STATUS and TIME checks
  longint last_time_value = -1;
  longint last_time_cycle = 0;

  function automatic void axi_driver();
    cfg_cycle++;

    // Apply the configuration reset to the model once it has surely acted
    if (!cfg_reset_done && cfg_cycle >= cfg_assert_cycle + CFG_RESET_REACH) begin
      cfg_reset_done = 1;
      model.reset_configuration();
    end

    // Drop transfers in progress when the configuration reset starts
    if (cfg_rst_n)
      cfg_abort_done = 0;
    if (!cfg_rst_n && !cfg_abort_done) begin
      cfg_abort_done = 1;
      if (axi_write_current != null) begin
        axi_write_current.aborted = 1;
        axi_write_current.finished = 1;
        axi_write_current = null;
      end
      if (axi_read_current != null) begin
        axi_read_current.aborted = 1;
        axi_read_current.finished = 1;
        axi_read_current = null;
      end
      aw_done = 0;
      w_done = 0;
      b_hold = 0;
      r_hold = 0;
      aw_fire = 0;
      w_fire = 0;
      b_fire = 0;
      ar_fire = 0;
      r_fire = 0;
    end

    // Nothing is accepted or answered during the configuration reset
    if (cfg_reset_seen()) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI ready during the configuration reset: aw %b w %b ar %b", s_axi_awready,
                       s_axi_wready, s_axi_arready));
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("AXI response valid during the configuration reset: b %b r %b", s_axi_bvalid,
                       s_axi_rvalid));
    end

    axi_read_channel();
    axi_write_channel();
  endfunction

  function automatic bit read_outstanding();
    if (axi_read_current == null)
      return 0;
    return axi_read_current.address_cycle >= 0;
  endfunction

  function automatic void axi_read_channel();
    // Read address accepted
    if (ar_fire) begin
      ar_fire = 0;
      if (cfg_quarantine()) begin
        axi_read_current.aborted = 1;
        axi_read_current.finished = 1;
      end else begin
        axi_read_current.address_cycle = cycle;
        model.register_read(axi_read_current.address, expected_read_data, expected_read_response);
      end
    end

    // Read response taken
    if (r_fire) begin
      r_fire = 0;
      r_hold = 0;
      if (!read_outstanding())
        fail("AXI read response without a read");
      else begin
        axi_read_current.read_data = s_axi_rdata;
        axi_read_current.response = s_axi_rresp;
        axi_read_current.response_cycle = cycle;
        check_read(axi_read_current);
        axi_read_current.finished = 1;
        axi_read_current = null;
      end
    end

    // Read response held until taken
    if (r_hold && cfg_rst_n && !cfg_quarantine())
      if (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held)
        fail("AXI read response changed before it was taken");
    if (judging && s_axi_rvalid === 1'b1 && !read_outstanding() && !cfg_quarantine())
      fail("AXI rvalid with no read outstanding");

    // Next read
    if (axi_read_current == null && axi_read_queue.size() > 0) begin
      axi_read_current = axi_read_queue.pop_front();
      ar_wait = axi_read_current.address_delay;
      r_wait = axi_read_current.ready_delay;
    end
    if (axi_read_current != null)
      if (axi_read_current.aborted)
        axi_read_current = null;

    // Drive the read channel
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    if (axi_read_current != null) begin
      if (axi_read_current.address_cycle < 0) begin
        if (ar_wait > 0)
          ar_wait--;
        else
          s_axi_arvalid = 1;
        s_axi_araddr = axi_read_current.address;
        s_axi_arprot = rng.below(8);
      end else if (s_axi_rvalid === 1'b1) begin
        if (axi_read_current.response_valid_cycle < 0)
          axi_read_current.response_valid_cycle = cycle;
        if (r_wait > 0)
          r_wait--;
        else
          s_axi_rready = 1;
      end
    end
    ar_fire = s_axi_arvalid && (s_axi_arready === 1'b1);
    r_fire = s_axi_rready && (s_axi_rvalid === 1'b1);
    r_hold = (s_axi_rvalid === 1'b1) && !r_fire;
    r_held = {s_axi_rresp, s_axi_rdata};
  endfunction

  function automatic void axi_write_channel();
    // Address and data accepted
    if (aw_fire) begin
      aw_fire = 0;
      aw_done = 1;
      axi_write_current.address_cycle = cycle;
      if (cfg_quarantine()) begin
        axi_write_current.aborted = 1;
        axi_write_current.finished = 1;
      end
    end
    if (w_fire) begin
      w_fire = 0;
      w_done = 1;
      axi_write_current.data_cycle = cycle;
      if (cfg_quarantine()) begin
        axi_write_current.aborted = 1;
        axi_write_current.finished = 1;
      end
    end
    if (axi_write_current != null && aw_done && w_done && !write_applied)
      if (!axi_write_current.aborted) begin
      write_applied = 1;
      expected_write_response = model.register_write(axi_write_current.address, axi_write_current.data,
                                                     axi_write_current.strobe, cleared_counter);
    end

    // Write response taken
    if (b_fire) begin
      b_fire = 0;
      b_hold = 0;
      if (axi_write_current == null || !aw_done || !w_done)
        fail("AXI write response without a write");
      else begin
        axi_write_current.response = s_axi_bresp;
        axi_write_current.response_cycle = cycle;
        if (axi_write_current.check && s_axi_bresp !== expected_write_response)
          fail($sformatf("AXI write to %03h answered %0d, expected %0d", axi_write_current.address,
                         s_axi_bresp, expected_write_response));
        if (cleared_counter >= 0)
          model.clear_counter(cleared_counter, axi_write_current.address_cycle > axi_write_current.data_cycle ?
                              axi_write_current.address_cycle : axi_write_current.data_cycle,
                              axi_write_current.response_valid_cycle);
        axi_checked++;
        axi_write_current.finished = 1;
        axi_write_current = null;
        aw_done = 0;
        w_done = 0;
      end
    end

    // Write response held until taken
    if (b_hold && cfg_rst_n && !cfg_quarantine())
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held)
        fail("AXI write response changed before it was taken");
    if (judging && s_axi_bvalid === 1'b1 && (axi_write_current == null || !aw_done || !w_done) &&
        !cfg_quarantine())
      fail("AXI bvalid with no write outstanding");

    // Next write
    if (axi_write_current == null && axi_write_queue.size() > 0) begin
      axi_write_current = axi_write_queue.pop_front();
      aw_wait = axi_write_current.address_delay;
      w_wait = axi_write_current.data_delay;
      b_wait = axi_write_current.ready_delay;
      aw_done = 0;
      w_done = 0;
      write_applied = 0;
      cleared_counter = -1;
    end
    if (axi_write_current != null)
      if (axi_write_current.aborted) begin
        axi_write_current = null;
        aw_done = 0;
        w_done = 0;
      end

    // Drive the write channel
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    if (axi_write_current != null) begin
      if (!aw_done) begin
        if (aw_wait > 0)
          aw_wait--;
        else
          s_axi_awvalid = 1;
      end
      if (!w_done) begin
        if (w_wait > 0)
          w_wait--;
        else
          s_axi_wvalid = 1;
      end
      s_axi_awaddr = axi_write_current.address;
      s_axi_awprot = rng.below(8);
      s_axi_wdata = axi_write_current.data;
      s_axi_wstrb = axi_write_current.strobe;
      if (aw_done && w_done && s_axi_bvalid === 1'b1) begin
        if (axi_write_current.response_valid_cycle < 0)
          axi_write_current.response_valid_cycle = cycle;
        if (b_wait > 0)
          b_wait--;
        else
          s_axi_bready = 1;
      end
    end
    aw_fire = s_axi_awvalid && (s_axi_awready === 1'b1);
    w_fire = s_axi_wvalid && (s_axi_wready === 1'b1);
    b_fire = s_axi_bready && (s_axi_bvalid === 1'b1);
    b_hold = (s_axi_bvalid === 1'b1) && !b_fire;
    b_held = s_axi_bresp;
  endfunction

  // Check one read against the model and the bench's own view
  function automatic void check_read(axi_request request);
    int counter = model.counter_of(request.address);
    longint lo;
    longint hi;
    axi_checked++;
    if (!request.check)
      return;
    if (request.response !== expected_read_response) begin
      fail($sformatf("AXI read of %03h answered %0d, expected %0d", request.address, request.response,
                     expected_read_response));
      return;
    end
    if (expected_read_response != 0) begin
      if (request.read_data !== 0)
        fail($sformatf("AXI read of unmapped %03h returned %08h, expected 0", request.address,
                       request.read_data));
      return;
    end

    // Counters lie between their values at the two ends of the read; across a core reset edge either side holds
    if (counter >= 0 && core_assert_cycle + CORE_RESET_REACH + 2 >= request.address_cycle - 8 &&
        core_assert_cycle <= request.response_cycle)
      return;
    if (counter >= 0) begin
      model.counter_bounds(counter, request.address_cycle - 8, request.response_cycle, lo, hi);
      if (request.read_data < lo || request.read_data > hi)
        fail($sformatf("counter %03h read %0d, expected %0d to %0d", request.address, request.read_data,
                       lo, hi));
      return;
    end

    // STATUS while the resets stand still
    if (request.address == REGISTER_STATUS) begin
      check_status(request);
      return;
    end

    // TIME never steps back and never runs ahead of the ticks
    if (request.address == REGISTER_TIME) begin
      check_time(request);
      return;
    end

    if (request.read_data !== expected_read_data)
      fail($sformatf("AXI read of %03h returned %08h, expected %08h", request.address, request.read_data,
                     expected_read_data));
  endfunction

  function automatic void check_status(axi_request request);
    bit core_stable = core_rst_n ? (request.address_cycle > core_release_cycle + 8)
                                 : (request.address_cycle > core_assert_cycle + 8);
    bit time_stable = time_rst_n ? (request.address_cycle > time_release_cycle + 60)
                                 : (request.address_cycle > time_assert_cycle + 60);
    if (request.read_data[31:2] !== 0)
      fail($sformatf("STATUS reads %08h, upper bits set", request.read_data));
    if (core_stable && request.read_data[0] !== core_rst_n)
      fail($sformatf("STATUS bit 0 is %b with core_rst_n %b", request.read_data[0], core_rst_n));
    if (core_stable && core_rst_n && time_stable && request.read_data[1] !== time_rst_n)
      fail($sformatf("STATUS bit 1 is %b with time_rst_n %b", request.read_data[1], time_rst_n));
  endfunction

  function automatic void check_time(axi_request request);
    longint value = request.read_data;
    if (!core_rst_n || core_release_cycle >= request.address_cycle - 2) begin
      if (!core_rst_n && request.address_cycle > core_assert_cycle + CORE_RESET_REACH + 2 && value != 0)
        fail($sformatf("TIME reads %0d during the core reset", value));
      last_time_value = -1;
      return;
    end
    if (last_time_value >= 0 && last_time_cycle > core_release_cycle) begin
      longint most = tick_hi - model.tick_lo_at(last_time_cycle - NOW_LATENCY) + 4;
      if (value < last_time_value)
        fail($sformatf("TIME stepped back from %0d to %0d", last_time_value, value));
      else if (cycle - last_time_cycle < 3000 && value - last_time_value > most)
        fail($sformatf("TIME jumped from %0d to %0d, at most %0d ticks passed", last_time_value, value,
                       most));
    end
    last_time_value = value;
    last_time_cycle = request.response_cycle;
  endfunction

  // End of a run
  task automatic finish_run();
    $display("run %s: %0d events checked, %0d frames, %0d sent commands, %0d AXI accesses", test_name,
             events_checked, frames_sent, commands_sent, axi_checked);
    $display("FIGURE cycles %0d", cycle);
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

  function automatic bit drivers_idle();
    if (ack_current != null || ack_queue.size() > 0)
      return 0;
    for (int e = 0; e < ENGINES; e++)
      if (sent_current[e] != null || sent_queue[e].size() > 0)
        return 0;
    if (axi_write_current != null || axi_read_current != null)
      return 0;
    if (axi_write_queue.size() > 0 || axi_read_queue.size() > 0)
      return 0;
    return 1;
  endfunction

  // Wait until everything put in has come out, then close the model's bounds
  task automatic wait_quiet(int timeout = 6000);
    int idle = 0;
    longint start = cycle;
    int saved_mode = evt_mode;
    while (1) begin
      @(posedge core_clk);
      if (cycle - start > timeout / 2 && evt_mode != 0)
        evt_mode = 0;
      if (drivers_idle() && model.quiet() && !evt_valid)
        idle++;
      else
        idle = 0;
      if (idle >= 64)
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("still busy after %0d cycles", timeout));
        for (int e = 0; e < ENGINES; e++)
          if (model.expected[e].size() > 0)
            fail($sformatf("engine %0d: %0d events outstanding, first %s", e, model.expected[e].size(),
                           event_text({3'(e), model.expected[e][0].data})));
        break;
      end
    end
    evt_mode = saved_mode;
    model.settle(cycle);
  endtask

  function automatic void put_frame(frame_request request);
    ack_queue.push_back(request);
  endfunction

  function automatic void put_command(int engine, logic [95:0] bits, int idle = 0);
    sent_request request = new(bits, idle);
    sent_queue[engine].push_back(request);
  endfunction

  function automatic void open_connection(int engine, int connection, int idle = 0);
    put_command(engine, command_word(KIND_OPEN, connection, 0, 0, 0, 0), idle);
  endfunction

  function automatic void send_packet(int engine, int connection, int space, logic [61:0] number,
                                      int size = 1200, bit ack_eliciting = 1, int idle = 0);
    put_command(engine, command_word(KIND_SEND, connection, space, number[31:0], size, ack_eliciting), idle);
  endfunction

  function automatic void retire_packet(int engine, int connection, int space, logic [61:0] number);
    put_command(engine, command_word(KIND_RETIRE, connection, space, number[31:0], 0, 0));
  endfunction

  // Frame from byte values
  function automatic frame_request frame_of_bytes(int engine, int connection, int space,
                                                  byte unsigned bytes[$], string label = "");
    frame_request request = new();
    beats_of(bytes, request.beats);
    request.cid = {3'(engine), 6'(connection)};
    request.space = space;
    request.label = label;
    return request;
  endfunction

  // Frame acknowledging ranges, highest first
  function automatic frame_request ack_frame(int engine, int connection, int space,
                                             logic [61:0] highs[$], logic [61:0] lows[$],
                                             logic [61:0] ack_delay = 0, bit ecn = 0, string label = "");
    ack_fields fields = new();
    byte unsigned bytes[$];
    frame_request request;
    fields.from_ranges(highs, lows);
    fields.ack_delay = ack_delay;
    fields.frame_type = ecn ? 8'h03 : 8'h02;
    fields.encode(bytes);
    request = frame_of_bytes(engine, connection, space, bytes, label);
    request.ranges = highs.size();
    return request;
  endfunction

  // Frame acknowledging one range
  function automatic frame_request ack_one(int engine, int connection, int space, logic [61:0] high,
                                           logic [61:0] low, logic [61:0] ack_delay = 0);
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    highs.push_back(high);
    lows.push_back(low);
    return ack_frame(engine, connection, space, highs, lows, ack_delay, 0, $sformatf("ack %0d-%0d", low, high));
  endfunction

  // The same frame again
  function automatic frame_request copy_frame(frame_request original);
    frame_request copy = new();
    copy.beats = original.beats;
    copy.cid = original.cid;
    copy.space = original.space;
    copy.ranges = original.ranges;
    copy.label = "repeat";
    return copy;
  endfunction

  // Send a frame and wait for its answer
  task automatic exchange(frame_request request, int timeout = 4000);
    longint start = cycle;
    put_frame(request);
    while (!request.answered()) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("frame '%s' got no answer in %0d cycles", request.label, timeout));
        break;
      end
    end
  endtask

  // Wait for the sent ports to take every queued command
  task automatic wait_commands(int timeout = 4000);
    longint start = cycle;
    while (1) begin
      bit busy = 0;
      for (int e = 0; e < ENGINES; e++)
        if (sent_current[e] != null || sent_queue[e].size() > 0)
          busy = 1;
      if (!busy)
        break;
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail("sent commands not taken in time");
        break;
      end
    end
    wait_cycles(SEND_LATENCY + 8);
  endtask

  // AXI accesses
  task automatic axi_wait(axi_request request, int timeout = 2000);
    longint start = cycle;
    while (!request.finished) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("AXI %s of %03h not answered", request.write ? "write" : "read", request.address));
        break;
      end
    end
  endtask

  function automatic axi_request axi_read_request(int address, int address_delay = 0, int ready_delay = 0);
    axi_request request = new();
    request.write = 0;
    request.address = address;
    request.address_delay = address_delay;
    request.ready_delay = ready_delay;
    axi_read_queue.push_back(request);
    return request;
  endfunction

  function automatic axi_request axi_write_request(int address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                                   int address_delay = 0, int data_delay = 0,
                                                   int ready_delay = 0);
    axi_request request = new();
    request.write = 1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    request.ready_delay = ready_delay;
    axi_write_queue.push_back(request);
    return request;
  endfunction

  task automatic axi_read(int address, output logic [31:0] data);
    axi_request request = axi_read_request(address);
    axi_wait(request);
    data = request.read_data;
  endtask

  task automatic axi_write(int address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_request request = axi_write_request(address, data, strobe);
    axi_wait(request);
  endtask

  // Configuration change while nothing is in flight
  task automatic configure(int address, logic [31:0] value);
    axi_write(address, value);
    wait_cycles(8);
  endtask

  // Read every counter and compare
  task automatic check_counters();
    axi_request requests[$];
    requests.push_back(axi_read_request(REGISTER_FRAMES));
    requests.push_back(axi_read_request(REGISTER_BAD_FRAMES));
    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < 4; k++)
        requests.push_back(axi_read_request(REGISTER_ENGINE_BASE + 16 * e + 4 * k));
    foreach (requests[i])
      axi_wait(requests[i], 8000);
  endtask

  // Time control: stepped time stands still between steps
  task automatic stop_time();
    wait_quiet();
    time_free = 0;
    wait_cycles(40);
  endtask

  task automatic start_time();
    time_free = 1;
    wait_cycles(40);
  endtask

  task automatic step_time(int ticks);
    int walks;
    if (time_free)
      fail("step_time while time runs free");
    wait_quiet();

    // Expect the timer walks before the design can see the new time
    walks = model.step_time(tick_hi + ticks);
    drain_messages();
    time_pulses = ticks;
    wait (time_pulses == 0);
    wait_cycles(NOW_LATENCY + 8);
    if (tick_lo != tick_hi)
      fail($sformatf("stepped time is not exact: %0d to %0d", tick_lo, tick_hi));
  endtask

  // Resets at the start of every run
  task automatic start_resets(bit free_time);
    core_rst_n = 0;
    cfg_rst_n = 0;
    time_rst_n = 0;
    time_free = 1;
    evt_mode = 0;
    repeat (12) @(posedge time_clk);
    #(0.37);
    time_rst_n = 1;
    repeat (14) @(posedge time_clk);
    @(posedge cfg_clk);
    #(0.41);
    cfg_rst_n = 1;
    wait_cycles(6);
    #(0.29);
    core_rst_n = 1;
    wait_cycles(4);
    judging = 1;
    wait_cycles(8);
    if (!free_time) begin
      time_free = 0;
      wait_cycles(40);
    end
  endtask

  // Pulse one reset pin for a number of its own clock periods
  task automatic pulse_core_reset(int cycles_low, real offset_ns = 0.3);
    @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 0;
    repeat (cycles_low) @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1;
  endtask

  task automatic pulse_cfg_reset(int cycles_low, real offset_ns = 0.3);
    @(posedge cfg_clk);
    #(offset_ns);
    cfg_rst_n = 0;
    repeat (cycles_low) @(posedge cfg_clk);
    #(offset_ns);
    cfg_rst_n = 1;
  endtask

  task automatic pulse_time_reset(int cycles_low, real offset_ns = 0.3);
    @(posedge time_clk);
    #(offset_ns);
    time_rst_n = 0;
    repeat (cycles_low) @(posedge time_clk);
    #(offset_ns);
    time_rst_n = 1;
  endtask

  // Traffic generator shared by the workload, reset and random runs

  connection_traffic traffic[$];
  sent_request last_request[$];
  int closed_connections[ENGINES][$];
  bit traffic_run = 0;
  int traffic_processes = 0;

  // Knobs
  int knob_first_block = 32;
  int knob_block_min = 8;
  int knob_block_max = 20;
  int knob_ranges_min = 1;
  int knob_ranges_max = 4;
  int knob_first_range_min = 1;
  int knob_range_send_percent = 100;
  int knob_gap_send_percent = 50;
  int knob_repeat_percent = 0;
  int knob_older_percent = 0;
  int knob_bad_percent = 0;
  int knob_closed_percent = 0;
  int knob_ecn_percent = 0;
  int knob_reopen_percent = 0;
  int knob_retire_percent = 0;
  int knob_eliciting_percent = 100;
  int knob_size_min = 1200;
  int knob_size_max = 1200;
  int knob_delay_max = 0;
  int knob_frame_idle_max = 0;
  int knob_queue_depth = 3;
  bit knob_round_robin = 0;
  bit knob_random_space = 0;

  // Measurement of the workload
  longint window_start = 0;
  longint window_end = 0;
  longint ranges_in_window = 0;

  function automatic void phase(string text);
    $display("run %s: phase %s (cycle %0d, %0d events checked)", test_name, text, cycle, events_checked);
  endfunction

  // Connections taking part, with a few closed ones per engine for dropped ranges
  function automatic void traffic_setup(int per_engine, int closed_per_engine);
    traffic.delete();
    last_request.delete();
    for (int k = 0; k < per_engine; k++)
      for (int e = 0; e < ENGINES; e++) begin
        connection_traffic item = new(e, (k * 4 + e) % CONNECTIONS);
        item.space = knob_random_space ? rng.below(3) : 2;
        traffic.push_back(item);
        last_request.push_back(null);
      end
    for (int e = 0; e < ENGINES; e++) begin
      closed_connections[e].delete();
      for (int k = 0; k < closed_per_engine; k++)
        closed_connections[e].push_back(63 - k);
    end
  endfunction

  // After a core reset every connection is closed again
  function automatic void traffic_forget();
    foreach (traffic[i]) begin
      traffic[i].opened = 0;
      traffic[i].state = TRAFFIC_IDLE;
      traffic[i].frames.delete();
      traffic[i].answer_cycle = cycle;
    end
  endfunction

  function automatic void flush_queues();
    foreach (ack_queue[i])
      ack_queue[i].lost = 1;
    ack_queue.delete();
    for (int e = 0; e < ENGINES; e++) begin
      foreach (sent_queue[e][i])
        sent_queue[e][i].lost = 1;
      sent_queue[e].delete();
    end
  endfunction

  // Plan and queue the sends of one block
  function automatic void plan_sends(int index);
    connection_traffic item = traffic[index];
    int e = item.engine;
    int c = item.connection;
    int s = item.space;
    int size;
    sent_request request = null;
    connection_model state = model.connections[e][c];

    // Open, reopen or retire first
    if (!item.opened || rng.chance(knob_reopen_percent)) begin
      open_connection(e, c);
      item.opened = 1;
      item.visits = 0;
    end else if (rng.chance(knob_retire_percent)) begin
      foreach (state.slots[i])
        if (state.slots[i].in_flight) begin
          retire_packet(e, c, state.slots[i].space, state.slots[i].packet_number);
          break;
        end
    end

    size = (item.visits == 0) ? knob_first_block : rng.between(knob_block_min, knob_block_max);
    item.block_low = item.next_number[s];
    item.block_high = item.next_number[s] + size - 1;
    item.sent.delete();
    for (logic [61:0] p = item.block_low; p <= item.block_high; p++) begin
      bit send_it = (p == item.block_high) || rng.chance(knob_range_send_percent);
      ring_slot slot = state.slots[slot_of(s, p[31:0])];
      if (slot.in_flight && state.open)
        send_it = 0;
      item.sent.push_back(send_it);
    end
    item.next_number[s] = item.block_high + 1;
    item.visits++;
    item.state = TRAFFIC_SENDING;
    for (int k = 0; k < item.sent.size(); k++)
      if (item.sent[k]) begin
        logic [95:0] word;
        logic [31:0] number = item.block_low[31:0] + k;
        int packet_size = rng.between(knob_size_min, knob_size_max);
        bit eliciting = rng.chance(knob_eliciting_percent);
        word = command_word(KIND_SEND, c, s, number, packet_size, eliciting);
        request = new(word, 0);
        sent_queue[e].push_back(request);
      end
    if (request == null) begin
      logic [95:0] word = command_word(3, c, 0, 0, 0, 0);
      request = new(word, 0);
      sent_queue[e].push_back(request);
    end
    last_request[index] = request;
  endfunction

  // Ranges over the block, highest first; gap numbers not sent are unsent or lost
  function automatic void plan_ranges(connection_traffic item, ref logic [61:0] highs[$],
                                      ref logic [61:0] lows[$]);
    int size = int'(item.block_high - item.block_low) + 1;
    int ranges = rng.between(knob_ranges_min, knob_ranges_max);
    int lengths[$];
    int gaps[$];
    int spare;
    logic [61:0] position;
    if (ranges * 2 - 1 + knob_first_range_min - 1 > size)
      ranges = (size - knob_first_range_min + 2) / 2;
    if (ranges < 1)
      ranges = 1;
    spare = size - (2 * ranges - 1) - (knob_first_range_min - 1);
    for (int k = 0; k < ranges; k++) begin
      lengths.push_back(k == 0 ? knob_first_range_min : 1);
      gaps.push_back(k < ranges - 1 ? 1 : 0);
    end
    while (spare > 0) begin
      int k = rng.below(ranges);
      if (rng.chance(50))
        lengths[k]++;
      else
        gaps[k]++;
      spare--;
    end
    highs.delete();
    lows.delete();
    position = item.block_high;
    for (int k = 0; k < ranges; k++) begin
      highs.push_back(position);
      lows.push_back(position - lengths[k] + 1);
      position = position - lengths[k] - gaps[k];
    end

    // Mark the gap numbers to send
    foreach (item.sent[k]) begin
      logic [61:0] p = item.block_low + k;
      bit in_range = 0;
      foreach (highs[r])
        if (p <= highs[r] && p >= lows[r])
          in_range = 1;
      if (!in_range && item.sent[k] && !rng.chance(knob_gap_send_percent))
        item.sent[k] = 0;
    end
  endfunction

  // A bad copy of a frame; the model judges it from its bytes
  function automatic frame_request bad_frame(frame_request good, int engine, int connection, int space);
    byte unsigned bytes[$];
    frame_request request;
    int kind = rng.below(7);
    foreach (good.beats[j])
      for (int b = 0; b < 8; b++)
        if (good.beats[j].keep[b])
          bytes.push_back(good.beats[j].data[8*b +: 8]);
    case (kind)
      0: bytes[0] = (rng.below(3) == 0) ? 8'h00 : (rng.below(2) == 0 ? 8'h04 : 8'h1E);
      1: while (bytes.size() > 1) void'(bytes.pop_back());
      2: bytes.push_back(rng.below(256));
      3: void'(bytes.pop_back());
      default: ;
    endcase
    request = frame_of_bytes(engine, connection, space, bytes, $sformatf("bad %0d", kind));
    if (kind == 4)
      request.space = 3;
    if (kind == 5)
      request.beats[0].data[7:0] = 8'h40;
    if (kind == 6 && request.beats.size() > 1)
      request.beats[0].keep = 8'h7F;
    return request;
  endfunction

  // Queue the frames of one connection's block
  function automatic void plan_frames(int index);
    connection_traffic item = traffic[index];
    int e = item.engine;
    int c = item.connection;
    int s = item.space;
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    frame_request main;
    logic [61:0] delay = rng.below(knob_delay_max + 1);

    plan_ranges(item, highs, lows);
    main = ack_frame(e, c, s, highs, lows, delay, rng.chance(knob_ecn_percent), "main");
    main.idle_before = rng.below(knob_frame_idle_max + 1);
    item.frames.delete();

    // A bad frame first, then repeats or an older frame after
    if (rng.chance(knob_bad_percent))
      item.frames.push_back(bad_frame(main, e, c, s));
    item.frames.push_back(main);
    if (rng.chance(knob_repeat_percent)) begin
      frame_request copy = copy_frame(main);
      item.frames.push_back(copy);
    end
    if (rng.chance(knob_older_percent) && item.block_high - item.block_low > 4) begin
      logic [61:0] older = item.block_high - rng.between(1, 4);
      item.frames.push_back(ack_one(e, c, s, older, older - 1));
    end
    foreach (item.frames[k])
      put_frame(item.frames[k]);
    item.state = TRAFFIC_FRAMES;

    // Ranges for a closed connection, dropped and counted
    if (rng.chance(knob_closed_percent) && closed_connections[e].size() > 0) begin
      int closed = closed_connections[e][rng.below(closed_connections[e].size())];
      put_frame(ack_frame(e, closed, rng.below(3), highs, lows, 0, 0, "closed"));
    end
  endfunction

  // Sender of one engine
  task automatic traffic_sender(int engine);
    traffic_processes++;
    while (traffic_run) begin
      int chosen = -1;
      if (sent_queue[engine].size() < 4)
        foreach (traffic[i])
          if (traffic[i].engine == engine && traffic[i].state == TRAFFIC_IDLE &&
              cycle > traffic[i].answer_cycle + 2 &&
              model.send_time_decided(engine, traffic[i].connection, cycle) &&
              !model.connection_busy(engine, traffic[i].connection))
            if (chosen < 0 || traffic[i].answer_cycle < traffic[chosen].answer_cycle)
              chosen = i;
      if (chosen >= 0)
        plan_sends(chosen);
      @(posedge core_clk);
    end
    traffic_processes--;
  endtask

  function automatic bit ready_for_frames(int index);
    connection_traffic item = traffic[index];
    if (item.state != TRAFFIC_SENDING || last_request[index] == null)
      return 0;
    if (!last_request[index].finished)
      return 0;
    if (cycle < last_request[index].handshake_cycle + SEND_LATENCY + 4)
      return 0;
    return model.sends_settled(item.engine, item.connection, cycle);
  endfunction

  // ACK frames, in strict round robin or whichever connection is ready
  task automatic traffic_acker();
    int next = 0;
    traffic_processes++;
    while (traffic_run) begin
      if (ack_queue.size() < knob_queue_depth) begin
        if (knob_round_robin) begin
          if (ready_for_frames(next)) begin
            plan_frames(next);
            next = (next + 1) % traffic.size();
          end
        end else begin
          int start = rng.below(traffic.size());
          for (int k = 0; k < traffic.size(); k++) begin
            int index = (start + k) % traffic.size();
            if (ready_for_frames(index)) begin
              plan_frames(index);
              break;
            end
          end
        end
      end
      @(posedge core_clk);
    end
    traffic_processes--;
  endtask

  // Return connections to the sender once their frames are answered
  task automatic traffic_monitor();
    traffic_processes++;
    while (traffic_run || traffic_processes > 1) begin
      foreach (traffic[i])
        if (traffic[i].state == TRAFFIC_FRAMES) begin
          bit done = 1;
          foreach (traffic[i].frames[k])
            if (!traffic[i].frames[k].answered())
              done = 0;
          if (done) begin
            foreach (traffic[i].frames[k]) begin
              frame_request frame = traffic[i].frames[k];
              if (frame.item != null)
                if (frame.item.event_cycle >= window_start && frame.item.event_cycle < window_end)
                  ranges_in_window += frame.ranges;
            end
            traffic[i].state = TRAFFIC_IDLE;
            traffic[i].answer_cycle = cycle;
          end
        end
      @(posedge core_clk);
    end
    traffic_processes--;
  endtask

  task automatic traffic_start();
    traffic_run = 1;
    for (int e = 0; e < ENGINES; e++) begin
      automatic int engine = e;
      fork
        traffic_sender(engine);
      join_none
    end
    fork
      traffic_acker();
      traffic_monitor();
    join_none
    @(posedge core_clk);
  endtask

  // Stop issuing; what is queued goes on
  task automatic traffic_stop();
    traffic_run = 0;
    while (traffic_processes > 0)
      @(posedge core_clk);
  endtask

  // Answer the blocks that were sent but not yet acknowledged
  task automatic traffic_finish();
    traffic_run = 1;
    fork
      traffic_monitor();
    join_none
    foreach (traffic[i]) begin
      longint start = cycle;
      while (traffic[i].state == TRAFFIC_SENDING && !ready_for_frames(i) && cycle - start < 2000)
        @(posedge core_clk);
      if (traffic[i].state == TRAFFIC_SENDING)
        plan_frames(i);
    end
    traffic_run = 0;
    wait_quiet();
    while (traffic_processes > 0)
      @(posedge core_clk);
  endtask

  // Background traffic of the reset and back-pressure runs: plain ACK frames, none bad
  function automatic void background_knobs();
    mixed_knobs();
    knob_ecn_percent = 0;
    knob_bad_percent = 0;
    knob_reopen_percent = 0;
  endfunction

  // Defaults of the knobs for mixed traffic
  function automatic void mixed_knobs();
    knob_first_block = 24;
    knob_block_min = 4;
    knob_block_max = 20;
    knob_ranges_min = 1;
    knob_ranges_max = 5;
    knob_first_range_min = 1;
    knob_range_send_percent = 90;
    knob_gap_send_percent = 50;
    knob_repeat_percent = 10;
    knob_older_percent = 10;
    knob_bad_percent = 8;
    knob_closed_percent = 4;
    knob_ecn_percent = 20;
    knob_reopen_percent = 3;
    knob_retire_percent = 5;
    knob_eliciting_percent = 85;
    knob_size_min = 40;
    knob_size_max = 16383;
    knob_delay_max = 3000;
    knob_frame_idle_max = 3;
    knob_queue_depth = 3;
    knob_round_robin = 0;
    knob_random_space = 1;
  endfunction

  // Runs

  // Sustained ACK traffic: ranges retired per 1,000 core cycles
  task automatic test_workload();
    longint start;
    longint figure;
    start_resets(1);
    knob_first_block = 32;
    knob_block_min = 20;
    knob_block_max = 20;
    knob_ranges_min = 4;
    knob_ranges_max = 4;
    knob_first_range_min = 3;
    knob_range_send_percent = 100;
    knob_gap_send_percent = 50;
    knob_round_robin = 1;
    knob_queue_depth = 4;
    traffic_setup(16, 0);
    phase("open and fill 128 connections");
    start = cycle;
    window_start = start + 1000;
    window_end = start + 11000;
    traffic_start();
    wait_cycles(1000);
    phase("measurement window of 10,000 cycles");
    while (cycle < window_end + 40)
      wait_cycles(1000);
    phase("drain");
    traffic_stop();
    traffic_finish();
    check_counters();
    figure = ranges_in_window * 1000 / (window_end - window_start);
    $display("run workload: %0d ranges retired in cycles %0d to %0d", ranges_in_window, window_start, window_end);
    $display("FIGURE ranges_per_kcycle %0d", figure);
    if (figure < 750)
      fail($sformatf("ranges_per_kcycle %0d is below the specification's 750", figure));
  endtask

  // Coalesced first flight and ACKs in each space
  task automatic test_spaces();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    start_resets(0);
    phase("coalesced first flight: Initial 0, Handshake 0, 1-RTT 0");
    open_connection(1, 5);
    send_packet(1, 5, 0, 0, 1200);
    send_packet(1, 5, 1, 0, 1100);
    send_packet(1, 5, 2, 0, 1000);
    wait_commands();
    step_time(40);
    exchange(ack_one(1, 5, 1, 0, 0));
    exchange(ack_one(1, 5, 2, 0, 0));
    exchange(ack_one(1, 5, 0, 0, 0));

    phase("each space acknowledges its whole window, and only its own records");
    for (int s = 0; s < 3; s++)
      for (int p = 1; p <= 7; p++)
        send_packet(1, 5, s, p, 100 * (s + 1) + p);
    wait_commands();
    step_time(9);
    for (int s = 0; s < 3; s++)
      exchange(ack_one(1, 5, s, 31, 0));

    phase("gaps over slots that hold other spaces' records");
    open_connection(1, 6);
    for (int p = 1; p <= 2; p++) begin
      send_packet(1, 6, 0, p);
      send_packet(1, 6, 1, p);
    end
    for (int p = 0; p <= 16; p++)
      send_packet(1, 6, 2, p);
    send_packet(1, 6, 2, 19);
    send_packet(1, 6, 2, 20);
    wait_commands();
    step_time(12);
    highs = '{20, 16};
    lows = '{19, 10};
    exchange(ack_frame(1, 6, 2, highs, lows));
    exchange(ack_one(1, 6, 0, 2, 1));
    exchange(ack_one(1, 6, 1, 2, 2));

    phase("the same packet number in three spaces of two connections on two engines");
    open_connection(6, 5);
    for (int s = 0; s < 3; s++) begin
      send_packet(6, 5, s, 3, 500 + s);
      send_packet(1, 5, s, 8, 700 + s);
    end
    wait_commands();
    step_time(3);
    for (int s = 2; s >= 0; s--) begin
      put_frame(ack_one(6, 5, s, 3, 3));
      put_frame(ack_one(1, 5, s, 40, 8));
    end
    wait_quiet();
    check_counters();
  endtask

  // Frame from edited fields
  function automatic frame_request frame_with(int engine, int connection, int space, ack_fields fields,
                                              string label);
    byte unsigned bytes[$];
    fields.encode(bytes);
    return frame_of_bytes(engine, connection, space, bytes, label);
  endfunction

  // Decoder: long ranges, large numbers, and frames that are bad
  task automatic test_decoder();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    logic [61:0] top_number;
    ack_fields fields;
    byte unsigned bytes[$];
    frame_request request;
    beat_t empty_beat;
    frame_request bad_frames[$];
    start_resets(0);

    phase("First ACK Range of 10^6 packets");
    open_connection(2, 1);
    top_number = 62'd1000020;
    for (logic [61:0] p = top_number - 31; p <= top_number; p++)
      send_packet(2, 1, 2, p, 1000 + int'(p % 7));
    wait_commands();
    step_time(25);
    exchange(ack_one(2, 1, 2, top_number, 0, 5));

    phase("ranges wholly and partly below the window, and a closed connection");
    open_connection(2, 4);
    for (logic [61:0] p = 69; p <= 100; p++)
      send_packet(2, 4, 2, p, 1200);
    wait_commands();
    step_time(4);
    highs = '{100, 60};
    lows = '{98, 50};
    exchange(ack_frame(2, 4, 2, highs, lows));
    highs = '{100, 70, 40};
    lows = '{98, 60, 30};
    put_frame(ack_frame(2, 60, 2, highs, lows, 0, 0, "closed"));
    highs = '{100, 60};
    lows = '{98, 50};
    put_frame(ack_frame(2, 61, 1, highs, lows, 0, 0, "closed"));
    put_frame(ack_one(2, 62, 0, 5, 0));
    wait_quiet();
    exchange(ack_one(2, 4, 2, 100 + (1 << 19), 100 + (1 << 19)));

    phase("bad frames give an ERROR event and change nothing");
    top_number = 62'd1000020;
    highs = '{top_number + 8, top_number + 4};
    lows = '{top_number + 6, top_number + 1};
    fields = new();
    fields.from_ranges(highs, lows);

    // Type errors
    for (int k = 0; k < 4; k++) begin
      fields.encode(bytes);
      bytes[0] = (k == 0) ? 8'h00 : (k == 1) ? 8'h01 : (k == 2) ? 8'h04 : 8'h1E;
      bad_frames.push_back(frame_of_bytes(2, 0, 2, bytes, $sformatf("type %02h", bytes[0])));
    end
    fields.encode(bytes);
    bytes.push_front(8'h40);
    bad_frames.push_back(frame_of_bytes(2, 0, 2, bytes, "two-byte type"));
    fields.encode(bytes);
    bad_frames.push_back(frame_of_bytes(2, 0, 3, bytes, "ack_space 3"));

    // Truncated inside Largest Acknowledged, in the last range, in the ECN counts
    fields.encode(bytes);
    bytes = bytes[0:2];
    bad_frames.push_back(frame_of_bytes(2, 0, 2, bytes, "truncated in Largest Acknowledged"));
    fields.encode(bytes);
    void'(bytes.pop_back());
    bad_frames.push_back(frame_of_bytes(2, 0, 2, bytes, "truncated before the last ACK Range Length"));
    fields.frame_type = 8'h03;
    fields.encode(bytes);
    void'(bytes.pop_back());
    bad_frames.push_back(frame_of_bytes(2, 0, 2, bytes, "truncated in the ECN counts"));
    fields.frame_type = 8'h02;

    // Over-long by a byte and by a beat
    fields.encode(bytes);
    bytes.push_back(8'h00);
    bad_frames.push_back(frame_of_bytes(2, 0, 2, bytes, "over-long"));
    fields.encode(bytes);
    for (int k = 0; k < 8; k++)
      bytes.push_back(8'h01);
    bad_frames.push_back(frame_of_bytes(2, 0, 2, bytes, "over-long by a beat"));

    // Negative packet numbers
    fields.first_range = top_number + 9;
    bad_frames.push_back(frame_with(2, 0, 2, fields, "First ACK Range above Largest Acknowledged"));
    fields.from_ranges(highs, lows);
    fields.gaps[0] = top_number;
    bad_frames.push_back(frame_with(2, 0, 2, fields, "gap below 0"));
    fields.from_ranges(highs, lows);
    fields.lengths[0] = top_number + 3;
    bad_frames.push_back(frame_with(2, 0, 2, fields, "ACK Range Length below 0"));
    fields.from_ranges(highs, lows);
    fields.range_count = 62'h3FFF_FFFF_FFFF_FFFF;
    bad_frames.push_back(frame_with(2, 0, 2, fields, "huge ACK Range Count"));

    // Distances past 2^62, with more ranges still to parse after them
    fields.from_ranges(highs, lows);
    fields.gaps[0] = 62'h3FFF_FFFF_FFFF_FFFF;
    fields.lengths[0] = 62'h3FFF_FFFF_FFFF_FFFF;
    for (int k = 0; k < 4; k++) begin
      fields.gaps.push_back(62'h3FFF_FFFF_FFFF_FFF0 + k);
      fields.lengths.push_back(62'h3FFF_FFFF_FFFF_FFFF);
    end
    fields.range_count = fields.gaps.size();
    bad_frames.push_back(frame_with(2, 0, 2, fields, "gaps far below 0"));

    // Keep errors
    fields.from_ranges(highs, lows);
    request = frame_with(2, 0, 2, fields, "first beat not full");
    request.beats[0].keep = 8'h7F;
    bad_frames.push_back(request);
    request = frame_with(2, 0, 2, fields, "last beat keep not contiguous");
    request.beats[1].keep = 8'h05;
    bad_frames.push_back(request);
    request = frame_with(2, 0, 2, fields, "last beat keeps nothing");
    request.beats[1].last = 0;
    empty_beat.data = 0;
    empty_beat.keep = 0;
    empty_beat.last = 1;
    request.beats.push_back(empty_beat);
    bad_frames.push_back(request);

    // Each on its own connection, which then takes the good frame
    foreach (bad_frames[k]) begin
      open_connection(2, 10 + k);
      for (logic [61:0] p = top_number - 3; p <= top_number + 8; p++)
        send_packet(2, 10 + k, 2, p, 1111);
    end
    wait_commands();
    step_time(7);
    foreach (bad_frames[k]) begin
      bad_frames[k].cid = {3'd2, 6'(10 + k)};
      exchange(bad_frames[k]);
      exchange(ack_frame(2, 10 + k, 2, highs, lows, 0, 0, {"good after ", bad_frames[k].label}));
    end
    $display("run decoder: %0d bad frames sent", bad_frames.size());
    wait_quiet();
    check_counters();

    phase("clear BAD_FRAMES and FRAMES, then count on");
    axi_write(REGISTER_BAD_FRAMES, 32'h0, 4'h2);
    axi_write(REGISTER_FRAMES, 32'hFFFF_FFFF, 4'h8);
    check_counters();
    exchange(copy_frame(bad_frames[0]));
    check_counters();

    phase("ACK_ECN frames with one range and with two");
    open_connection(2, 5);
    for (int p = 0; p < 12; p++)
      send_packet(2, 5, 1, p, 1200);
    wait_commands();
    step_time(3);
    highs = '{4};
    lows = '{0};
    exchange(ack_frame(2, 5, 1, highs, lows, 0, 1, "ACK_ECN, ACK Range Count 0"));
    open_connection(2, 6);
    for (int p = 0; p < 12; p++)
      send_packet(2, 6, 1, p, 1200);
    wait_commands();
    step_time(3);
    highs = '{11, 7};
    lows = '{9, 5};
    exchange(ack_frame(2, 6, 1, highs, lows, 0, 1, "ACK_ECN, ACK Range Count 1"));

    phase("Largest Acknowledged of 2^40 + 3 with a window that wraps 32 bits");
    open_connection(2, 3);
    top_number = (62'd1 << 40) + 3;
    for (logic [61:0] p = top_number - 20; p <= top_number; p++)
      send_packet(2, 3, 0, p, 1200);
    wait_commands();
    step_time(4);
    highs = '{top_number, top_number - 6};
    lows = '{top_number - 2, top_number - 12};
    exchange(ack_frame(2, 3, 0, highs, lows));

    phase("ranges over 2^32 packets, Largest Acknowledged above 2^32");
    open_connection(2, 2);
    open_connection(2, 7);
    top_number = (62'd1 << 33) + 7;
    for (logic [61:0] p = top_number - 31; p <= top_number; p++)
      send_packet(2, 2, 2, p, 1300);
    for (logic [61:0] p = top_number - 21; p <= top_number + 10; p++)
      send_packet(2, 7, 2, p, 900);
    wait_commands();
    step_time(4);
    exchange(ack_one(2, 2, 2, top_number, top_number - (62'd1 << 32) - 100));
    highs = '{top_number + 10, top_number + 5, top_number - 62'd4294967296 - 50};
    lows = '{top_number + 8, top_number + 2, top_number - 62'd4294967296 - 60};
    exchange(ack_frame(2, 7, 2, highs, lows, 62'h3FFF_FFFF_FFFF_FFFF, 1, "ACK_ECN with 8-byte fields"));
    wait_quiet();
    check_counters();

    // With one-byte fields the splitter takes Count, First ACK Range and Gap as one group, and
    // three range fields in each group after it. In each frame the steps of one such group,
    // each below 32, leave the window together at a Gap.
    phase("steps of one group that together leave the window");
    open_connection(2, 41);
    open_connection(2, 42);
    for (int p = 19; p <= 50; p++) begin
      send_packet(2, 41, 0, p, 1200);
      send_packet(2, 42, 0, p, 1200);
    end
    wait_commands();
    step_time(4);
    highs = '{50, 15};
    lows = '{30, 12};
    exchange(ack_frame(2, 41, 0, highs, lows, 0, 0, "First ACK Range 20, Gap 13"));
    highs = '{50, 48, 46, 35, 14};
    lows = '{50, 48, 46, 26, 12};
    exchange(ack_frame(2, 42, 0, highs, lows, 0, 0, "Gap 9, ACK Range Length 9, Gap 10"));
    wait_quiet();
    check_counters();

    phase("fields of 1, 2, 4 and 8 bytes in every position");
    open_connection(2, 40);
    for (int p = 1000; p < 1032; p++)
      send_packet(2, 40, 1, p, 1200);
    wait_commands();
    step_time(6);
    for (int k = 0; k < 48; k++) begin
      logic [61:0] position = 1031;
      int ranges = rng.between(1, 4);
      highs.delete();
      lows.delete();
      for (int r = 0; r < ranges; r++) begin
        highs.push_back(position);
        lows.push_back(position - rng.between(0, 3));
        position = lows[r] - 2 - rng.below(3);
      end
      fields = new();
      fields.from_ranges(highs, lows);
      fields.frame_type = rng.chance(50) ? 8'h03 : 8'h02;
      fields.ack_delay = rng.below(64);
      for (int f = 0; f < 16; f++)
        fields.field_lengths.push_back(1 << rng.below(4));
      put_frame(frame_with(2, 40, 1, fields, "field lengths"));
    end
    wait_quiet();
    check_counters();
  endtask

  // A copy of a frame with another keep on its last beat
  function automatic frame_request keep_copy(frame_request original, logic [7:0] keep);
    frame_request copy = copy_frame(original);
    copy.beats[copy.beats.size() - 1].keep = keep;
    copy.label = $sformatf("%0d beats, last keep %02h", copy.beats.size(), keep);
    return copy;
  endfunction

  // Last beats that keep bytes but not byte 0, and every keep value on a last beat
  task automatic test_keep();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    logic [61:0] top_number;
    frame_request two_beats;
    frame_request one_beat;
    frame_request other;

    phase("open three connections on two engines and send their windows");
    top_number = 62'd1000020;
    open_connection(3, 1);
    open_connection(5, 2);
    open_connection(3, 3);
    for (logic [61:0] p = top_number - 3; p <= top_number + 8; p++)
      send_packet(3, 1, 2, p, 1111);
    for (int p = 0; p < 13; p++)
      send_packet(5, 2, 1, p, 1200);
    for (int p = 100; p < 110; p++)
      send_packet(3, 3, 0, p, 900);
    wait_commands();
    step_time(7);

    // First ACK Range ends with the first beat, so every bad copy carries Largest Acknowledged
    highs = '{top_number + 8, top_number + 4};
    lows = '{top_number + 6, top_number + 1};
    two_beats = ack_frame(3, 1, 2, highs, lows, 0, 0, "two beats");
    one_beat = ack_one(5, 2, 1, 12, 8);
    other = ack_one(3, 3, 0, 109, 100);

    phase("a last beat with ack_keep C0 ends its frame, and the next frame keeps its own connection");
    exchange(keep_copy(two_beats, 8'hC0));
    exchange(other);
    exchange(keep_copy(two_beats, 8'h40));
    exchange(one_beat);
    exchange(copy_frame(other));
    exchange(copy_frame(two_beats));
    wait_quiet();
    if (ack_ready !== 1'b1)
      fail($sformatf("ack_ready is %b with the stream idle after two last beats without byte 0", ack_ready));
    check_counters();

    phase("every keep value on the last of two beats, each frame followed by one of another engine");
    ack_gap_percent = 20;
    for (int keep = 0; keep < 256; keep++) begin
      put_frame(keep_copy(two_beats, 8'(keep)));
      put_frame(copy_frame(one_beat));
    end
    wait_quiet();
    check_counters();

    phase("every keep value on a frame of one beat, each followed by a frame of two");
    for (int keep = 0; keep < 256; keep++) begin
      put_frame(keep_copy(one_beat, 8'(keep)));
      put_frame(copy_frame(two_beats));
    end
    wait_quiet();
    ack_gap_percent = 0;
    if (ack_ready !== 1'b1)
      fail($sformatf("ack_ready is %b with the stream idle", ack_ready));
    check_counters();
  endtask

  // Repeated frames, truncated frames, and commits seen by the next range
  task automatic test_repeat();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    frame_request first;
    frame_request copies[$];
    ack_fields fields;
    byte unsigned bytes[$];
    start_resets(0);

    phase("back-to-back repeated frames of one connection");
    open_connection(4, 1);
    for (int p = 0; p <= 15; p++)
      send_packet(4, 1, 2, p, 1000 + p);
    wait_commands();
    step_time(20);
    highs = '{15, 9};
    lows = '{12, 5};
    first = ack_frame(4, 1, 2, highs, lows);
    for (int k = 0; k < 3; k++) begin
      frame_request copy = copy_frame(first);
      copies.push_back(copy);
    end
    put_frame(first);
    foreach (copies[k])
      put_frame(copies[k]);
    wait_quiet();

    phase("truncated frames after good descriptors left");
    open_connection(4, 2);
    for (int p = 0; p <= 30; p++)
      send_packet(4, 2, 2, p, 1200);
    wait_commands();
    step_time(20);
    highs = '{30, 26, 21, 16, 11, 6};
    lows = '{28, 23, 18, 13, 8, 3};
    fields = new();
    fields.from_ranges(highs, lows);
    fields.frame_type = 8'h03;
    fields.largest_length = 8;
    fields.ecn[0] = 62'h3FFF_FFFF_FFFF_0000;
    fields.ecn[1] = 62'h3FFF_FFFF_FFFF_0001;
    fields.ecn[2] = 62'h3FFF_FFFF_FFFF_0002;
    fields.encode(bytes);
    for (int cut = 1; cut <= 17; cut += 8) begin
      byte unsigned shorter[$] = bytes[0:bytes.size() - 1 - cut];
      exchange(frame_of_bytes(4, 2, 2, shorter, "truncated late"));
    end
    exchange(frame_of_bytes(4, 2, 2, bytes, "whole"));

    phase("a one-step frame and a second frame of the same connection 1 to 8 cycles later");
    for (int d = 1; d <= 8; d++) begin
      open_connection(4, 10 + d);
      for (int p = 0; p <= 6; p++)
        send_packet(4, 10 + d, 2, p, 1200 + 10 * p);
    end
    wait_commands();
    step_time(20);
    for (int d = 1; d <= 8; d++) begin
      frame_request one_step;
      frame_request second;
      highs = '{6, 3};
      lows = '{6, 3};
      one_step = ack_one(4, 10 + d, 2, 3, 3);
      second = ack_frame(4, 10 + d, 2, highs, lows);
      second.idle_before = d - 1;
      put_frame(one_step);
      put_frame(second);
      wait_quiet();
      $display("run repeat: second frame %0d cycles after the one-step frame", second.first_cycle - one_step.first_cycle);
      if (second.first_cycle - one_step.first_cycle != d)
        $display("run repeat: note: ack_ready stretched spacing %0d to %0d cycles", d,
                 second.first_cycle - one_step.first_cycle);
    end
    check_counters();
  endtask

  // Losses by the time threshold and the timer
  task automatic test_time_threshold();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    watchdog_cycles = 120000;
    start_resets(0);
    configure(REGISTER_GRANULARITY, 8);
    configure(REGISTER_INIT_RTT, 100);

    phase("loss found by the timer alone: 40, 41, 42 sent, ACK [42],[40]");
    open_connection(5, 1);
    send_packet(5, 1, 2, 40, 1200);
    send_packet(5, 1, 2, 41, 1201);
    send_packet(5, 1, 2, 42, 1202);
    wait_commands();
    step_time(60);
    highs = '{42, 40};
    lows = '{42, 40};
    exchange(ack_frame(5, 1, 2, highs, lows));
    step_time(6);
    wait_cycles(200);
    step_time(1);
    wait_quiet();

    phase("rising RTT sample: the time threshold uses the new RTT");
    open_connection(5, 2);
    send_packet(5, 2, 2, 100, 1200);
    wait_commands();
    step_time(100);
    exchange(ack_one(5, 2, 2, 100, 100));
    send_packet(5, 2, 2, 119, 1200);
    wait_commands();
    step_time(1);
    send_packet(5, 2, 2, 120, 1200);
    wait_commands();
    step_time(200);
    exchange(ack_one(5, 2, 2, 120, 120));
    step_time(23);
    wait_cycles(200);
    step_time(1);
    wait_quiet();

    phase("reordered ACK frames keep the newer frame's loss time");
    open_connection(5, 3);
    for (int p = 8; p <= 12; p++)
      send_packet(5, 3, 2, p, 1200);
    wait_commands();
    step_time(30);
    highs = '{12, 10};
    lows = '{12, 8};
    exchange(ack_frame(5, 3, 2, highs, lows));
    exchange(ack_one(5, 3, 2, 10, 8));
    step_time(2);
    wait_cycles(200);
    step_time(1);
    wait_quiet();

    phase("a timer walk that finds its packet retired");
    open_connection(5, 4);
    for (int p = 0; p <= 3; p++)
      send_packet(5, 4, 1, p, 1200);
    wait_commands();
    step_time(40);
    exchange(ack_one(5, 4, 1, 3, 3));
    retire_packet(5, 4, 1, 2);
    retire_packet(5, 4, 1, 1);
    wait_commands();
    step_time(50);
    wait_quiet();

    phase("timers of two connections of one engine due at once");
    open_connection(5, 5);
    open_connection(5, 6);
    for (int c = 5; c <= 6; c++)
      for (int p = 0; p <= 4; p++)
        send_packet(5, c, 0, p, 1200);
    wait_commands();
    step_time(16);
    for (int c = 5; c <= 6; c++) begin
      highs = '{4, 2};
      lows = '{4, 0};
      exchange(ack_frame(5, c, 0, highs, lows));
    end
    step_time(40);
    wait_quiet();
    check_counters();

    phase("a loss found by the timer alone on every engine");
    for (int e = 0; e < ENGINES; e++) begin
      open_connection(e, 7);
      for (int p = 40; p <= 42; p++)
        send_packet(e, 7, 2, p, 1200);
    end
    wait_commands();
    step_time(60);
    highs = '{42, 40};
    lows = '{42, 40};
    for (int e = 0; e < ENGINES; e++)
      put_frame(ack_frame(e, 7, 2, highs, lows));
    wait_quiet();
    step_time(6);
    wait_cycles(200);
    step_time(1);
    wait_quiet();
    check_counters();
    init_rtt_high_bits();
    long_samples();
    check_counters();
  endtask

  // Packets at L - 1 before the first RTT sample, with INIT_RTT above 2^16 ticks
  task automatic init_rtt_high_bits();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    logic [31:0] values[$];
    values = '{32'h0001_0010, 32'h0002_0040, 32'h0054_3210, 32'h0ABC_0008, 32'h0FFF_FFFF};
    foreach (values[k]) begin
      phase($sformatf("INIT_RTT %0d ticks: L - 1 is not lost by the time threshold", values[k]));
      configure(REGISTER_INIT_RTT, values[k]);
      for (int e = 0; e < ENGINES; e++) begin
        open_connection(e, 20 + k);
        send_packet(e, 20 + k, 2, 0, 1200);
        send_packet(e, 20 + k, 2, 1, 1200);
        send_packet(e, 20 + k, 2, 2, 1200, 0);
      end
      wait_commands();
      step_time(40);
      highs = '{2, 0};
      lows = '{2, 0};
      for (int e = 0; e < ENGINES; e++)
        put_frame(ack_frame(e, 20 + k, 2, highs, lows));
      wait_quiet();
    end
    configure(REGISTER_INIT_RTT, 100);
  endtask

  // RTT samples above 8,192 ticks, and sends at growing distances from a recovery start
  task automatic long_samples();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    logic [31:0] now_value;
    longint target;
    logic [61:0] next_number;
    phase("first flights for long RTT samples, and a loss at a time with 13 low bits clear");
    for (int e = 0; e < ENGINES; e++) begin
      open_connection(e, 40);
      send_packet(e, 40, 2, 0, 1200);
      send_packet(e, 40, 2, 1, 1200);
      open_connection(e, 41);
      for (int p = 0; p <= 5; p++)
        if (p != 3)
          send_packet(e, 41, 2, p, 1200);
    end
    wait_commands();

    // Read now exactly while time stands still
    axi_read(REGISTER_TIME, now_value);
    target = (longint'(now_value) / 8192 + 1) * 8192;
    step_time(int'(target - longint'(now_value)));
    axi_read(REGISTER_TIME, now_value);
    if (now_value % 8192 != 0)
      fail($sformatf("TIME reads %0d, expected a multiple of 8,192", now_value));
    highs = '{5, 1};
    lows = '{4, 0};
    for (int e = 0; e < ENGINES; e++)
      put_frame(ack_frame(e, 41, 2, highs, lows));
    wait_quiet();

    // Sends 1, 2, 4 to 4,096 ticks after the recovery start; each frame's bytes just reach cwnd
    next_number = 6;
    for (int distance = 1; distance <= 4096; distance *= 2) begin
      phase($sformatf("eight sends %0d ticks after the recovery start", distance));
      step_time(distance - distance / 2);
      for (int e = 0; e < ENGINES; e++) begin
        connection_model state = model.connections[e][41];
        longint needed = state.cwnd - state.byte_count;
        for (int p = 0; p < 8; p++) begin
          longint size = (p < 7) ? needed / 8 : needed - 7 * (needed / 8);
          send_packet(e, 41, 2, next_number + p, int'(size));
        end
      end
      wait_commands();
      for (int e = 0; e < ENGINES; e++)
        put_frame(ack_one(e, 41, 2, next_number + 7, next_number));
      wait_quiet();
      next_number += 8;
    end

    // First sample above 2^13 ticks, then a short one with L - 1 in the gap
    phase("an RTT sample of over 8,192 ticks, then a short one");
    for (int e = 0; e < ENGINES; e++)
      put_frame(ack_one(e, 40, 2, 0, 0));
    wait_quiet();
    for (int e = 0; e < ENGINES; e++)
      send_packet(e, 40, 2, 2, 1200);
    wait_commands();
    step_time(100);
    highs = '{2};
    lows = '{2};
    for (int e = 0; e < ENGINES; e++)
      put_frame(ack_frame(e, 40, 2, highs, lows));
    wait_quiet();
  endtask

  // Connection life: opens, closed connections, retire, held sends, sizes, far frames
  task automatic test_connections();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    frame_request requests[$];
    logic [31:0] value;
    start_resets(0);

    phase("connections open during ACK traffic to other connections");
    for (int c = 0; c < 4; c++) begin
      open_connection(3, c);
      for (int p = 0; p < 24; p++)
        send_packet(3, c, 2, p, 1200);
    end
    wait_commands();
    step_time(10);
    for (int c = 0; c < 4; c++) begin
      highs = '{23, 15, 7};
      lows = '{18, 10, 2};
      put_frame(ack_frame(3, c, 2, highs, lows));
    end
    for (int c = 10; c <= 20; c++)
      open_connection(3, c, 1);
    wait_quiet();
    for (int c = 10; c <= 20; c++)
      send_packet(3, c, 2, 0, 1200 + c);
    wait_commands();
    step_time(10);
    for (int c = 10; c <= 20; c++)
      put_frame(ack_one(3, c, 2, 0, 0));
    wait_quiet();

    phase("OPEN shortly before ranges of the same connection");
    open_connection(3, 30);
    for (int p = 0; p < 8; p++)
      send_packet(3, 30, 2, p, 1200);
    wait_commands();
    step_time(5);
    exchange(ack_one(3, 30, 2, 3, 0));
    open_connection(3, 30);
    wait_cycles(SEND_LATENCY + 6);
    highs = '{7, 4};
    lows = '{6, 3};
    exchange(ack_frame(3, 30, 2, highs, lows));

    phase("OPEN right after the event of a frame of the same connection");
    open_connection(3, 31);
    for (int p = 0; p < 8; p++)
      send_packet(3, 31, 0, p, 1200);
    wait_commands();
    step_time(5);
    exchange(ack_one(3, 31, 0, 5, 2));
    open_connection(3, 31);
    wait_commands();
    exchange(ack_one(3, 31, 0, 7, 0));

    phase("ranges for closed connections are dropped and counted");
    highs = '{40, 30, 20, 10};
    lows = '{35, 25, 15, 5};
    put_frame(ack_frame(3, 50, 2, highs, lows, 0, 0, "closed"));
    put_frame(ack_frame(0, 63, 1, highs, lows, 0, 0, "closed"));
    put_frame(ack_one(7, 33, 0, 1000, 0));
    wait_quiet();
    check_counters();

    phase("SEND and RETIRE for a closed connection are dropped and counted, on every engine");
    for (int e = 0; e < ENGINES; e++) begin
      send_packet(e, 62, 1, 5, 1200);
      retire_packet(e, 62, 1, 5);
    end
    wait_commands();
    check_counters();

    phase("RETIRE frees a slot for a probe after a whole window is lost");
    open_connection(3, 40);
    for (int p = 0; p < 32; p++)
      send_packet(3, 40, 2, p, 1200);
    wait_commands();
    step_time(5);
    retire_packet(3, 40, 2, 0);
    send_packet(3, 40, 2, 32, 1200);
    wait_commands();
    step_time(5);
    exchange(ack_one(3, 40, 2, 32, 32));

    phase("a SEND held on a slot of another space, released by the ACK that frees it");
    open_connection(3, 41);
    open_connection(3, 42);
    send_packet(3, 41, 0, 8, 1200);
    wait_commands();
    step_time(5);
    send_packet(3, 41, 2, 24, 1500);

    // Queue sends behind the held one, so that the port's buffer entries fill
    for (int p = 25; p <= 28; p++)
      send_packet(3, 41, 2, p, 1400 + p);
    send_packet(3, 42, 2, 0, 1300);
    wait_cycles(200);
    value = 0;
    axi_read(REGISTER_ENGINE_BASE + 16 * 3 + 8, value);
    if (value != 1)
      fail($sformatf("HELD[3] reads %0d while the SEND waits, expected 1", value));
    exchange(ack_one(3, 41, 0, 8, 8));
    wait_commands();
    step_time(5);
    exchange(ack_one(3, 41, 2, 28, 24));
    exchange(ack_one(3, 42, 2, 0, 0));

    phase("a SEND held on every engine until the ACK that frees its slot");
    for (int e = 0; e < ENGINES; e++) begin
      open_connection(e, 48);
      send_packet(e, 48, 0, 8, 1200);
    end
    wait_commands();
    step_time(5);
    for (int e = 0; e < ENGINES; e++)
      send_packet(e, 48, 2, 24, 1500);
    wait_cycles(200);
    check_counters();
    for (int e = 0; e < ENGINES; e++)
      put_frame(ack_one(e, 48, 0, 8, 8));
    wait_quiet();
    step_time(5);
    for (int e = 0; e < ENGINES; e++)
      put_frame(ack_one(e, 48, 2, 24, 24));
    wait_quiet();
    check_counters();

    phase("a frame 2^19 or more from the stored Largest Acknowledged");
    open_connection(3, 45);
    for (int p = 100; p <= 103; p++)
      send_packet(3, 45, 2, p, 1200);
    wait_commands();
    step_time(5);
    exchange(ack_one(3, 45, 2, 103, 100));
    exchange(ack_one(3, 45, 2, 103 + (1 << 19), 103 + (1 << 19)));
    exchange(ack_one(3, 45, 2, 102 + (1 << 19), 102 + (1 << 19)));
    exchange(ack_one(3, 45, 2, 103, 103));
    exchange(ack_one(3, 45, 2, 101, 101));
    exchange(ack_one(3, 45, 2, 103 + (1 << 19) + 40, 103 + (1 << 19) + 40));

    phase("the 1,500-byte size and the ack-eliciting flag are kept");
    configure(REGISTER_GRANULARITY, 16);
    configure(REGISTER_INIT_RTT, 400);
    open_connection(3, 43);
    open_connection(3, 44);
    for (int c = 43; c <= 44; c++) begin
      send_packet(3, c, 2, 0, 1500, 0);
      send_packet(3, c, 2, 1, 16383, 1);
      send_packet(3, c, 2, 2, 1, 0);
      send_packet(3, c, 2, 3, 1500, c == 44);
    end
    wait_commands();
    step_time(50);
    for (int c = 43; c <= 44; c++) begin
      highs = '{3, 1};
      lows = '{3, 0};
      exchange(ack_frame(3, c, 2, highs, lows));
    end
    step_time(6);
    wait_cycles(100);
    step_time(1);
    wait_cycles(100);
    step_time(400);
    wait_quiet();
    check_counters();

    phase("windows of 8 MiB and more saturate the event's window field");
    configure(REGISTER_INIT_CWND, 32'h7F_FFF0);
    open_connection(3, 46);
    wait_commands();
    configure(REGISTER_INIT_CWND, 32'hFF_FFFF);
    open_connection(3, 47);
    wait_commands();
    for (int c = 46; c <= 47; c++)
      for (int p = 0; p <= 3; p++)
        send_packet(3, c, 2, p, 16383);
    wait_commands();
    step_time(5);
    for (int c = 46; c <= 47; c++) begin
      exchange(ack_one(3, c, 2, 0, 0));
      exchange(ack_one(3, c, 2, 3, 1));
    end
    configure(REGISTER_INIT_CWND, 12000);
    wait_quiet();
    check_counters();
  endtask

  // Each reset alone in mid-traffic, with accesses in the first cycle after it
  task automatic test_reset_alone();
    axi_request requests[$];
    axi_request write_request;
    axi_request read_request;
    logic [31:0] value;
    start_resets(1);
    background_knobs();
    traffic_setup(4, 2);
    traffic_start();
    wait_cycles(1200);

    phase("core reset alone in mid-traffic");
    traffic_stop();
    @(posedge core_clk);
    #(0.31);
    core_rst_n = 0;
    wait_cycles(4);
    flush_queues();
    requests.push_back(axi_read_request(REGISTER_FRAMES));
    requests.push_back(axi_read_request(REGISTER_TIME));
    requests.push_back(axi_read_request(REGISTER_INIT_CWND));
    requests.push_back(axi_read_request(REGISTER_STATUS));
    requests.push_back(axi_read_request(REGISTER_ENGINE_BASE));
    void'(axi_write_request(REGISTER_ENGINE_BASE + 4, 0));
    for (int e = 0; e < ENGINES; e++)
      open_connection(e, 50);
    put_frame(ack_one(0, 61, 2, 10, 5));
    evt_mode = 0;
    wait_cycles(6);
    #(0.27);
    core_rst_n = 1;
    foreach (requests[i])
      axi_wait(requests[i]);
    wait_quiet();
    check_counters();
    traffic_forget();
    traffic_start();
    wait_cycles(1000);

    phase("configuration reset alone in mid-traffic");
    configure(REGISTER_ACK_DELAY_EXP, 7);
    configure(REGISTER_MAX_ACK_DELAY, 1000);
    configure(REGISTER_GRANULARITY, 200000);
    write_request = axi_write_request(REGISTER_GRANULARITY, 190000, 4'hF, 0, 8, 0);
    read_request = axi_read_request(REGISTER_ID, 0, 20);
    repeat (3) @(posedge cfg_clk);
    #(0.33);
    cfg_rst_n = 0;
    repeat (3) @(posedge cfg_clk);
    requests.delete();
    requests.push_back(axi_read_request(REGISTER_ID));
    requests.push_back(axi_write_request(REGISTER_ACK_DELAY_EXP, 5));
    repeat (3) @(posedge cfg_clk);
    #(0.33);
    cfg_rst_n = 1;
    foreach (requests[i])
      axi_wait(requests[i]);
    if (!write_request.aborted || !read_request.aborted)
      fail("AXI transfers in progress at the configuration reset were not dropped");
    for (int address = REGISTER_INIT_CWND; address <= REGISTER_ACK_DELAY_EXP; address += 4) begin
      axi_read(address, value);
    end
    wait_cycles(600);

    phase("time reset alone in mid-traffic, TIME read throughout");
    requests.delete();
    for (int k = 0; k < 50; k++)
      requests.push_back(axi_read_request(k % 10 == 9 ? REGISTER_STATUS : REGISTER_TIME));
    wait_cycles(30);
    pulse_time_reset(8, 0.47);
    foreach (requests[i])
      axi_wait(requests[i], 6000);
    requests.delete();
    for (int k = 0; k < 10; k++)
      requests.push_back(axi_read_request(REGISTER_TIME));
    foreach (requests[i])
      axi_wait(requests[i], 6000);
    if (last_time_value <= 0)
      fail("TIME did not advance after the time reset");
    wait_cycles(600);

    phase("drain");
    traffic_stop();
    traffic_finish();
    check_counters();
  endtask

  // One minimum-length reset case from a random stopping point
  task automatic reset_case(string name, bit core, bit configuration, bit timebase, int phase_index,
                            bit bypass = 0);
    axi_request write_request;
    axi_request read_request;
    logic [31:0] value;
    real core_offset = phase_index * core_period + 0.23;
    phase(name);

    // Random traffic, stopped at a random point
    traffic_start();
    wait_cycles(rng.between(100, 260));
    traffic_stop();

    // Something in flight on the clock crossings
    write_request = axi_write_request(REGISTER_GRANULARITY, 190000 + phase_index, 4'hF, 0, 3, 3);
    read_request = axi_read_request(core ? REGISTER_ENGINE_BASE : REGISTER_INIT_RTT, 0, 5);
    if (core && phase_index % 2 == 1) begin
      evt_low_left = 40;
      wait_cycles(30);
    end

    // Let test_mode bypass the reset synchronizers
    if (bypass) begin
      test_mode = 1;
      wait_cycles(4);
    end

    // Resets at their minimum lengths, started at the chosen phase
    if (timebase) begin
      @(posedge time_clk);
      #(core_offset);
    end else if (configuration) begin
      repeat (phase_index / 2 + 1) @(posedge cfg_clk);
      #((phase_index % 2) * core_period + 0.23);
    end else begin
      @(posedge cfg_clk);
      #((phase_index % 2) * core_period + 0.23);
    end
    fork
      if (core) begin
        core_rst_n = 0;
        #(4 * core_period);
        core_rst_n = 1;
      end
      if (configuration) begin
        cfg_rst_n = 0;
        #(8 * core_period);
        cfg_rst_n = 1;
      end
      if (timebase) begin
        time_rst_n = 0;
        #(4 * 6.4);
        time_rst_n = 1;
      end

      // Without a synchronizer the outputs show a reset by the second edge. A cfg reset acts at
      // the first, and the core reset's region registers take it at the first.
      if (bypass && core) begin
        repeat (2) @(posedge core_clk);
        #(0.1);
        if (ack_ready !== 1'b0 || sent_ready !== 8'h00 || evt_valid !== 1'b0)
          fail($sformatf("two core edges into a bypassed core reset: ack_ready %b sent_ready %b evt_valid %b",
                         ack_ready, sent_ready, evt_valid));
      end
      if (bypass && configuration) begin
        repeat (2) @(posedge cfg_clk);
        #(0.1);
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail($sformatf("two cfg edges into a bypassed cfg reset: awready %b wready %b arready %b",
                         s_axi_awready, s_axi_wready, s_axi_arready));
      end
    join
    if (bypass) begin
      repeat (4) @(posedge time_clk);
      test_mode = 0;
    end
    if (core) begin
      flush_queues();
      traffic_forget();
    end
    axi_wait(write_request);
    axi_wait(read_request);
    wait_quiet();

    // Afterwards the block works
    axi_write(REGISTER_MAX_ACK_DELAY, 3906250 - phase_index);
    axi_read(REGISTER_MAX_ACK_DELAY, value);
    axi_write(REGISTER_MAX_ACK_DELAY, 3906250);
    axi_read(REGISTER_STATUS, value);
    axi_read(REGISTER_TIME, value);
    axi_write(REGISTER_GRANULARITY, 156250);
    traffic_start();
    wait_cycles(200);
    traffic_stop();
    wait_quiet();
  endtask

  // Resets at their minimum lengths, alone and together
  task automatic test_reset_minimum();
    start_resets(1);
    background_knobs();
    knob_frame_idle_max = 1;
    traffic_setup(3, 1);
    for (int k = 0; k < 6; k++)
      reset_case($sformatf("time reset alone, core cycle %0d of a time_clk period", k), 0, 0, 1, k);
    for (int k = 0; k < 6; k++)
      reset_case($sformatf("cfg reset alone, AXI phase %0d", k), 0, 1, 0, k);
    for (int k = 0; k < 4; k++)
      reset_case($sformatf("core reset alone, case %0d", k), 1, 0, 0, k);
    reset_case("all three resets together", 1, 1, 1, 0);
    reset_case("all three resets together, second core cycle", 1, 1, 1, 1);
    reset_case("all three resets together, synchronizers bypassed by test_mode", 1, 1, 1, 0, 1);
    phase("drain");
    traffic_finish();
    check_counters();
  endtask

  // Every engine loaded behind a held event port, then released at once
  task automatic merge_fairness();
    localparam int FRAMES = 12;
    localparam int CONNECTION = 50;
    // Events of other engines that may leave ahead of a waiting one, and the
    // events that the merge and the port hold when the port is released
    localparam int PASSED_OVER = 15;
    localparam int HELD = 9;
    int count[ENGINES];
    int last[ENGINES];
    int worst[ENGINES];
    int share_worst = 0;
    int first_done = -1;
    int engine;
    int passed;
    string order = "";

    phase("merge: twelve frames for every engine behind a held event port");
    evt_mode = 0;
    for (int e = 0; e < ENGINES; e++) begin
      open_connection(e, CONNECTION);
      for (int p = 0; p < FRAMES; p++)
        send_packet(e, CONNECTION, 2, p, 1000);
    end
    wait_commands();

    // Hold the port until every frame is in its engine and every event slot is full
    evt_mode = 2;
    for (int p = 0; p < FRAMES; p++)
      for (int e = 0; e < ENGINES; e++)
        put_frame(ack_one(e, CONNECTION, 2, p, p));
    while (!drivers_idle())
      wait_cycles(1);
    wait_cycles(200);
    if (evt_valid !== 1'b1)
      fail("merge: no event offered behind the held port");

    // Release the port and keep the order of what leaves
    evt_recorded.delete();
    evt_record = 1;
    evt_mode = 0;
    wait_quiet();
    evt_record = 0;

    // Check each engine's order and the events of others ahead of each event
    foreach (count[e]) begin
      count[e] = 0;
      last[e] = -1;
      worst[e] = 0;
    end
    foreach (evt_recorded[i]) begin
      engine = evt_recorded[i][127:125];
      passed = i - last[engine] - 1;
      order = {order, $sformatf("%0d", engine)};
      if (evt_recorded[i][9:4] != CONNECTION || evt_recorded[i][41:10] != 32'(count[engine]))
        fail($sformatf("merge: engine %0d's event %0d is %s, expected the frame of largest %0d", engine,
                       count[engine], event_text(evt_recorded[i]), count[engine]));
      if (passed > PASSED_OVER)
        fail($sformatf("merge: engine %0d's event %0d left after %0d events of other engines, more than %0d",
                       engine, count[engine], passed, PASSED_OVER));

      // Full load: both events granted after the release, and every engine still loaded
      if (last[engine] >= HELD && first_done < 0 && passed > share_worst)
        share_worst = passed;
      worst[engine] = (passed > worst[engine]) ? passed : worst[engine];
      last[engine] = i;
      count[engine]++;
      if (count[engine] == FRAMES && first_done < 0)
        first_done = i;
    end
    foreach (count[e])
      if (count[e] != FRAMES)
        fail($sformatf("merge: engine %0d gave %0d events, expected %0d", e, count[e], FRAMES));
    if (share_worst > ENGINES - 1)
      fail($sformatf("merge: at full load an engine waited through %0d events of others, more than %0d",
                     share_worst, ENGINES - 1));
    $display("run %s: merge released %0d events in the engine order %s", test_name, evt_recorded.size(), order);
    $display("run %s: merge passed engines 0 to 7 over at most %0d %0d %0d %0d %0d %0d %0d %0d events, and %0d at full load (events %0d to %0d)",
             test_name, worst[0], worst[1], worst[2], worst[3], worst[4], worst[5], worst[6], worst[7], share_worst,
             HELD, first_done);
  endtask

  // Back-pressure on every stream, and the register file
  task automatic test_backpressure();
    logic [31:0] value;
    logic [31:0] previous_value;
    axi_request write_request;
    axi_request read_request;
    axi_request requests[$];
    int addresses[$];
    start_resets(1);

    phase("reset values");
    addresses = '{REGISTER_ID, REGISTER_STATUS, REGISTER_TIME, REGISTER_INIT_CWND, REGISTER_MIN_CWND,
                  REGISTER_MAX_DATAGRAM, REGISTER_INIT_RTT, REGISTER_MAX_ACK_DELAY, REGISTER_GRANULARITY,
                  REGISTER_ACK_DELAY_EXP};
    foreach (addresses[i])
      axi_read(addresses[i], value);
    check_counters();

    phase("read-write registers with byte strobes");
    for (int address = REGISTER_INIT_CWND; address <= REGISTER_ACK_DELAY_EXP; address += 4) begin
      axi_write(address, 32'hFFFF_FFFF);
      axi_read(address, value);
      for (int strobe = 0; strobe < 16; strobe += 3) begin
        axi_write(address, rng.next(), strobe);
        axi_read(address, value);
      end
    end

    phase("read-only and unmapped addresses answer SLVERR");
    addresses = '{REGISTER_ID, REGISTER_STATUS, REGISTER_TIME};
    foreach (addresses[i]) begin
      axi_write(addresses[i], 32'h1234_5678);
      axi_read(addresses[i], value);
    end
    addresses = '{'h00C, 'h02C, 'h03C, 'h048, 'h0FC, 'h180, 'h200, 'hFFC};
    foreach (addresses[i]) begin
      axi_write(addresses[i], 32'hFFFF_FFFF);
      axi_read(addresses[i], value);
    end

    phase("ACK_DELAY_EXP is clamped at 20");
    addresses = '{21, 31, 'h35, 20, 0, 19, 3};
    foreach (addresses[i]) begin
      axi_write(REGISTER_ACK_DELAY_EXP, addresses[i]);
      axi_read(REGISTER_ACK_DELAY_EXP, value);
    end

    phase("a write and a read of one register arriving together: the read goes first");
    axi_read(REGISTER_INIT_CWND, previous_value);
    write_request = axi_write_request(REGISTER_INIT_CWND, previous_value + 8);
    read_request = axi_read_request(REGISTER_INIT_CWND);
    axi_wait(write_request);
    axi_wait(read_request);
    if (read_request.read_data !== previous_value)
      fail($sformatf("read arriving with a write returned %08h, expected the old %08h", read_request.read_data,
                     previous_value));

    phase("address previous_value data, data previous_value address, held bready and rready");
    void'(axi_write_request(REGISTER_MIN_CWND, 3000, 4'hF, 0, 12, 0));
    void'(axi_write_request(REGISTER_MIN_CWND, 3100, 4'hF, 12, 0, 0));
    void'(axi_write_request(REGISTER_MIN_CWND, 3200, 4'h3, 3, 3, 40));
    read_request = axi_read_request(REGISTER_MIN_CWND, 6, 50);
    axi_wait(read_request, 4000);
    axi_write(REGISTER_ENGINE_BASE + 8, 0, 4'h0);
    axi_write(REGISTER_FRAMES, 32'hFFFF_FFFF, 4'h4);

    phase("defaults back");
    addresses = '{12000, 2400, 1200, 52031250, 3906250, 156250, 3};
    for (int k = 0; k < 7; k++)
      axi_write(REGISTER_INIT_CWND + 4 * k, addresses[k]);

    merge_fairness();

    phase("back-pressure on every stream");
    background_knobs();
    knob_reopen_percent = 3;
    traffic_setup(4, 2);
    ack_gap_percent = 30;
    sent_gap_percent = 40;
    evt_mode = 1;
    evt_ready_percent = 50;
    traffic_start();
    for (int k = 0; k < 6; k++) begin
      wait_cycles(300);
      evt_low_left = 250;
      requests.delete();
      for (int e = 0; e < ENGINES; e += 3)
        requests.push_back(axi_read_request(REGISTER_ENGINE_BASE + 16 * e + 4 * rng.below(4), rng.below(4),
                                            rng.below(30)));
      requests.push_back(axi_read_request(REGISTER_FRAMES, 0, 12));
      foreach (requests[i])
        axi_wait(requests[i], 4000);
    end
    traffic_stop();
    traffic_finish();
    check_counters();

    phase("counter clear in the same cycle as an update");
    ack_gap_percent = 0;
    sent_gap_percent = 0;
    evt_mode = 0;
    open_connection(0, 40);
    wait_commands();
    for (int offset = 0; offset < 12; offset++) begin
      for (int p = 0; p < 8; p++)
        send_packet(0, 40, 2, 8 * offset + p, 1000);
      wait_commands();
      evt_mode = 2;
      for (int p = 0; p < 8; p++)
        put_frame(ack_one(0, 40, 2, 8 * offset + p, 8 * offset + p));
      wait_cycles(60);
      write_request = axi_write_request(REGISTER_ENGINE_BASE, 0, 4'h1);
      wait_cycles(offset);
      evt_mode = 0;
      axi_wait(write_request);
      wait_quiet();
      axi_read(REGISTER_ENGINE_BASE, value);
      $display("run backpressure: clear of ACKED[0] accepted in cycles %0d and %0d, answered from cycle %0d; events left in cycles %0d to %0d; ACKED[0] reads %0d",
               write_request.address_cycle, write_request.data_cycle, write_request.response_valid_cycle,
               first_event_cycle(offset), last_event_cycle, value);
    end
    check_counters();
  endtask

  // Cycle of the first event of the current clear case
  function automatic longint first_event_cycle(int offset);
    longint first = -1;
    foreach (answered_frames[i])
      if (answered_frames[i].item != null && answered_frames[i].cid == 9'd40 &&
          answered_frames[i].item.largest >= 8 * offset && answered_frames[i].item.largest < 8 * offset + 8)
        if (first < 0 || answered_frames[i].item.event_cycle < first)
          first = answered_frames[i].item.event_cycle;
    return first;
  endfunction

  // Random mixed traffic
  task automatic test_random();
    watchdog_cycles = 80000;
    start_resets(1);
    mixed_knobs();
    traffic_setup(6, 2);
    ack_gap_percent = 15;
    sent_gap_percent = 15;
    evt_mode = 1;
    evt_ready_percent = 75;
    phase("random mixed traffic");
    traffic_start();
    for (int k = 0; k < 10; k++) begin
      wait_cycles(500);
      void'(axi_read_request(REGISTER_ENGINE_BASE + 16 * rng.below(8) + 4 * rng.below(4), 0, rng.below(8)));
      if (rng.chance(30))
        evt_low_left = rng.between(20, 200);
    end
    phase("drain");
    traffic_stop();
    traffic_finish();
    connection_sweep();
    check_counters();
  endtask

  // Every slot of all 512 connections, acknowledged or lost once
  task automatic connection_sweep();
    int spaces[ENGINES][CONNECTIONS];
    logic [61:0] bases[ENGINES][CONNECTIONS];
    phase("open all 512 connections and fill their windows");
    for (int c = 0; c < CONNECTIONS; c++)
      for (int e = 0; e < ENGINES; e++) begin
        spaces[e][c] = rng.below(3);
        bases[e][c] = 62'h100_0000 + rng.below(1 << 20);
        open_connection(e, c);
        for (int p = 0; p < 32; p++)
          send_packet(e, c, spaces[e][c], bases[e][c] + p, rng.between(40, 16383), rng.chance(85));
      end
    wait_commands(12000);

    phase("one frame over each window");
    for (int c = 0; c < CONNECTIONS; c++)
      for (int e = 0; e < ENGINES; e++) begin
        logic [61:0] highs[$];
        logic [61:0] lows[$];
        logic [61:0] bottom = bases[e][c];
        logic [61:0] position = bottom + 31;
        int length = rng.between(3, 12);

        // Acknowledge L - 1 and L - 2, so that only the packet threshold declares losses
        while (position >= bottom) begin
          logic [61:0] low = (position - bottom + 1 > length) ? position - length + 1 : bottom;
          highs.push_back(position);
          lows.push_back(low);
          if (low < bottom + 2)
            break;
          position = low - 1 - rng.between(1, 4);
          length = rng.between(1, 8);
        end
        put_frame(ack_frame(e, c, spaces[e][c], highs, lows, rng.below(4000), rng.chance(20), "sweep"));
      end
    wait_quiet(20000);
  endtask

  // One-packet frame of space 2; a largest field of 8 bytes makes it two beats long
  function automatic frame_request one_packet_frame(int engine, int connection, logic [61:0] largest,
                                                    int largest_length, int idle = 0);
    ack_fields fields = new();
    byte unsigned bytes[$];
    frame_request request;
    fields.largest = largest;
    fields.largest_length = largest_length;
    fields.first_range = 0;
    fields.encode(bytes);
    request = frame_of_bytes(engine, connection, 2, bytes, $sformatf("one packet %0d", largest));
    request.idle_before = idle;
    request.ranges = 1;
    return request;
  endfunction

  // Open a connection and fill its window with 32 packets in space 2
  task automatic fill_window(int engine, int connection, logic [61:0] base);
    open_connection(engine, connection);
    for (int p = 0; p < 32; p++)
      send_packet(engine, connection, 2, base + p, 1200 + p);
    wait_commands();
  endtask

  // Frames per 1,000 cycles between the first and the last event of a run of frames
  function automatic longint frames_per_kcycle(frame_request frames[$]);
    longint span = frames[frames.size() - 1].item.event_cycle - frames[0].item.event_cycle;
    return (frames.size() - 1) * 1000 / (span > 0 ? span : 1);
  endfunction

  // Event latency at the top, from the frame's last beat to its event, for a frame alone in
  // the block with evt_ready high
  localparam int EVENT_LATENCY = 23;

  task automatic check_latency(frame_request request, int expected, output longint latency);
    exchange(request);
    wait_quiet();
    latency = request.item.event_cycle - request.last_cycle;
    $display("run %s: %s on engine %0d: event %0d cycles after the last beat", test_name, request.label,
             request.cid[8:6], latency);
    if (latency != expected)
      fail($sformatf("%s on engine %0d: event %0d cycles after the last beat, not %0d", request.label,
                     request.cid[8:6], latency, expected));
  endtask

  // A first frame stores each connection's largest, so that a one-packet frame just above
  // it takes one step. The run starts from reset, so that no probe of the timer scan holds
  // a frame.
  task automatic test_event_latency();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    frame_request request;
    longint latency;
    longint longest = 0;
    start_resets(0);

    for (int e = 0; e < ENGINES; e++) begin
      phase($sformatf("engine %0d: a one-beat frame of one one-step descriptor", e));
      fill_window(e, 50, 1000);
      exchange(one_packet_frame(e, 50, 1000, 0));
      wait_quiet();
      check_latency(one_packet_frame(e, 50, 1001, 0), EVENT_LATENCY, latency);
      if (latency > longest)
        longest = latency;
    end
    $display("FIGURE event_latency_cycles %0d", longest);

    // Add a step: a second descriptor, then a descriptor of two steps. The gap's packet is
    // retired first, so that no loss time or recovery period brings probes to the engine.
    phase("a further step adds a cycle");
    retire_packet(3, 50, 2, 1003);
    wait_commands();
    highs = '{1004, 1002};
    lows = '{1004, 1002};
    request = ack_frame(3, 50, 2, highs, lows, 0, 0, "two one-step descriptors");
    check_latency(request, EVENT_LATENCY + 1, latency);
    check_latency(ack_one(3, 50, 2, 1013, 1005), EVENT_LATENCY + 1, latency);
    check_counters();
  endtask

  // One-packet ranges of one connection: each takes one step, and the next one of the
  // connection goes on without waiting for the commit. The run starts with the event
  // latency and then the repeat run's cases, whose reset it shares.
  task automatic test_one_cycle_range();
    frame_request burst[$];
    frame_request stream[$];
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    longint total_cycles = 0;
    longint total_frames = 0;
    longint figure;
    longint bound;
    longint offered;
    longint least;
    longint first_gap;
    int beats;
    logic [61:0] base;

    // Bursts at the decoder's rate, over windows full of records, on eight connections in
    // turn, so that each copy of a stored largest serves one
    base = 1000;
    for (int c = 0; c < 8; c++) begin
      phase($sformatf("connection %0d: window of 32 records from 1,000, then one-packet frames back to back", c));
      fill_window(0, c, base);
      exchange(one_packet_frame(0, c, base, 8));
      burst.delete();
      for (logic [61:0] k = base + 1; k <= base + 31; k++) begin
        burst.push_back(one_packet_frame(0, c, k, 8));
        put_frame(burst[burst.size() - 1]);
      end
      beats = burst[0].beats.size();
      wait_quiet();
      total_cycles += burst[burst.size() - 1].item.event_cycle - burst[0].item.event_cycle;
      total_frames += burst.size() - 1;
    end

    // Both spaces of one connection in turn, 16 packets each in their own slots
    phase("connection 8: one-packet frames of spaces 1 and 2 in turn");
    open_connection(0, 8);
    for (int p = 0; p < 16; p++) begin
      send_packet(0, 8, 2, base + p, 1200 + p);
      send_packet(0, 8, 1, base + 24 + p, 1100 + p);
    end
    wait_commands();
    exchange(one_packet_frame(0, 8, base, 8));
    burst.delete();
    burst.push_back(one_packet_frame(0, 8, base + 24, 8));
    burst[0].space = 1;
    put_frame(burst[0]);
    for (int k = 1; k < 16; k++) begin
      burst.push_back(one_packet_frame(0, 8, base + k, 8));
      put_frame(burst[burst.size() - 1]);
      burst.push_back(one_packet_frame(0, 8, base + 24 + k, 8));
      burst[burst.size() - 1].space = 1;
      put_frame(burst[burst.size() - 1]);
    end
    wait_quiet();
    total_cycles += burst[burst.size() - 1].item.event_cycle - burst[2].item.event_cycle;
    total_frames += burst.size() - 3;

    figure = total_frames * 1000 / (total_cycles > 0 ? total_cycles : 1);
    bound = 1000 / (beats + 1);
    $display("FIGURE one_range_frames_per_kcycle %0d", figure);
    $display("run one_cycle_range: %0d beats per frame, decoder-bound rate %0d frames per 1,000 cycles",
             beats, bound);
    if (figure < bound)
      fail($sformatf("one-packet frames retire at %0d per 1,000 cycles, below the decoder's %0d", figure, bound));

    // One-beat frames of one connection at every spacing. A connection takes a frame in
    // three cycles at most, and at five the second of a pair meets the first's commit
    // and waits a cycle. The windows lose no packet here, so that no recovery period
    // brings the timer scan's probes into the idle cycles.
    for (int d = 1; d <= 8; d++) begin
      phase($sformatf("one-packet frames of connection %0d every %0d cycles", 10 + d, d));
      fill_window(0, 10 + d, base);
      exchange(one_packet_frame(0, 10 + d, base, 0));
      stream.delete();
      for (int k = 1; k <= 24; k++) begin
        stream.push_back(one_packet_frame(0, 10 + d, base + k, 0, d - 1));
        put_frame(stream[stream.size() - 1]);
      end
      wait_quiet();
      figure = frames_per_kcycle(stream);
      offered = (stream[stream.size() - 1].first_cycle - stream[0].first_cycle) / (stream.size() - 1);
      if (offered < 3)
        offered = 3;
      least = (stream.size() - 1) * 1000 / ((stream.size() - 1) * offered + 1);
      first_gap = stream[1].item.event_cycle - stream[0].item.event_cycle;
      $display("run one_cycle_range: spacing %0d: events of the first two %0d cycles apart, %0d frames per 1,000 cycles",
               d, first_gap, figure);
      $display("FIGURE one_range_frames_per_kcycle_spacing_%0d %0d", d, figure);
      if (figure < least)
        fail($sformatf("one-packet frames every %0d cycles retire at %0d per 1,000 cycles, below %0d", d, figure,
                       least));
      if (first_gap > offered + 1)
        fail($sformatf("the second of two one-packet frames %0d cycles apart waited for the first's commit (events %0d cycles apart)",
                       d, first_gap));
    end

    // Packets left to the thresholds, found by the next frames of each connection, and
    // two one-packet ranges in one frame
    for (int d = 1; d <= 8; d++) begin
      phase($sformatf("gaps every %0d cycles", d));
      for (int k = 26; k <= 30; k += 2)
        put_frame(one_packet_frame(0, 10 + d, base + k, 0, d - 1));
      highs = '{base + 31, base + 29};
      lows = '{base + 31, base + 29};
      put_frame(ack_frame(0, 10 + d, 2, highs, lows, 0, 0, "two one-packet ranges"));
      wait_quiet();
    end

    // Older and repeated frames, a jump past the window, and another space
    phase("older, repeated and far frames");
    base = 5000;
    fill_window(0, 30, base);
    exchange(one_packet_frame(0, 30, base + 2, 0));
    exchange(one_packet_frame(0, 30, base + 1, 0));
    exchange(one_packet_frame(0, 30, base + 2, 0));
    exchange(one_packet_frame(0, 30, base - 3, 0));
    exchange(one_packet_frame(0, 30, base + 6, 0));
    exchange(ack_one(0, 30, 1, 7, 7));
    fill_window(0, 31, base);
    exchange(one_packet_frame(0, 31, base, 0));
    exchange(one_packet_frame(0, 31, base + 31, 0));

    // A frame 2^19 above the stored largest is bad and stores nothing, so the next
    // frame still walks down to the packets above the stored largest, on every engine
    phase("a far frame, then a window of packets in flight, on every engine");
    base = 1000;
    for (int e = 0; e < ENGINES; e++) begin
      fill_window(e, 40, base);
      exchange(one_packet_frame(e, 40, base, 0));
      exchange(one_packet_frame(e, 40, base + (62'd1 << 19) + 10, 0));
      exchange(one_packet_frame(e, 40, base + 31, 0));
    end

    // Packets 1 and 2 below the largest that the time threshold declares lost: the next
    // frame of the connection comes right behind and must not find them again. They are
    // sent 40 ticks before the acknowledged packet, so the RTT sample stays short.
    phase("losses by the time threshold in back-to-back frames of one connection");
    configure(REGISTER_GRANULARITY, 20);
    base = 2000;
    for (int c = 41; c <= 42; c++) begin
      open_connection(0, c);
      for (int p = 0; p < 16; p++)
        send_packet(0, c, 2, base + p, 1200 + p);
    end
    wait_commands();
    exchange(one_packet_frame(0, 41, base, 0));
    exchange(one_packet_frame(0, 42, base, 8));
    step_time(40);
    for (int c = 41; c <= 42; c++)
      for (int p = 16; p < 32; p++)
        send_packet(0, c, 2, base + p, 1200 + p);
    wait_commands();
    step_time(5);
    put_frame(one_packet_frame(0, 41, base + 16, 0));
    put_frame(one_packet_frame(0, 41, base + 17, 0));
    put_frame(one_packet_frame(0, 42, base + 16, 8));
    put_frame(one_packet_frame(0, 42, base + 17, 8));
    wait_quiet();
    check_counters();
  endtask

  // A command offered right behind another is taken at the latest in the cycle after that one
  // leaves the engine's head. That one reaches the head at most 47 cycles after its transfer
  // (Interface specification, "Where requests meet") and leaves it within 10 more ("Sent port").
  localparam int SENT_WAIT_BOUND = 47 + 10 + 1;

  // Make frame k of a run over connections 2 to 5 in turn
  function automatic frame_request turn_frame(int engine, int k, logic [61:0] first, int idle = 0);
    return one_packet_frame(engine, 2 + k % 4, first + k / 4, 0, idle);
  endfunction

  // Fill the windows of connections 2 to 5 from a base, all in one tick
  task automatic fill_turn_windows(int engine, logic [61:0] base);
    for (int c = 2; c <= 5; c++)
      for (int p = 0; p < 32; p++)
        send_packet(engine, c, 2, base + p, 1000 + 40 * c + p);
    wait_commands();
    step_time(20);
  endtask

  // Queue SENDs of connection 1 and return the first packet number
  function automatic logic [61:0] send_burst(int engine, ref logic [61:0] next, input int count);
    logic [61:0] first = next;
    for (int k = 0; k < count; k++)
      send_packet(engine, 1, 2, next++, 1300 + k);
    return first;
  endfunction

  // Run SENDs of connection 1 and OPENs of other connections on each engine in turn, beside
  // one-packet frames of connections 2 to 5
  task automatic test_commands();
    logic [61:0] base = 1000;
    logic [61:0] next;
    logic [61:0] first;
    watchdog_cycles = 200000;
    start_resets(0);
    sent_wait_bound = SENT_WAIT_BOUND;

    for (int e = 0; e < ENGINES; e++) begin

      // Open the connections and store a largest for each frame connection
      phase($sformatf("engine %0d: connections 2 to 5 fill their windows and store a largest", e));
      open_connection(e, 1);
      for (int c = 2; c <= 5; c++)
        open_connection(e, c);
      fill_turn_windows(e, base);
      for (int c = 2; c <= 5; c++)
        put_frame(one_packet_frame(e, c, base, 0));
      wait_quiet();
      next = 0;

      // Hold the event port. A first step then waits for an event slot and holds the
      // flight-map read port in every cycle, and each SEND must take its turn.
      phase($sformatf("engine %0d: 20 frames behind a held event port, then ten SENDs of connection 1", e));
      sent_wait_most[e] = 0;
      evt_mode = 2;
      for (int k = 0; k < 20; k++)
        put_frame(turn_frame(e, k, base + 1));
      wait_cycles(60);
      first = send_burst(e, next, 10);
      wait_cycles(300);
      evt_mode = 0;
      wait_quiet();
      $display("run %s: engine %0d: SENDs behind a held event port waited at most %0d cycles", test_name, e,
               sent_wait_most[e]);

      // Offer SENDs among frames back to back, then acknowledge every SEND of the engine
      phase($sformatf("engine %0d: 104 frames back to back, six SENDs of connection 1 among them", e));
      sent_wait_most[e] = 0;
      for (int k = 0; k < 104; k++)
        put_frame(turn_frame(e, k, base + 6));
      wait_cycles(30);
      void'(send_burst(e, next, 6));
      wait_quiet();
      $display("run %s: engine %0d: SENDs beside frames back to back waited at most %0d cycles", test_name, e,
               sent_wait_most[e]);
      step_time(4);
      exchange(ack_one(e, 1, 2, next - 1, first));

      // Space the frames 4 and then 7 cycles apart, which leaves some first steps in cycles
      // that no commit holds. The OPENs come one at a time, at offsets that vary over five
      // cycles, so that some reach the apply stage in such a cycle. The frames' windows have
      // grown past INIT_CWND, so a frame that reads an opened context gives a wrong window.
      phase($sformatf("engine %0d: 128 frames every 4 and then every 7 cycles, 64 OPENs of other connections among them", e));
      fill_turn_windows(e, base + 32);
      sent_wait_most[e] = 0;
      for (int k = 0; k < 128; k++)
        put_frame(turn_frame(e, k, base + 32, (k < 64) ? 3 : 6));
      wait_cycles(10);
      for (int k = 0; k < 64; k++)
        open_connection(e, 16 + k % 40, 6 + k % 5);
      wait_quiet();
      $display("run %s: engine %0d: OPENs among the frames waited at most %0d cycles", test_name, e,
               sent_wait_most[e]);
    end

    // Compare the counters
    sent_wait_bound = 0;
    check_counters();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "spaces": test_spaces();
      "decoder": begin
        test_decoder();
        test_keep();
      end
      "keep": begin
        start_resets(0);
        test_keep();
      end
      "repeat": test_repeat();
      "time_threshold": test_time_threshold();
      "connections": test_connections();
      "reset_alone": test_reset_alone();
      "reset_minimum": test_reset_minimum();
      "backpressure": begin
        test_backpressure();
        test_commands();
      end
      "random": test_random();
      "one_cycle_range": begin
        test_event_latency();
        test_repeat();
        test_one_cycle_range();
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(20);
  endtask


  // Run selection
  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    $display("run %s: seed %0d, core_clk period %0.4f ns", test_name, seed, core_period);
    model.core_period_ns = core_period;
    run_test();
    finish_run();
  end

endmodule
