// Engine testbench with time as an input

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
  localparam longint MAX_ACK_DELAY = 3906250;

  // RTT settings, which a run may change before its reset
  longint init_rtt = 100;
  longint granularity = 8;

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
    .cfg_init_rtt      (28'(init_rtt)),
    .cfg_max_ack_delay (24'(MAX_ACK_DELAY)),
    .cfg_granularity   (24'(granularity)),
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

  // Sent-port timing, and what the engine shows after a reset. While no frame of their
  // connections is in progress and no SEND is held, commands must be taken within
  // PORT_BOUND cycles: the engine's buffer then waits for one command to leave the head,
  // which takes at most 10 cycles, and its ready follows a cycle later.
  localparam int PORT_BOUND = 11;
  bit port_bound_on = 0;
  int command_gap = 0;
  int gap_left = 0;
  int command_waited = 0;
  int wait_most = 0;
  longint stall_cycles = 0;
  longint commands_taken = 0;
  longint last_handshake_cycle = 0;
  longint timer_event_cycle = -1;
  bit reset_hold = 0;
  bit watch_pulses = 0;
  int pulses_seen = 0;

  // Port log of the timing runs: first descriptors driven and events taken
  bit direct = 0;
  longint port_cycles[$];
  lre_pkg::range_t port_ranges[$];
  longint event_cycles[$];
  logic [124:0] event_words[$];

  // Core-cycle work: monitors first, then the drivers for the coming edge
  always @(negedge core_clk) begin
    cycle++;
    model.clock(cycle, longint'(now), longint'(now), 0);
    event_monitor();
    range_driver();
    sent_driver();
    pulse_monitor();
    drain_messages();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run '%s' still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  function automatic void event_monitor();
    string text;

    // Keep the events taken, with no model
    if (direct) begin
      evt_ready = rng.chance(evt_ready_percent);
      if (evt_valid === 1'b1 && evt_ready) begin
        event_cycles.push_back(cycle);
        event_words.push_back(evt_data);
      end
      return;
    end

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
      if (evt_sample[1:0] == lre_pkg::EVENT_TIMER)
        timer_event_cycle = cycle;
    end
    evt_ready = !evt_blocked && rng.chance(evt_ready_percent);
    evt_fire = (evt_valid === 1'b1) && evt_ready;
    evt_sample = {3'd0, evt_data};
    if (evt_fire) begin
      event_cycles.push_back(cycle);
      event_words.push_back(evt_data);
    end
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
    if ((judging || direct) && range_credit === 1'b1)
      credits++;
    range_valid = 0;
    if (reset_hold)
      return;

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
      if (range_data.first) begin
        port_cycles.push_back(cycle);
        port_ranges.push_back(range_data);
      end
    end
  endfunction

  function automatic void sent_driver();
    if (sent_fire) begin
      if (!direct)
        model.sent_command(0, command_current, cycle);
      command_busy = 0;
      commands_taken++;
      last_handshake_cycle = cycle;
      if (command_waited > wait_most)
        wait_most = command_waited;
      if (port_bound_on && command_waited > PORT_BOUND)
        fail($sformatf("command %024h taken %0d cycles after it was offered, bound %0d", command_current,
                       command_waited, PORT_BOUND));
      gap_left = command_gap;
    end

    // Offer nothing while the engine takes a reset
    if (reset_hold) begin
      command_busy = 0;
      sent_valid = 0;
      sent_fire = 0;
      return;
    end

    if (!command_busy && gap_left > 0)
      gap_left--;
    else if (!command_busy && command_queue.size() > 0) begin
      command_current = command_queue.pop_front();
      command_busy = 1;
      command_waited = 0;
    end
    sent_valid = command_busy;
    sent_data = command_current;
    sent_fire = sent_valid && (sent_ready === 1'b1);
    if (sent_valid && !sent_fire) begin
      command_waited++;
      stall_cycles++;
    end
  endfunction

  // Count the outputs that a quiet engine must hold low
  function automatic void pulse_monitor();
    if (!watch_pulses)
      return;
    if (evt_valid !== 1'b0 || range_credit !== 1'b0 || range_dropped !== 1'b0 || sent_held !== 1'b0 ||
        sent_dropped !== 1'b0) begin
      pulses_seen++;
      if (pulses_seen <= 4)
        fail($sformatf("output after reset: evt_valid %b range_credit %b range_dropped %b sent_held %b sent_dropped %b",
                       evt_valid, range_credit, range_dropped, sent_held, sent_dropped));
    end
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

  function automatic void retire(int connection, int space, int number);
    command_queue.push_back(command_word(KIND_RETIRE, connection, space, 32'(number), 0, 0));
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

  // Sent-port and timer figures of a phase
  function automatic void clear_port_figures();
    wait_most = 0;
    stall_cycles = 0;
    commands_taken = 0;
  endfunction

  // Move now while traffic may flow; the model expects the timer walks at once
  task automatic move_now(longint ticks, output longint moved_cycle);
    void'(model.step_time(longint'(now) + ticks));
    drain_messages();
    @(negedge core_clk);
    now = 32'(longint'(now) + ticks);
    moved_cycle = cycle;
  endtask

  // Wait for a TIMER event after a cycle; -1 when none came within the limit
  task automatic wait_timer_event(longint since, int limit, output longint latency);
    longint start = cycle;
    while (timer_event_cycle < since && cycle - start < limit)
      @(posedge core_clk);
    latency = (timer_event_cycle >= since) ? timer_event_cycle - since : -1;
  endtask

  // Give connection 1 a loss time 2 ticks ahead in space 2: the two packets below an
  // acknowledged high stay in flight with an RTT sample of 20 ticks
  task automatic arm_timer(int high);
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    for (int p = high - 2; p <= high; p++)
      send(1, 2, p, 1000);
    wait_commands();
    step_now(20);
    highs = '{high};
    lows = '{high};
    put_frame(1, 2, highs, lows);
    wait_quiet();
  endtask

  // Commands that change nothing a probe reads: SEND and RETIRE pairs on free slots, then
  // RETIREs of a free slot
  int next_number[64][3];

  function automatic void queue_probe_stream(int connection, int length);
    int queued = 0;
    while (queued < length)
      for (int s = 0; s < 3; s++) begin
        int p = next_number[connection][s];
        if (p < 32) begin
          next_number[connection][s] = p + 1;
          if (((p + 8 * s) % 32) % 8 < 2)
            continue;
          send(connection, s, p, 1000);
          retire(connection, s, p);
          queued += 2;
        end
        else begin
          retire(connection, s, 31);
          queued++;
        end
      end
  endfunction

  // A stream of commands on a connection whose three spaces wait for a loss time that is far
  // ahead, against the same stream on a connection with none. The commands change nothing
  // that a timer probe reads, and no frame or walk of their connection is in progress, so none
  // may wait at the port.
  task automatic test_probe_wait();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    int connections[3] = '{2, 1, 1};
    int gaps[3] = '{1, 1, 0};
    start_reset();
    foreach (next_number[c, s])
      next_number[c][s] = 3;

    phase("connection 1 gets a loss time in each space, 112,500 ticks ahead");
    open_connection(1);
    open_connection(2);
    for (int s = 0; s < 3; s++)
      for (int p = 0; p <= 2; p++)
        send(1, s, p, 1000);
    wait_commands();
    step_now(100000);
    highs = '{2};
    lows = '{2};
    for (int s = 0; s < 3; s++)
      put_frame(1, s, highs, lows);
    wait_quiet();

    foreach (connections[i]) begin
      phase($sformatf("600 commands on connection %0d, %0d idle cycles between them", connections[i], gaps[i]));
      clear_port_figures();
      command_gap = gaps[i];
      queue_probe_stream(connections[i], 600);
      wait_commands();
      $display("run %s: connection %0d, gap %0d: %0d commands, %0d cycles with sent_valid and no sent_ready, longest wait %0d cycles",
               test_name, connections[i], gaps[i], commands_taken, stall_cycles, wait_most);
      if (stall_cycles != 0)
        fail($sformatf("connection %0d, gap %0d: commands waited %0d cycles at the port (longest %0d) with no frame or walk of their connection",
                       connections[i], gaps[i], stall_cycles, wait_most));
      wait_quiet();
    end
    command_gap = 0;
  endtask

  // Unbroken streams of SEND, RETIRE and OPEN commands on other connections while connection 1's
  // loss time passes; its TIMER event must come within the bound as it does with no stream
  localparam int TIMER_BOUND = 1000;

  task automatic timer_latency(string name, longint latency, longint stream_end);
    if (latency < 0)
      fail($sformatf("%s: no TIMER event within %0d cycles", name, 4 * TIMER_BOUND));
    else begin
      if (stream_end < 0)
        $display("run %s: %s: TIMER event %0d cycles after now passed the loss time", test_name, name, latency);
      else
        $display("run %s: %s: TIMER event %0d cycles after now passed the loss time, the stream ended %0d cycles after it",
                 test_name, name, latency, stream_end);
      if (latency > TIMER_BOUND)
        fail($sformatf("%s: TIMER event %0d cycles after the loss time, bound %0d", name, latency, TIMER_BOUND));
    end
  endtask

  task automatic test_command_stream();
    longint moved;
    longint latency;
    start_reset();

    phase("every connection open, connection 1 with a loss time");
    for (int c = 1; c < 64; c++)
      open_connection(c);
    wait_commands();
    arm_timer(22);

    phase("loss time passes with the sent port idle");
    move_now(5, moved);
    wait_timer_event(moved, 4 * TIMER_BOUND, latency);
    timer_latency("no stream", latency, -1);
    wait_quiet();

    phase("loss time passes during 1,984 SEND commands on connections 2 to 63, one per cycle");
    arm_timer(25);
    clear_port_figures();
    for (int p = 0; p < 32; p++)
      for (int c = 2; c < 64; c++)
        send(c, 2, p, 100);
    wait_cycles(50);
    move_now(5, moved);
    wait_commands();
    wait_timer_event(moved, 4 * TIMER_BOUND, latency);
    $display("run %s: SEND stream: %0d commands, %0d cycles with sent_valid and no sent_ready",
             test_name, commands_taken, stall_cycles);
    timer_latency("SEND stream", latency, last_handshake_cycle - moved);
    wait_quiet();

    phase("loss time passes during 1,984 RETIRE commands, one per cycle");
    arm_timer(28);
    clear_port_figures();
    for (int p = 0; p < 32; p++)
      for (int c = 2; c < 64; c++)
        retire(c, 2, p);
    wait_cycles(50);
    move_now(5, moved);
    wait_commands();
    wait_timer_event(moved, 4 * TIMER_BOUND, latency);
    $display("run %s: RETIRE stream: %0d commands, %0d cycles with sent_valid and no sent_ready",
             test_name, commands_taken, stall_cycles);
    timer_latency("RETIRE stream", latency, last_handshake_cycle - moved);
    wait_quiet();

    phase("loss time passes during 1,984 OPEN commands");
    arm_timer(31);
    clear_port_figures();
    for (int k = 0; k < 1984; k++)
      open_connection(2 + k % 62);
    wait_cycles(50);
    move_now(5, moved);
    wait_commands();
    wait_timer_event(moved, 4 * TIMER_BOUND, latency);
    $display("run %s: OPEN stream: %0d commands, %0d cycles with sent_valid and no sent_ready",
             test_name, commands_taken, stall_cycles);
    timer_latency("OPEN stream", latency, last_handshake_cycle - moved);
    wait_quiet();
  endtask

  // One cycle of reset at the engine's port, in each cycle of a frame's walk and commit, with
  // commands in the sent port. The drivers go down with it, as the hub does. Nothing may come
  // out afterwards, and an OPEN offered in the first cycle after the reset opens afresh.
  task automatic short_reset();
    @(posedge core_clk);
    #(0.29);
    core_rst_n = 0;
    reset_hold = 1;
    evt_blocked = 1;

    // The port register takes the low at this edge, every flip-flop its reset at the next
    @(posedge core_clk);
    #(0.29);
    core_rst_n = 1;
    @(posedge core_clk);
    #(0.29);
    model.reset_core();
    frame_queue.delete();
    descriptor_queue.delete();
    command_queue.delete();
    credits = 8;
    if (sent_ready !== 1'b0 || evt_valid !== 1'b0)
      fail($sformatf("first cycle after reset: sent_ready %b evt_valid %b", sent_ready, evt_valid));
    reset_hold = 0;
    evt_blocked = 0;
    watch_pulses = 1;
    pulses_seen = 0;
    open_connection(5);
  endtask

  task automatic test_short_reset();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    start_reset();
    for (int offset = 0; offset < 20; offset++) begin
      phase($sformatf("reset %0d cycles after the first descriptor", offset));
      open_connection(5);
      for (int p = 0; p < 12; p++)
        send(5, 2, p, 1000);
      wait_commands();
      step_now(20);
      highs = '{11, 7};
      lows = '{9, 4};
      put_frame(5, 2, highs, lows);
      for (int p = 12; p < 16; p++)
        send(5, 2, p, 1000);
      while (range_valid !== 1'b1)
        @(posedge core_clk);
      wait_cycles(offset);
      short_reset();
      wait_cycles(60);
      watch_pulses = 0;
      if (pulses_seen != 0)
        fail($sformatf("reset %0d cycles after the first descriptor: %0d cycles of output from an empty engine",
                       offset, pulses_seen));
      wait_commands();
      wait_quiet();
    end

    phase("a frame after the last reset");
    for (int p = 0; p < 4; p++)
      send(5, 2, p, 1000);
    wait_commands();
    step_now(20);
    highs = '{3};
    lows = '{2};
    put_frame(5, 2, highs, lows);
    wait_quiet();
  endtask

  // Frame timing, from the ports

  int next_packet[64];

  function automatic void ack_one(int connection, int number);
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    highs = '{62'(number)};
    lows = '{62'(number)};
    put_frame(connection, 2, highs, lows);
  endfunction

  function automatic void ack_span(int connection, int high, int low);
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    highs = '{62'(high)};
    lows = '{62'(low)};
    put_frame(connection, 2, highs, lows);
  endfunction

  // Give each connection a stored largest of 109 in space 2, in order, so that the
  // walk floor's copies are written in that order
  task automatic prime(int first, int last);
    for (int c = first; c <= last; c++) begin
      open_connection(c);
      for (int p = 100; p <= 109; p++)
        send(c, 2, p, 1000);
      next_packet[c] = 110;
    end
    wait_commands();
    step_now(20);
    for (int c = first; c <= last; c++)
      ack_span(c, 109, 100);
    wait_quiet();
  endtask

  // Send the next packets of a connection and return the first number
  function automatic int send_next(int connection, int count);
    int first = next_packet[connection];
    for (int k = 0; k < count; k++)
      send(connection, 2, first + k, 1000);
    next_packet[connection] = first + count;
    return first;
  endfunction

  // Cycle in which a frame's first descriptor is in the range port register, the
  // descriptor having been driven in the cycle before
  function automatic longint port_cycle(int connection, logic [31:0] high);
    for (int k = port_ranges.size() - 1; k >= 0; k--)
      if (port_ranges[k].connection == 6'(connection) && port_ranges[k].high == high)
        return port_cycles[k] + 1;
    return -1;
  endfunction

  // Commit cycle of a frame, the cycle before its event is first offered
  function automatic longint commit_cycle(int kind, int connection, logic [31:0] largest);
    for (int k = event_cycles.size() - 1; k >= 0; k--)
      if (event_words[k][1:0] == 2'(kind) && event_words[k][9:4] == 6'(connection) &&
          event_words[k][41:10] == largest)
        return event_cycles[k] - 1;
    return -1;
  endfunction

  // Cycles that a frame entering an idle engine holds walk control. Its commit comes
  // 6 cycles after its last step, so a frame of one step commits in cycle 7.
  function automatic int frame_cycles(string name, int connection, logic [31:0] high, int packets);
    longint port = port_cycle(connection, high);
    longint commit = commit_cycle(lre_pkg::EVENT_ACK, connection, high);
    int held;
    if (port < 0 || commit < 0) begin
      fail($sformatf("%s: no port cycle or event for conn %0d largest %0d", name, connection, high));
      return -1;
    end
    held = int'(commit - port) - 6;
    $display("run %s: %s: range of %0d packets in the port in cycle 0, commit in cycle %0d, walk control held %0d cycles (ceil(N / 8) = %0d)",
             test_name, name, packets, commit - port, held, (packets + 7) / 8);
    return held;
  endfunction

  // Committed state of a first frame seen by a second frame of its connection, in cycles
  // from the first frame's cycle in the port. The second frame's memory read is done at
  // the end of the cycle after its first step, 5 cycles before the commit of a one-step
  // frame; a read before the first frame's commit takes it in the frame registers.
  int bound_cases = 0;
  int bound_misses = 0;

  task automatic check_context(string name, int connection, int first_high, int second_high,
                               int second_steps);
    longint port = port_cycle(connection, first_high);
    longint first_commit = commit_cycle(lre_pkg::EVENT_ACK, connection, first_high);
    longint second_commit = commit_cycle(lre_pkg::EVENT_ACK, connection, second_high);
    longint second_read;
    longint seen;
    if (port < 0 || first_commit < 0 || second_commit < 0) begin
      fail($sformatf("%s: no port cycle or event for conn %0d", name, connection));
      return;
    end
    first_commit -= port;
    second_read = second_commit - port - 5 - (second_steps - 1);
    seen = (first_commit > second_read) ? first_commit : second_read;
    bound_cases++;
    $display("run %s: %s: first frame commits in cycle %0d, second frame's read done in cycle %0d, state seen %0d cycles after the first entered (bound 8)",
             test_name, name, first_commit, second_read, seen + 1);
    if (seen + 1 > 8) begin
      bound_misses++;
      fail($sformatf("%s: second frame sees the first frame's state %0d cycles after it entered the range port, bound 8",
                     name, seen + 1));
    end
  endtask

  // Two one-packet frames of connection 1 back to back, after a lead of some cycles in
  // which other work is offered
  task automatic context_pair(output int first, output int second);
    first = send_next(1, 2);
    second = first + 1;
    wait_commands();
    step_now(20);
  endtask

  task automatic test_context_bound();
    int first;
    int second;
    int other;
    start_reset();

    phase("connections 1 to 7 open, each with a stored largest in space 2");
    prime(1, 7);

    phase("two one-packet frames of connection 1 with nothing else in the engine");
    context_pair(first, second);
    ack_one(1, first);
    ack_one(1, second);
    wait_quiet();
    check_context("alone", 1, first, second, 1);

    // A SEND takes the banks of a first step in the cycle it is applied
    for (int lead = 0; lead <= 3; lead++) begin
      phase($sformatf("a SEND of connection 4 offered %0d cycles ahead of the first frame", lead));
      context_pair(first, second);
      other = send_next(4, 1);
      wait_cycles(lead);
      ack_one(1, first);
      ack_one(1, second);
      wait_quiet();
      check_context($sformatf("SEND %0d cycles ahead", lead), 1, first, second, 1);
      ack_one(4, other);
      wait_quiet();
    end

    // An OPEN takes the context port in the cycle it is applied
    for (int lead = 0; lead <= 3; lead++) begin
      phase($sformatf("an OPEN of connection 30 offered %0d cycles ahead of the first frame", lead));
      context_pair(first, second);
      open_connection(30);
      wait_cycles(lead);
      ack_one(1, first);
      ack_one(1, second);
      wait_quiet();
      check_context($sformatf("OPEN %0d cycles ahead", lead), 1, first, second, 1);
    end

    // Commits of frames ahead take the memory ports
    phase("one-packet frames of connections 2 and 3 just ahead of the pair");
    context_pair(first, second);
    other = send_next(2, 1);
    void'(send_next(3, 1));
    wait_commands();
    ack_one(2, other);
    ack_one(3, other);
    ack_one(1, first);
    ack_one(1, second);
    wait_quiet();
    check_context("two frames ahead", 1, first, second, 1);

    // Four frames whose events wait hold every event slot
    phase("four events held at the port when the pair arrives, released 4 cycles later");
    context_pair(first, second);
    for (int c = 4; c <= 7; c++)
      void'(send_next(c, 1));
    wait_commands();
    evt_blocked = 1;
    for (int c = 4; c <= 7; c++)
      ack_one(c, next_packet[c] - 1);
    wait_cycles(16);
    ack_one(1, first);
    ack_one(1, second);
    wait_cycles(5);
    evt_blocked = 0;
    wait_quiet();
    check_context("event slots held", 1, first, second, 1);

    $display("run %s: %0d of %0d cases within the bound of 8 cycles", test_name, bound_cases - bound_misses,
             bound_cases);
  endtask

  // A SEND of another connection that is applied in the first frame's first-step cycle holds
  // that step for its bank, and the frame commits in cycle 8. A command right behind the SEND,
  // of another connection, must not hold the step again: with each follower and each lead, the
  // first frame commits by cycle 8 (Interface specification, sections "Throughput" and "Where
  // requests meet"; design specification, "Context visibility").
  task automatic test_behind_send();
    string followers[4] = '{"nothing", "a SEND of connection 5", "a RETIRE of the SEND's packet",
                            "an OPEN of connection 30"};
    int first;
    int second;
    int other;
    int behind;
    longint port;
    longint commit;
    longint read;
    longint latest;
    start_reset();

    phase("connections 1 to 7 open, each with a stored largest in space 2");
    prime(1, 7);

    foreach (followers[f]) begin
      latest = 0;
      for (int lead = 0; lead <= 6; lead++) begin
        phase($sformatf("a SEND of connection 4 and behind it %s, offered %0d cycles ahead of the first frame",
                        followers[f], lead));
        context_pair(first, second);
        other = send_next(4, 1);
        behind = -1;
        case (f)
          1: behind = send_next(5, 1);
          2: retire(4, 2, other);
          3: open_connection(30);
          default: ;
        endcase
        wait_cycles(lead);
        ack_one(1, first);
        ack_one(1, second);
        wait_quiet();
        port = port_cycle(1, first);
        commit = commit_cycle(lre_pkg::EVENT_ACK, 1, first);
        read = commit_cycle(lre_pkg::EVENT_ACK, 1, second);
        if (port < 0 || commit < 0 || read < 0) begin
          fail($sformatf("%s, lead %0d: no port cycle or event for conn 1", followers[f], lead));
        end else begin
          commit -= port;
          read -= port + 5;
          if (commit > latest)
            latest = commit;
          $display("run %s: SEND then %s, lead %0d: first frame commits in cycle %0d, second frame sees it %0d cycles after the first entered",
                   test_name, followers[f], lead, commit, ((commit > read) ? commit : read) + 1);
          if (commit > 8)
            fail($sformatf("SEND then %s, lead %0d: first frame commits in cycle %0d, 8 at the latest",
                           followers[f], lead, commit));
        end
        if (f != 2)
          ack_one(4, other);
        if (behind >= 0)
          ack_one(5, behind);
        wait_quiet();
      end
      $display("run %s: SEND then %s: latest first-frame commit over leads 0 to 6 in cycle %0d", test_name,
               followers[f], latest);
    end

    // A SEND that loses the read port to one first step takes it from the next, and then lets
    // that step go ahead of it in the apply stage when the step needs its bank
    for (int lead = 0; lead <= 6; lead++) begin
      phase($sformatf("a SEND of connection 4 offered %0d cycles ahead of one-packet frames of connections 2 and 3 back to back",
                      lead));
      first = send_next(2, 1);
      second = send_next(3, 1);
      wait_commands();
      step_now(20);
      other = send_next(4, 1);
      wait_cycles(lead);
      ack_one(2, first);
      ack_one(3, second);
      wait_quiet();
      for (int c = 2; c <= 3; c++) begin
        int high = (c == 2) ? first : second;
        port = port_cycle(c, high);
        commit = commit_cycle(lre_pkg::EVENT_ACK, c, high);
        if (port < 0 || commit < 0) begin
          fail($sformatf("frames behind a SEND, lead %0d: no port cycle or event for conn %0d", lead, c));
        end else begin
          $display("run %s: frames behind a SEND, lead %0d: frame of conn %0d commits in cycle %0d of its own", test_name,
                   lead, c, commit - port);
          if (commit - port > 8)
            fail($sformatf("frames behind a SEND, lead %0d: frame of conn %0d commits in cycle %0d, 8 at the latest",
                           lead, c, commit - port));
        end
      end
      ack_one(4, other);
      wait_quiet();
    end
  endtask

  // Walk cycles of one-packet and eight-packet ranges outside the copy's reach
  task automatic test_walk_cost();
    int first;
    int second;
    int held;
    int over;
    start_reset();

    phase("nine connection and space pairs store a largest in turn");
    prime(0, 8);

    for (int round = 0; round < 2; round++) begin
      phase($sformatf("round %0d: a one-packet range of each of the nine pairs, 20 cycles apart", round));
      for (int c = 0; c <= 8; c++)
        void'(send_next(c, 1));
      wait_commands();
      step_now(20);
      for (int c = 0; c <= 8; c++) begin
        ack_one(c, next_packet[c] - 1);
        wait_cycles(20);
      end
      wait_quiet();
      over = 0;
      for (int c = 0; c <= 8; c++) begin
        held = frame_cycles($sformatf("round %0d, pair %0d", round, c), c, next_packet[c] - 1, 1);
        if (held > 1)
          over++;
      end
      if (over > 0)
        fail($sformatf("round %0d: %0d of 9 one-packet ranges held walk control more than ceil(1 / 8) = 1 cycle",
                       round, over));
    end

    phase("two one-packet frames of pair 0 back to back, its copy displaced");
    first = send_next(0, 2);
    second = first + 1;
    wait_commands();
    step_now(20);
    ack_one(0, first);
    ack_one(0, second);
    wait_quiet();
    check_context("pair without a copy", 0, first, second, 4);

    phase("connection 10 in recovery: two one-packet frames back to back");
    open_connection(10);
    for (int p = 100; p <= 109; p++)
      send(10, 2, p, 1000);
    wait_commands();
    step_now(20);
    ack_span(10, 109, 105);
    wait_quiet();
    for (int p = 110; p <= 111; p++)
      send(10, 2, p, 1000);
    wait_commands();
    step_now(20);
    ack_one(10, 110);
    ack_one(10, 111);
    wait_quiet();
    held = frame_cycles("one-packet range in recovery", 10, 110, 1);
    if (held > 1)
      fail($sformatf("one-packet range in recovery held walk control %0d cycles, ceil(1 / 8) = 1", held));
    check_context("recovery", 10, 110, 111, 2);

    phase("a range of eight new packets on connection 11, its copy present");
    prime(11, 11);
    void'(send_next(11, 8));
    wait_commands();
    step_now(20);
    ack_span(11, 117, 110);
    wait_quiet();
    held = frame_cycles("eight new packets", 11, 117, 8);
    if (held > 1)
      fail($sformatf("range of 8 packets held walk control %0d cycles, ceil(8 / 8) = 1", held));
  endtask

  // Copies of the walk floor are replaced in the order in which their pairs were first
  // stored: a pair that stores again keeps its place in that order, and a timer walk
  // writes no copy
  task automatic test_floor_order();
    int held;
    longint moved;
    longint latency;
    start_reset();

    // Retire 110 and 111 so that the timer walk finds no loss and opens no recovery period,
    // which would add a step to pair 0's next range
    phase("pairs 0 to 7 store a largest in turn, then pair 0 stores 112 with a loss time 25 ticks ahead");
    prime(0, 7);
    void'(send_next(0, 3));
    wait_commands();
    step_now(200);
    ack_one(0, 112);
    wait_quiet();
    retire(0, 2, 110);
    retire(0, 2, 111);
    wait_commands();

    phase("pair 8 stores its first largest and takes the place of pair 0");
    prime(8, 8);

    phase("one-packet ranges of pairs 1 and 0, far apart, after pair 0's timer walk");
    void'(send_next(1, 1));
    void'(send_next(0, 1));
    wait_commands();
    moved = cycle;
    step_now(20);
    wait_timer_event(moved, 2000, latency);
    if (latency < 0)
      fail("no TIMER event of pair 0");
    ack_one(1, 110);
    wait_cycles(30);
    ack_one(0, 113);
    wait_quiet();
    held = frame_cycles("pair 1, first stored after pair 0", 1, 110, 1);
    if (held != 1)
      fail($sformatf("pair 1 held walk control %0d cycles, 1 expected with its copy present", held));
    held = frame_cycles("pair 0, stored again after pairs 1 to 7", 0, 113, 1);
    if (held != 32 / lre_pkg::WALK_WIDTH)
      fail($sformatf("pair 0 held walk control %0d cycles, %0d expected with its copy replaced", held,
                     32 / lre_pkg::WALK_WIDTH));
  endtask

  // Packet numbers wrap at 2^32: timer walks below a stored largest of 1 (connection 1)
  // and of 0 (connection 2) reach 2^32 - 1 and 2^32 - 2
  task automatic test_wrap();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    start_reset();

    phase("packets 2^32 - 3 to 2^32 + 1 in flight, 2^32 + 1 and 2^32 acknowledged alone");
    open_connection(1);
    open_connection(2);
    for (int c = 1; c <= 2; c++)
      for (int p = -3; p <= 2 - c; p++)
        send(c, 2, p, 1000);
    wait_commands();
    step_now(20);
    for (int c = 1; c <= 2; c++) begin
      highs = '{62'h1_0000_0000 + 62'(2 - c)};
      lows = highs;
      put_frame(c, 2, highs, lows);
    end
    wait_quiet();

    phase("the loss times pass: the timer walks declare the two packets below each largest lost");
    step_now(400);
    wait_quiet();
  endtask

  // A peer that acknowledges a packet never sent: packets further down than the walk's
  // first step of each descriptor are passed over from then on
  function automatic void direct_range(int high, int length, int gap, bit first, bit last, int connection = 1);
    lre_pkg::range_t descriptor = '0;
    descriptor.connection = 6'(connection);
    descriptor.space = 2'd2;
    descriptor.high = 32'(high);
    descriptor.range_length_m1 = 5'(length - 1);
    descriptor.gap_length = 5'(gap);
    descriptor.first = first;
    descriptor.last = last;
    descriptor.good = last;
    descriptor_queue.push_back(descriptor);
  endfunction

  task automatic direct_time(int ticks);
    @(negedge core_clk);
    now = now + 32'(ticks);
    wait_cycles(20);
  endtask

  // Compare the events taken in direct mode with those expected, in order
  task automatic check_events(logic [1:0] kinds[$], logic [31:0] largest[$], logic [31:0] acked[$],
                              logic [31:0] lost[$], string missing);
    $display("run %s: %0d events against %0d expected", test_name, event_words.size(), largest.size());
    if (event_words.size() != largest.size())
      fail($sformatf("%0d events, %0d expected%s", event_words.size(), largest.size(), missing));
    foreach (event_words[k]) begin
      logic [124:0] word = event_words[k];
      $display("run %s: event kind %0d largest %0d acked %08h lost %08h", test_name, word[1:0], word[41:10],
               word[73:42], word[105:74]);
      if (k < largest.size() &&
          (word[1:0] != kinds[k] || word[41:10] != largest[k] || word[73:42] != acked[k] || word[105:74] != lost[k]))
        fail($sformatf("event %0d: kind %0d largest %0d acked %08h lost %08h, expected kind %0d largest %0d acked %08h lost %08h",
                       k, word[1:0], word[41:10], word[73:42], word[105:74], kinds[k], largest[k], acked[k], lost[k]));
    end
  endtask

  task automatic test_unsent();
    logic [1:0] expected_kinds[$];
    logic [31:0] expected_acked[$];
    logic [31:0] expected_lost[$];
    logic [31:0] expected_largest[$];
    start_reset();
    direct = 1;

    phase("packets 0 to 10 sent, 0 to 9 acknowledged");
    open_connection(1);
    for (int p = 0; p <= 10; p++)
      send(1, 2, p, 1000);
    wait_commands();
    direct_time(50);
    direct_range(9, 10, 0, 1, 1);
    wait_cycles(30);

    phase("the peer acknowledges 40, never sent, and 10 is lost by the packet threshold");
    direct_range(40, 1, 31, 1, 1);
    wait_cycles(30);

    phase("packets 11 to 25 sent; 15, 13 and 11 acknowledged, then 16 to 25");
    for (int p = 11; p <= 25; p++)
      send(1, 2, p, 1000);
    wait_commands();
    direct_time(100);
    direct_range(15, 1, 1, 1, 0);
    direct_range(13, 1, 1, 0, 0);
    direct_range(11, 1, 11, 0, 1);
    wait_cycles(30);
    direct_range(25, 10, 16, 1, 1);
    wait_cycles(30);

    phase("the peer acknowledges 41 and 16 to 25 again, then the timer scans");
    direct_range(41, 1, 15, 1, 0);
    direct_range(25, 10, 6, 0, 1);
    wait_cycles(30);
    direct_time(100000);
    wait_cycles(1200);

    // Events as the specification gives them: 14 keeps no loss time, because frame 15
    // is not above 40, and 16 and 17 lie past the first step of their descriptor
    for (int k = 0; k < 5; k++)
      expected_kinds.push_back(lre_pkg::EVENT_ACK);
    expected_largest = '{9, 40, 15, 25, 41};
    expected_acked = '{32'h0000_03FF, 32'h0000_0000, 32'h0000_0015, 32'h0000_00FF, 32'h0000_0000};
    expected_lost = '{32'h0000_0000, 32'h4000_0000, 32'h0000_0008, 32'h0000_0000, 32'h0000_0000};
    check_events(expected_kinds, expected_largest, expected_acked, expected_lost, " (no TIMER event)");
  endtask

  // A timer walk stores no largest, so it must leave the walk floor's copies alone. Pair T
  // (connection 1) is walked by its timer after its copy was replaced, while pair A
  // (connection 2) holds the oldest copy, 40, having sent only 0 to 25.
  task automatic test_timer_floor();
    logic [1:0] expected_kinds[$];
    logic [31:0] expected_acked[$];
    logic [31:0] expected_lost[$];
    logic [31:0] expected_largest[$];
    start_reset();
    direct = 1;

    phase("pair T sends 20 to 22 and stores 22, with 20 and 21 left to a loss time 2 ticks ahead");
    for (int c = 1; c <= 9; c++)
      open_connection(c);
    for (int p = 20; p <= 22; p++)
      send(1, 2, p, 1000);
    wait_commands();
    direct_time(20);
    direct_range(22, 1, 2, 1, 1, 1);
    wait_cycles(30);

    phase("pair A stores 9, then 40 with only 0 to 10 sent, and sends 11 to 25");
    for (int p = 0; p <= 10; p++)
      send(2, 2, p, 1000);
    wait_commands();
    direct_range(9, 10, 0, 1, 1, 2);
    wait_cycles(30);
    direct_range(40, 1, 31, 1, 1, 2);
    wait_cycles(30);
    for (int p = 11; p <= 25; p++)
      send(2, 2, p, 1000);
    wait_commands();

    phase("pairs of connections 3 to 9 store 100 in turn, the last one replacing T's copy");
    for (int c = 3; c <= 9; c++)
      send(c, 2, 100, 1000);
    wait_commands();
    for (int c = 3; c <= 9; c++) begin
      direct_range(100, 1, 0, 1, 1, c);
      wait_cycles(20);
    end

    phase("T's loss time passes and its timer walk declares 20 and 21 lost");
    direct_time(100);
    wait_cycles(1200);

    phase("A's peer acknowledges 16 to 25, with A's copy of 40 still present");
    direct_range(25, 10, 16, 1, 1, 2);
    wait_cycles(30);

    // The last frame walks only its first step, 25 to 18, as it does with no timer walk
    for (int k = 0; k < 12; k++)
      expected_kinds.push_back((k == 10) ? lre_pkg::EVENT_TIMER : lre_pkg::EVENT_ACK);
    expected_largest = '{22, 9, 40, 100, 100, 100, 100, 100, 100, 100, 22, 25};
    expected_acked = '{32'h0000_0001, 32'h0000_03FF, 32'h0000_0000, 32'h0000_0001, 32'h0000_0001, 32'h0000_0001,
                       32'h0000_0001, 32'h0000_0001, 32'h0000_0001, 32'h0000_0001, 32'h0000_0000, 32'h0000_00FF};
    expected_lost = '{32'h0000_0000, 32'h0000_0000, 32'h4000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
                      32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0006, 32'h0000_0000};
    check_events(expected_kinds, expected_largest, expected_acked, expected_lost, "");
  endtask

  // Lost mask, and window unless negative, of a connection's last ACK event with a largest
  function automatic void expect_ack(string name, int connection, logic [31:0] largest, logic [31:0] lost,
                                     int window = -1);
    for (int k = event_words.size() - 1; k >= 0; k--) begin
      logic [124:0] word = event_words[k];
      if (word[1:0] == lre_pkg::EVENT_ACK && word[9:4] == 6'(connection) && word[41:10] == largest) begin
        $display("run %s: %s: conn %0d largest %0d acked %08h lost %08h window %0d", test_name, name, connection,
                 largest, word[73:42], word[105:74], word[124:106]);
        if (word[105:74] != lost || (window >= 0 && word[124:106] != 19'(window)))
          fail($sformatf("%s: conn %0d largest %0d lost %08h window %0d, expected lost %08h%s", name, connection,
                         largest, word[105:74], word[124:106], lost,
                         window >= 0 ? $sformatf(" window %0d", window) : ""));
        return;
      end
    end
    fail($sformatf("%s: no ACK event of conn %0d largest %0d", name, connection, largest));
  endfunction

  // An RTT sample needs the largest acknowledged newly acknowledged and any newly acknowledged
  // packet ack-eliciting. Each case is followed by a probe frame that finds L - 1 and L - 2 30
  // ticks old, lost only if the sample of 20 ticks brought the loss delay down to 22.
  task automatic test_rtt_sample();
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    init_rtt = 200;
    granularity = 0;
    model.config_registers.init_rtt = init_rtt;
    model.config_registers.granularity = granularity;
    start_reset();

    phase("L not ack-eliciting: 100 and 101 on conns 1 to 3, 9 below L on conn 4, another descriptor on conn 5, none ack-eliciting on conn 6");
    for (int c = 1; c <= 6; c++)
      open_connection(c);
    for (int c = 1; c <= 3; c++) begin
      send(c, 2, 100, 1000, 1);
      send(c, 2, 101, 300, 0);
    end
    send(4, 2, 100, 1000, 1);
    for (int p = 101; p <= 109; p++)
      send(4, 2, p, 100, 0);
    send(5, 2, 100, 1000, 1);
    send(5, 2, 109, 100, 0);
    send(6, 2, 100, 1000, 0);
    send(6, 2, 101, 300, 0);
    wait_commands();
    step_now(20);
    highs = '{101};
    lows = '{100};
    for (int c = 1; c <= 3; c++)
      put_frame(c, 2, highs, lows);
    put_frame(6, 2, highs, lows);
    highs = '{109};
    lows = '{100};
    put_frame(4, 2, highs, lows);
    highs = '{109, 100};
    lows = '{109, 100};
    put_frame(5, 2, highs, lows);
    wait_quiet();
    $display("run %s: model smoothed_rtt of conn 1 to 6: %0d %0d %0d %0d %0d %0d", test_name,
             model.connections[0][1].smoothed_rtt.lo, model.connections[0][2].smoothed_rtt.lo,
             model.connections[0][3].smoothed_rtt.lo, model.connections[0][4].smoothed_rtt.lo,
             model.connections[0][5].smoothed_rtt.lo, model.connections[0][6].smoothed_rtt.lo);

    phase("probes: L - 1 and L - 2 21 ticks old on conn 2, 22 on conn 3, 30 on the others");
    for (int c = 1; c <= 6; c++) begin
      int base = (c == 4 || c == 5) ? 110 : 102;
      send(c, 2, base, 1000, 1);
      send(c, 2, base + 1, 1000, 1);
      send(c, 2, base + 2, 200, 0);
    end
    wait_commands();
    step_now(21);
    ack_one(2, 104);
    wait_quiet();
    step_now(1);
    wait_quiet();
    ack_one(3, 104);
    wait_quiet();
    step_now(8);
    ack_one(1, 104);
    ack_one(4, 112);
    ack_one(5, 112);
    ack_one(6, 104);
    wait_quiet();
    expect_ack("L - 1 and L - 2 21 ticks old", 2, 104, 32'h0);
    expect_ack("L - 1 and L - 2 22 ticks old", 3, 104, 32'h6);
    expect_ack("L - 1 and L - 2 30 ticks old", 1, 104, 32'h6, 421);
    expect_ack("ack-eliciting packet 9 below L", 4, 112, 32'h6);
    expect_ack("ack-eliciting packet in another descriptor", 5, 112, 32'h6);
    expect_ack("no ack-eliciting packet", 6, 104, 32'h0);

    phase("the remaining loss times pass");
    step_now(300);
    wait_quiet();

    // The sample of 300 ticks leaves a loss delay of 337. Had the second frame taken a sample
    // of 20 ticks from 100, the loss delay would be 298.
    phase("conn 7: an ack-eliciting packet acknowledged again is not newly acknowledged");
    open_connection(7);
    send(7, 2, 100, 1000, 1);
    wait_commands();
    step_now(300);
    ack_one(7, 100);
    wait_quiet();
    send(7, 2, 101, 1000, 0);
    wait_commands();
    step_now(20);
    ack_span(7, 101, 100);
    wait_quiet();
    send(7, 2, 102, 1000, 1);
    send(7, 2, 103, 1000, 1);
    send(7, 2, 104, 200, 0);
    wait_commands();
    step_now(300);
    ack_one(7, 104);
    wait_quiet();
    expect_ack("L - 1 and L - 2 300 ticks old after no sample", 7, 104, 32'h0);
    step_now(100);
    wait_quiet();
  endtask

  // Sent-port commands under unbroken streams of ACK frames

  bit flood_running = 0;

  function automatic void ack_in_space(int connection, int space, int high, int low);
    logic [61:0] highs[$];
    logic [61:0] lows[$];
    highs = '{62'(high)};
    lows = '{62'(low)};
    put_frame(connection, space, highs, lows);
  endfunction

  // One-beat frames that acknowledge a largest again, of the given connections in turn,
  // at most one every period cycles and none while the range port's credits are spent
  task automatic flood(int connections[$], int space, int largest, int period, int length);
    longint stop = cycle + length;
    longint last = -period;
    int next = 0;
    int frames = 0;
    flood_running = 1;
    while (cycle < stop) begin
      if (cycle - last >= period && frame_queue.size() == 0 && descriptor_queue.size() == 0) begin
        ack_in_space(connections[next], space, largest, largest);
        next = (next + 1) % connections.size();
        last = cycle;
        frames++;
      end
      @(posedge core_clk);
    end
    flood_running = 0;
    $display("run %s: flood of %0d frames over %0d cycles ended (cycle %0d)", test_name, frames, length, cycle);
  endtask

  task automatic wait_flood();
    while (flood_running)
      @(posedge core_clk);
  endtask

  // Every packet of a range must be reported exactly once as acknowledged
  function automatic void check_reports(string name, int connection, int space, int first, int last);
    for (int p = first; p <= last; p++) begin
      int reports = 0;
      foreach (event_words[k]) begin
        logic [124:0] word = event_words[k];
        logic [31:0] distance = word[41:10] - 32'(p);
        if (word[1:0] == lre_pkg::EVENT_ACK && word[9:4] == 6'(connection) && word[3:2] == 2'(space) &&
            distance < 32 && word[42 + distance[4:0]])
          reports++;
      end
      if (reports != 1)
        fail($sformatf("%s: packet %0d of conn %0d space %0d reported %0d times as acknowledged, once expected",
                       name, p, connection, space, reports));
    end
  endfunction

  // Case of the command's own connection: connection A's peer acknowledges packet 5 again
  // and again while a SEND of A and sixteen SENDs of connection B wait behind it. B's packets
  // are acknowledged 600 cycles later, during the stream, and again after it.
  task automatic test_own_frames();
    int periods[3] = '{4, 1, 8};
    int lengths[3] = '{3000, 1000, 1000};
    int own[$];
    start_reset();
    foreach (periods[i]) begin
      int a = 1 + 2 * i;
      int b = 2 + 2 * i;
      phase($sformatf("conn %0d acknowledges packet 5 every %0d cycles for %0d cycles", a, periods[i], lengths[i]));
      open_connection(a);
      open_connection(b);
      send(a, 2, 5, 1000);
      wait_commands();
      step_now(20);
      clear_port_figures();
      own = '{a};
      fork
        flood(own, 2, 5, periods[i], lengths[i]);
      join_none
      wait_cycles(40);
      send(a, 2, 6, 1000);
      for (int p = 10; p <= 25; p++)
        send(b, 1, p, 1000);
      wait_cycles(600);
      phase($sformatf("conn %0d acknowledges 10 to 25 in space 1", b));
      ack_in_space(b, 1, 25, 10);
      wait_flood();
      $display("run %s: period %0d: %0d commands taken, %0d cycles with sent_valid and no sent_ready, longest %0d",
               test_name, periods[i], commands_taken, stall_cycles, wait_most);
      phase($sformatf("conn %0d sends 26, then acknowledges 10 to 26", b));
      send(b, 1, 26, 1000);
      wait_commands();
      ack_in_space(b, 1, 26, 10);
      wait_quiet();
      check_reports($sformatf("period %0d", periods[i]), b, 1, 10, 26);
    end
  endtask

  // Case of other connections: one-packet frames of other connections, each pair with its
  // walk-floor copy, keep some frame's first step pending in every cycle while six SENDs of
  // connection 1 wait; connection 1's peer acknowledges them 600 cycles later
  task automatic test_other_frames();
    int periods[3] = '{1, 1, 3};
    int counts[3] = '{1, 4, 2};
    int others[$];
    int first;
    start_reset();

    phase("connections 2 to 5 store a largest of 109 in space 2, connection 1 opens");
    prime(2, 5);
    open_connection(1);
    next_packet[1] = 10;
    wait_commands();
    port_bound_on = 1;

    foreach (periods[i]) begin
      phase($sformatf("frames of %0d other connections, one every %0d cycles, for 1,500 cycles", counts[i], periods[i]));
      others.delete();
      for (int c = 0; c < counts[i]; c++)
        others.push_back(2 + c);
      clear_port_figures();
      fork
        flood(others, 2, 109, periods[i], 1500);
      join_none
      wait_cycles(40);
      first = send_next(1, 6);
      wait_cycles(600);
      phase($sformatf("conn 1 acknowledges %0d to %0d", first, first + 5));
      ack_span(1, first + 5, first);
      wait_flood();
      $display("run %s: period %0d, %0d connections: %0d commands taken, %0d cycles with sent_valid and no sent_ready, longest %0d",
               test_name, periods[i], counts[i], commands_taken, stall_cycles, wait_most);
      wait_quiet();
      check_reports($sformatf("period %0d, %0d connections", periods[i], counts[i]), 1, 2, first, first + 5);
    end

    // OPEN never follows OPEN, and an OPEN in the apply stage waits for the commits ahead
    phase("frames of 4 other connections back to back, OPENs of connections 10 to 25 among six SENDs of connection 1");
    others = '{2, 3, 4, 5};
    clear_port_figures();
    fork
      flood(others, 2, 109, 1, 1500);
    join_none
    wait_cycles(40);
    first = next_packet[1];
    for (int k = 0; k < 6; k++) begin
      open_connection(10 + 2 * k);
      open_connection(11 + 2 * k);
      void'(send_next(1, 1));
    end
    wait_cycles(600);
    ack_span(1, first + 5, first);
    wait_flood();
    $display("run %s: OPENs among SENDs: %0d commands taken, %0d cycles with sent_valid and no sent_ready, longest %0d",
             test_name, commands_taken, stall_cycles, wait_most);
    wait_quiet();
    check_reports("OPENs among SENDs", 1, 2, first, first + 5);
    port_bound_on = 0;
  endtask

  // Random commands of connections 4 to 15 beside random frames of connections 0 to 3, with
  // event back-pressure and no model. Every SEND comes behind a RETIRE of its slot, so none
  // is held, and each command must be taken within the port's bound.
  lre_pkg::range_t stress_tail[$];

  function automatic void stress_frame(int connection, int space, int largest, bit two);
    lre_pkg::range_t descriptor = '0;
    int first_range = rng.between(1, 4);
    int first_gap = rng.between(1, 4);
    descriptor.connection = 6'(connection);
    descriptor.space = 2'(space);
    descriptor.high = 32'(largest);
    descriptor.range_length_m1 = 5'(first_range - 1);
    descriptor.gap_length = two ? 5'(first_gap) : 5'(32 - first_range);
    descriptor.first = 1;
    descriptor.last = !two;
    descriptor.good = !two;
    descriptor.ack_delay = 24'd0;
    descriptor_queue.push_back(descriptor);
    if (two) begin
      int second_range = rng.between(1, 4);
      descriptor.high = 32'(largest - first_range - first_gap);
      descriptor.range_length_m1 = 5'(second_range - 1);
      descriptor.gap_length = 5'(32 - first_range - first_gap - second_range);
      descriptor.first = 0;
      descriptor.last = 1;
      descriptor.good = 1;
      stress_tail.push_back(descriptor);
    end
  endfunction

  task automatic test_port_stress();
    int next_send[16][3];
    int open_percent[3] = '{40, 10, 10};
    int ready_percent[3] = '{100, 100, 70};
    int tail_percent[3] = '{0, 0, 30};
    longint stop;
    int tail_wait = 0;
    start_reset();
    direct = 1;

    for (int c = 0; c < 16; c++)
      open_connection(c);
    wait_commands();
    foreach (next_send[c, sp])
      next_send[c][sp] = 100;
    port_bound_on = 1;

    // Frames of eight pairs (connections 0 to 3, spaces 1 and 2), which keep their
    // walk-floor copies
    foreach (open_percent[i]) begin
      phase($sformatf("10,000 cycles: %0d%% OPEN, evt_ready %0d%%, %0d%% of frames of two descriptors",
                      open_percent[i], ready_percent[i], tail_percent[i]));
      evt_ready_percent = ready_percent[i];
      clear_port_figures();
      stop = cycle + 10000;
      while (cycle < stop) begin
        if (command_queue.size() < 4 && rng.chance(70)) begin
          int c = rng.between(4, 15);
          int sp = rng.below(3);
          int roll = rng.below(100);
          if (roll < open_percent[i])
            open_connection(rng.between(8, 15));
          else if (roll < open_percent[i] + 10)
            retire(c, sp, next_send[c][sp] - 1 - rng.below(8));
          else begin
            retire(c, sp, next_send[c][sp]);
            send(c, sp, next_send[c][sp], 1000);
            next_send[c][sp]++;
          end
        end
        if (stress_tail.size() > 0) begin
          if (tail_wait > 0)
            tail_wait--;
          else if (descriptor_queue.size() == 0)
            descriptor_queue.push_back(stress_tail.pop_front());
        end
        else if (descriptor_queue.size() < 2) begin
          int c = rng.below(4);
          int sp = rng.between(1, 2);
          stress_frame(c, sp, 200 - rng.below(3), rng.chance(tail_percent[i]));
          tail_wait = rng.chance(20) ? rng.below(12) : 0;
        end
        @(posedge core_clk);
      end
      $display("run %s: %0d commands taken, %0d cycles with sent_valid and no sent_ready, longest %0d; %0d events taken so far",
               test_name, commands_taken, stall_cycles, wait_most, event_words.size());
    end
    port_bound_on = 0;
    evt_ready_percent = 100;
    wait_cycles(200);
  endtask

  task automatic run_test();
    case (test_name)
      "ageing": test_ageing();
      "ack_delay": test_ack_delay();
      "recovery_bits": test_recovery_bits();
      "probe_wait": test_probe_wait();
      "command_stream": test_command_stream();
      "short_reset": test_short_reset();
      "context_bound": test_context_bound();
      "behind_send": test_behind_send();
      "walk_cost": test_walk_cost();
      "floor_order": test_floor_order();
      "wrap": test_wrap();
      "unsent": test_unsent();
      "timer_floor": test_timer_floor();
      "rtt_sample": test_rtt_sample();
      "own_frames": test_own_frames();
      "other_frames": test_other_frames();
      "port_stress": test_port_stress();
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
    model.config_registers.init_rtt = init_rtt;
    model.config_registers.max_ack_delay = MAX_ACK_DELAY;
    model.config_registers.granularity = granularity;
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
