// Loss-recovery reference model

package lre_reference_model;

  // Array shape
  localparam int ENGINES = 8;
  localparam int CONNECTIONS = 64;
  localparam int SPACES = 3;
  localparam int WINDOW = 32;

  // Sent-port command kinds
  localparam int KIND_SEND = 0;
  localparam int KIND_OPEN = 1;
  localparam int KIND_RETIRE = 2;

  // Event kinds
  localparam int EVENT_ACK = 0;
  localparam int EVENT_TIMER = 1;
  localparam int EVENT_ERROR = 2;

  // Register offsets
  localparam int REGISTER_ID = 'h000;
  localparam int REGISTER_STATUS = 'h004;
  localparam int REGISTER_TIME = 'h008;
  localparam int REGISTER_INIT_CWND = 'h010;
  localparam int REGISTER_MIN_CWND = 'h014;
  localparam int REGISTER_MAX_DATAGRAM = 'h018;
  localparam int REGISTER_INIT_RTT = 'h01C;
  localparam int REGISTER_MAX_ACK_DELAY = 'h020;
  localparam int REGISTER_GRANULARITY = 'h024;
  localparam int REGISTER_ACK_DELAY_EXP = 'h028;
  localparam int REGISTER_FRAMES = 'h040;
  localparam int REGISTER_BAD_FRAMES = 'h044;
  localparam int REGISTER_ENGINE_BASE = 'h100;

  // Reset values
  localparam logic [31:0] IDENTIFIER = 32'h4C52_4501;
  localparam longint RESET_INIT_CWND = 12000;
  localparam longint RESET_MIN_CWND = 2400;
  localparam longint RESET_MAX_DATAGRAM = 1200;
  localparam longint RESET_INIT_RTT = 52031250;
  localparam longint RESET_MAX_ACK_DELAY = 3906250;
  localparam longint RESET_GRANULARITY = 156250;
  localparam longint RESET_ACK_DELAY_EXP = 3;

  // Counters, numbered as the bench keeps them
  localparam int COUNTER_FRAMES = 0;
  localparam int COUNTER_BAD_FRAMES = 1;
  localparam int COUNTER_ACKED = 2;
  localparam int COUNTER_LOST = 10;
  localparam int COUNTER_HELD = 18;
  localparam int COUNTER_DROPPED = 26;
  localparam int COUNTERS = 34;

  // Times are kept as bounds in bench ticks. An engine sees a time_clk edge within NOW_LATENCY
  // cycles and reads a frame's first memory no sooner than FRAME_READ_DELAY cycles after its
  // first beat. Unless a frame of its connection, or of a command ahead of it, is in progress,
  // a command is seen by every frame that reads later than SEND_LATENCY cycles after its
  // handshake, and a SEND is written and its counts made within SEND_WRITE_LATENCY cycles.
  // Both follow from the interface specification's bound on the wait at the sent port's head.
  // A decision that these bounds leave open is a margin fault of the bench, never a guess.
  localparam int NOW_LATENCY = 12;
  localparam int SEND_LATENCY = 40;
  localparam int SEND_WRITE_LATENCY = 62;
  localparam int FRAME_READ_DELAY = 2;

  // Upper bound on a frame's time while free-running time has not yet been seen at its event
  localparam longint HORIZON_TICKS = 8000;

  // Unknown or unbounded
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Limits
  localparam longint RTT_LIMIT = (64'd1 << 28) - 1;
  localparam longint DELAY_LIMIT = (64'd1 << 24) - 1;
  localparam longint WINDOW_LIMIT = (64'd1 << 19) - 1;
  localparam longint CWND_LIMIT = (64'd1 << 32) - 1;
  localparam longint RECOVERY_AGE = 64'd1 << 30;
  localparam longint UNLIMITED = -1;

  // Decisions on time bounds
  localparam int DECIDED_FALSE = 0;
  localparam int DECIDED_TRUE = 1;
  localparam int UNDECIDED = 2;

  // One beat of the ACK stream
  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
  } beat_t;

  // Closed bound on a quantity of ticks
  typedef struct {
    longint lo;
    longint hi;
  } span_t;

  // Time bound that a later observation can narrow
  class time_span;
    longint lo;
    longint hi;

    function new(longint lo_value = 0, longint hi_value = 0);
      lo = lo_value;
      hi = hi_value;
    endfunction
  endclass

  // Bound helpers
  function automatic span_t make_span(longint lo, longint hi);
    span_t result;
    result.lo = lo;
    result.hi = hi;
    return result;
  endfunction

  function automatic longint minimum(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint maximum(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint saturate(longint value, longint limit);
    if (value > limit)
      return limit;
    if (value < 0)
      return 0;
    return value;
  endfunction

  function automatic longint loss_delay_of(longint rtt, longint granularity);
    return maximum((9 * rtt) / 8, granularity);
  endfunction

  // Serial-number comparison of 32-bit values: a above b
  function automatic bit serial_above(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference != 0 && difference < 32'h8000_0000;
  endfunction

  function automatic bit far_apart(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference >= 32'h0008_0000 && difference <= 32'hFFF8_0000;
  endfunction

  function automatic int population(logic [31:0] mask);
    int count = 0;
    for (int i = 0; i < 32; i++)
      count += mask[i];
    return count;
  endfunction

  // Readable event
  function automatic string event_text(logic [127:0] data);
    return $sformatf("engine %0d kind %0d conn %0d space %0d largest %08h acked %08h lost %08h window %0d",
                     data[127:125], data[1:0], data[9:4], data[3:2], data[41:10], data[73:42],
                     data[105:74], data[124:106]);
  endfunction

  // Frame bytes in hex, beat by beat
  function automatic string beats_text(beat_t beats[$]);
    string text = "";
    foreach (beats[j]) begin
      for (int b = 0; b < 8; b++)
        if (beats[j].keep[b])
          text = {text, $sformatf("%02h", beats[j].data[8*b +: 8])};
        else
          text = {text, "--"};
      text = {text, (beats[j].last ? "" : " ")};
    end
    return text;
  endfunction

  // Decoded ACK frame
  class decoded_frame;
    bit good;
    bit largest_read;
    logic [61:0] largest;
    logic [61:0] ack_delay;
    longint delay_ticks;
    int descriptors;
    int window_size;
    logic [31:0] in_range;
    int range_count;
    string reason;

    function new();
      good = 0;
      largest_read = 0;
      largest = 0;
      ack_delay = 0;
      delay_ticks = 0;
      descriptors = 0;
      window_size = 0;
      in_range = 0;
      range_count = 0;
      reason = "";
    endfunction
  endclass

  // Frame decoder of the specification
  class frame_decoder;
    byte unsigned bytes[$];
    int position;

    function bit read_varint(output logic [61:0] value);
      int length;
      value = 0;
      if (position >= bytes.size())
        return 0;
      length = 1 << bytes[position][7:6];
      if (position + length > bytes.size())
        return 0;
      value = bytes[position][5:0];
      for (int i = 1; i < length; i++)
        value = {value[53:0], bytes[position + i]};
      position += length;
      return 1;
    endfunction

    function decoded_frame decode(beat_t beats[$], int space, int delay_exponent);
      decoded_frame result = new();
      int bad_beat = -1;
      logic [61:0] largest;
      logic [61:0] ack_delay;
      logic [61:0] range_count;
      logic [61:0] first_range;
      logic [61:0] gap;
      logic [61:0] length;
      logic [61:0] smallest;
      logic [61:0] range_high;
      logic [61:0] ecn;
      logic [61:0] bottom;
      logic [61:0] high_list[$];
      logic [61:0] low_list[$];
      logic [127:0] wide;
      byte unsigned frame_type;

      // Collect each beat's bytes up to its first byte that is not kept, and check the keep
      // rules. A last beat without byte 0 counts as that one byte, so the frame still ends there.
      bytes.delete();
      position = 0;
      foreach (beats[j]) begin
        bit final_beat = (j == beats.size() - 1);
        bit keep_ok;
        if (!final_beat)
          keep_ok = beats[j].keep == 8'hFF;
        else
          keep_ok = beats[j].keep != 0 && ((beats[j].keep & (beats[j].keep + 8'd1)) == 0);
        if (!keep_ok && bad_beat < 0)
          bad_beat = j;
        for (int b = 0; b < 8 && beats[j].keep[b]; b++)
          bytes.push_back(beats[j].data[8*b +: 8]);
        if (final_beat && !beats[j].keep[0])
          bytes.push_back(beats[j].data[7:0]);
      end

      // Check the space and the type
      if (space == 3) begin
        result.reason = "ack_space 3";
        return result;
      end
      if (bytes.size() == 0) begin
        result.reason = (bad_beat >= 0) ? "keep" : "empty";
        return result;
      end
      frame_type = bytes[0];
      position = 1;
      if (frame_type != 8'h02 && frame_type != 8'h03) begin
        result.reason = "type";
        return result;
      end

      // Read the fixed fields; an ERROR event carries Largest Acknowledged once the first range is read
      if (!read_varint(largest) || !read_varint(ack_delay) || !read_varint(range_count) ||
          !read_varint(first_range)) begin
        result.reason = (bad_beat >= 0) ? "keep" : "truncated";
        return result;
      end
      result.largest = largest;
      result.largest_read = 1;
      result.ack_delay = ack_delay;
      if (first_range > largest) begin
        result.reason = "negative first range";
        return result;
      end
      smallest = largest - first_range;
      high_list.push_back(largest);
      low_list.push_back(smallest);

      // Read the ACK ranges
      for (logic [61:0] r = 0; r < range_count; r++) begin
        if (!read_varint(gap)) begin
          result.reason = (bad_beat >= 0) ? "keep" : "truncated";
          return result;
        end
        if ({2'b00, smallest} < {2'b00, gap} + 64'd2) begin
          result.reason = "negative gap";
          return result;
        end
        range_high = smallest - gap - 2;
        if (!read_varint(length)) begin
          result.reason = (bad_beat >= 0) ? "keep" : "truncated";
          return result;
        end
        if (range_high < length) begin
          result.reason = "negative range";
          return result;
        end
        smallest = range_high - length;
        high_list.push_back(range_high);
        low_list.push_back(smallest);
      end

      // Read the ECN counts
      if (frame_type == 8'h03)
        for (int i = 0; i < 3; i++)
          if (!read_varint(ecn)) begin
            result.reason = (bad_beat >= 0) ? "keep" : "truncated";
            return result;
          end

      // Check the frame's end
      if (bad_beat >= 0) begin
        result.reason = "keep";
        return result;
      end
      if (position != bytes.size()) begin
        result.reason = "over-long";
        return result;
      end

      // Clip to the window
      result.good = 1;
      result.range_count = high_list.size();
      bottom = (largest >= 31) ? largest - 31 : 0;
      result.window_size = int'(largest - bottom) + 1;
      foreach (high_list[k]) begin
        if (high_list[k] >= bottom) begin
          logic [61:0] low = (low_list[k] > bottom) ? low_list[k] : bottom;
          result.descriptors++;
          for (logic [61:0] p = low; p <= high_list[k]; p++)
            result.in_range[int'(largest - p)] = 1;
        end
      end

      // Convert the ACK Delay to ticks
      wide = {66'd0, ack_delay} << delay_exponent;
      wide = wide * 625 / 4;
      if (wide > DELAY_LIMIT)
        result.delay_ticks = DELAY_LIMIT;
      else
        result.delay_ticks = longint'(wide);
      return result;
    endfunction
  endclass

  // Configuration registers
  class configuration;
    longint init_cwnd;
    longint min_cwnd;
    longint max_datagram;
    longint init_rtt;
    longint max_ack_delay;
    longint granularity;
    longint ack_delay_exp;

    function new();
      reset();
    endfunction

    function void reset();
      init_cwnd = RESET_INIT_CWND;
      min_cwnd = RESET_MIN_CWND;
      max_datagram = RESET_MAX_DATAGRAM;
      init_rtt = RESET_INIT_RTT;
      max_ack_delay = RESET_MAX_ACK_DELAY;
      granularity = RESET_GRANULARITY;
      ack_delay_exp = RESET_ACK_DELAY_EXP;
    endfunction
  endclass

  // One ring slot
  class ring_slot;
    bit in_flight;
    int space;
    logic [31:0] packet_number;
    int size;
    bit ack_eliciting;
    time_span send_time;

    function new();
      in_flight = 0;
      space = 0;
      packet_number = 0;
      size = 0;
      ack_eliciting = 0;
      send_time = new(0, 0);
    endfunction
  endclass

  // Connection context and per-space state
  class connection_model;
    bit open;
    longint cwnd;
    longint ssthresh;
    longint byte_count;
    bit has_rtt;
    span_t latest_rtt;
    span_t smoothed_rtt;
    span_t min_rtt;
    time_span recovery_start;
    bit has_largest[SPACES];
    logic [31:0] largest[SPACES];
    bit has_loss_time[SPACES];
    span_t loss_time[SPACES];
    ring_slot slots[WINDOW];

    function new();
      open = 0;
      for (int i = 0; i < WINDOW; i++)
        slots[i] = new();
      initialize(0, 0);
      open = 0;
    endfunction

    function void initialize(longint init_cwnd, longint init_rtt);
      open = 1;
      cwnd = init_cwnd;
      ssthresh = UNLIMITED;
      byte_count = 0;
      has_rtt = 0;
      // With no sample yet, latest_rtt is 0 (RFC 9002, appendix A.4)
      latest_rtt = make_span(0, 0);
      smoothed_rtt = make_span(init_rtt, init_rtt);
      min_rtt = make_span(0, 0);
      recovery_start = null;
      for (int s = 0; s < SPACES; s++) begin
        has_largest[s] = 0;
        largest[s] = 0;
        has_loss_time[s] = 0;
        loss_time[s] = make_span(0, 0);
      end
      for (int i = 0; i < WINDOW; i++)
        slots[i].in_flight = 0;
    endfunction

    // Present: slot in flight with the same space and packet-number bits 19 to 5
    function bit present(int space, logic [31:0] packet_number);
      ring_slot slot = slots[slot_of(space, packet_number)];
      return slot.in_flight && slot.space == space && slot.packet_number[19:5] == packet_number[19:5];
    endfunction

    function int window_units();
      return int'(saturate(cwnd / 16, WINDOW_LIMIT));
    endfunction
  endclass

  function automatic int slot_of(int space, logic [31:0] packet_number);
    return int'((packet_number + 8 * space) % 32);
  endfunction

  // A frame or timer walk as the model processed it
  class frame_item;
    int engine;
    int connection;
    int space;
    bit timer;
    bit dropped;
    bit has_event;
    bit pending;
    bit in_window_valid;
    logic [31:0] largest;
    int window_size;
    logic [31:0] freed;
    longint first_cycle;
    longint event_cycle;
    string label;
    beat_t beats[$];
    time_span now;
    decoded_frame decoded;
    int counter_entries[$];

    function new();
      engine = 0;
      connection = 0;
      space = 0;
      timer = 0;
      dropped = 0;
      has_event = 0;
      pending = 1;
      in_window_valid = 0;
      largest = 0;
      window_size = 0;
      freed = 0;
      first_cycle = 0;
      event_cycle = -1;
      label = "timer";
      now = null;
      decoded = null;
    endfunction

    // Number inside the frame's window of its space
    function bit covers(int other_space, logic [31:0] packet_number);
      logic [31:0] distance;
      if (!in_window_valid || other_space != space)
        return 0;
      distance = largest - packet_number;
      return distance < window_size;
    endfunction
  endclass

  function automatic bit frame_good(frame_item frame);
    if (frame.dropped || frame.decoded == null)
      return 0;
    return frame.decoded.good;
  endfunction

  // A sent-port command as the model applied it
  class command_item;
    int kind;
    int connection;
    int space;
    logic [31:0] packet_number;
    int size;
    bit ack_eliciting;
    longint handshake_cycle;
    longint arrival_cycle;
    longint done_cycle;
    frame_item blocker;
    bit held;
    bit waiting;
    bit dropped;
    bit cleared;
    int cleared_space;
    logic [31:0] cleared_number;
    time_span send_time;
    int counter_entry;

    function new();
      kind = 0;
      connection = 0;
      space = 0;
      packet_number = 0;
      size = 0;
      ack_eliciting = 0;
      handshake_cycle = 0;
      arrival_cycle = NEVER;
      done_cycle = NEVER;
      blocker = null;
      held = 0;
      waiting = 0;
      dropped = 0;
      cleared = 0;
      cleared_space = 0;
      cleared_number = 0;
      send_time = null;
      counter_entry = -1;
    endfunction
  endclass

  // One expected event
  class expected_event;
    logic [124:0] data;
    int group;
    frame_item source;
  endclass

  // Counter change with its earliest and latest cycle
  class counter_change;
    int counter;
    longint amount;
    longint early_cycle;
    longint late_cycle;
  endclass

  // Whole-array model
  class lre_model;
    configuration config_registers;
    frame_decoder decoder;
    connection_model connections[ENGINES][CONNECTIONS];
    frame_item pending[ENGINES][$];
    command_item recent[ENGINES][$];
    command_item port_queue[ENGINES][$];
    frame_item port_blocker[ENGINES];
    expected_event expected[ENGINES][$];
    counter_change changes[$];
    string margin_messages[$];
    string error_messages[$];
    int next_group;

    // Time history in bench ticks
    longint cycle;
    longint tick_lo_history[4096];
    longint tick_hi_history[4096];
    bit time_running;
    real core_period_ns;

    function new();
      config_registers = new();
      decoder = new();
      for (int e = 0; e < ENGINES; e++)
        for (int c = 0; c < CONNECTIONS; c++)
          connections[e][c] = new();
      cycle = 0;
      foreach (tick_lo_history[i]) begin
        tick_lo_history[i] = 0;
        tick_hi_history[i] = 0;
      end
      time_running = 1;
      core_period_ns = 1.2047;
      next_group = 1;
      for (int e = 0; e < ENGINES; e++)
        port_blocker[e] = null;
      clear_all_counters();
    endfunction

    // Record the bench's tick bounds for this core cycle
    function void clock(longint cycle_value, longint tick_lo, longint tick_hi, bit running);
      cycle = cycle_value;
      tick_lo_history[cycle % 4096] = tick_lo;
      tick_hi_history[cycle % 4096] = tick_hi;
      time_running = running;
    endfunction

    function longint tick_lo_at(longint at_cycle);
      if (at_cycle < 0)
        at_cycle = 0;
      if (at_cycle > cycle)
        at_cycle = cycle;
      if (cycle - at_cycle >= 4000)
        at_cycle = cycle - 4000;
      return tick_lo_history[at_cycle % 4096];
    endfunction

    function longint tick_hi_at(longint at_cycle);
      if (at_cycle > cycle)
        at_cycle = cycle;
      if (at_cycle < 0)
        at_cycle = 0;
      return tick_hi_history[at_cycle % 4096];
    endfunction

    // Ticks that can pass in a number of core cycles
    function longint ticks_in(longint cycles);
      if (!time_running)
        return 0;
      return longint'(real'(cycles) * core_period_ns / 6.4) + 2;
    endfunction

    function void margin(string text);
      margin_messages.push_back($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    // Counter bookkeeping
    function int count(int counter, longint amount, longint early_cycle, longint late_cycle);
      counter_change change = new();
      change.counter = counter;
      change.amount = amount;
      change.early_cycle = early_cycle;
      change.late_cycle = late_cycle;
      changes.push_back(change);
      return changes.size() - 1;
    endfunction

    function void confirm(int entry, longint late_cycle);
      if (entry >= 0 && entry < changes.size())
        if (changes[entry].late_cycle > late_cycle)
          changes[entry].late_cycle = late_cycle;
    endfunction

    // Confirm every open change at a quiet point
    function void confirm_all(longint late_cycle);
      foreach (changes[i])
        if (changes[i].late_cycle > late_cycle)
          changes[i].late_cycle = late_cycle;
    endfunction

    // Total of a counter at a cycle, counting changes by their earliest or latest cycle
    function longint total(int counter, longint at_cycle, bit early);
      longint sum = 0;
      foreach (changes[i])
        if (changes[i].counter == counter)
          if ((early ? changes[i].early_cycle : changes[i].late_cycle) <= at_cycle)
            sum += changes[i].amount;
      return sum;
    endfunction

    // Decision helpers
    function int decide_after(time_span a, time_span b);
      if (a.lo > b.hi)
        return DECIDED_TRUE;
      if (a.hi <= b.lo)
        return DECIDED_FALSE;
      return UNDECIDED;
    endfunction

    // Core reset: everything in the core domain
    function void reset_core();
      for (int e = 0; e < ENGINES; e++) begin
        for (int c = 0; c < CONNECTIONS; c++)
          connections[e][c].open = 0;
        pending[e].delete();
        recent[e].delete();
        port_queue[e].delete();
        expected[e].delete();
        port_blocker[e] = null;
      end
    endfunction

    function void reset_configuration();
      config_registers.reset();
    endfunction

    // Sent-port command at its top-level handshake
    function void sent_command(int engine, logic [95:0] bits, longint handshake_cycle);
      command_item command = new();
      command.kind = bits[1:0];
      command.connection = bits[7:2];
      command.space = bits[9:8];
      command.packet_number = bits[41:10];
      command.size = bits[55:42];
      command.ack_eliciting = bits[56];
      command.handshake_cycle = handshake_cycle;

      // Wait behind a frame of the same connection, or behind the port
      foreach (pending[engine][i])
        if (pending[engine][i].pending && pending[engine][i].connection == command.connection)
          command.blocker = pending[engine][i];
      if (command.blocker == null && port_blocker[engine] != null)
        if (port_blocker[engine].pending)
          command.blocker = port_blocker[engine];
      if (command.blocker != null)
        port_blocker[engine] = command.blocker;
      command.arrival_cycle = (command.blocker == null) ? handshake_cycle + SEND_LATENCY : NEVER;

      // Check races with frames still in progress
      foreach (pending[engine][i])
        if (pending[engine][i].pending && pending[engine][i].connection == command.connection)
          check_command_after(engine, command, pending[engine][i]);

      recent[engine].push_back(command);
      port_queue[engine].push_back(command);
      drain_port(engine, null);
    endfunction

    // Apply queued commands until one is held
    function void drain_port(int engine, frame_item releaser);
      while (port_queue[engine].size() > 0) begin
        command_item command = port_queue[engine][0];
        if (command.held) begin
          connection_model held_connection = connections[engine][command.connection];
          if (held_connection.slots[slot_of(command.space, command.packet_number)].in_flight)
            return;
          command.held = 0;
        end
        if (releaser != null) begin
          command.blocker = releaser;
          port_blocker[engine] = releaser;
        end
        if (!apply_command(engine, command))
          return;
        void'(port_queue[engine].pop_front());
      end
    endfunction

    // Apply one command; returns 0 when it is held
    function bit apply_command(int engine, command_item command);
      connection_model connection = connections[engine][command.connection];
      ring_slot slot;
      int slot_index;

      command.done_cycle = (command.blocker == null) ? command.arrival_cycle : NEVER;

      // Drop what the engine cannot take
      if (command.kind == 3 || command.space == 3 ||
          (command.kind != KIND_OPEN && !connection.open)) begin
        command.dropped = 1;
        command.counter_entry = count(COUNTER_DROPPED + engine, 1, command.handshake_cycle,
                                      write_cycle(command));
        return 1;
      end

      // Open the connection
      if (command.kind == KIND_OPEN) begin
        connection.initialize(config_registers.init_cwnd, config_registers.init_rtt);
        return 1;
      end

      slot_index = slot_of(command.space, command.packet_number);
      slot = connection.slots[slot_index];

      // Retire the occupant
      if (command.kind == KIND_RETIRE) begin
        if (slot.in_flight) begin
          command.cleared = 1;
          command.cleared_space = slot.space;
          command.cleared_number = slot.packet_number;
        end
        slot.in_flight = 0;
        return 1;
      end

      // Hold a send on a slot in flight, counted once
      if (slot.in_flight) begin
        if (!command.waiting) begin
          command.waiting = 1;
          command.counter_entry = count(COUNTER_HELD + engine, 1, command.handshake_cycle,
                                        write_cycle(command));
        end
        command.held = 1;
        command.done_cycle = NEVER;
        return 0;
      end

      // Write the record
      slot.in_flight = 1;
      slot.space = command.space;
      slot.packet_number = command.packet_number;
      slot.size = command.size;
      slot.ack_eliciting = command.ack_eliciting;
      slot.send_time = new(tick_lo_at(command.handshake_cycle - NOW_LATENCY), NEVER);
      if (command.blocker == null)
        slot.send_time.hi = tick_hi_at(cycle) + ticks_in(SEND_WRITE_LATENCY);
      command.send_time = slot.send_time;
      return 1;
    endfunction

    // Latest cycle of a command's write and counts, once nothing holds it
    function longint write_cycle(command_item command);
      return (command.blocker == null) ? command.handshake_cycle + SEND_WRITE_LATENCY : NEVER;
    endfunction

    // Race of a command that arrived while a frame of its connection was in progress
    function void check_command_after(int engine, command_item command, frame_item frame);
      connection_model connection = connections[engine][command.connection];
      int slot_index = slot_of(command.space, command.packet_number);
      ring_slot slot = connection.slots[slot_index];
      string text = "";
      if (command.kind == 3 || command.space == 3)
        return;
      if (command.kind == KIND_OPEN)
        text = "OPEN";
      else if (!frame_good(frame))
        return;
      else if (frame.freed[slot_index])
        text = "command on a slot that the frame frees";
      else if (command.kind == KIND_SEND && frame.covers(command.space, command.packet_number))
        text = "SEND inside the frame's window";
      else if (command.kind == KIND_RETIRE && slot.in_flight && frame.covers(slot.space, slot.packet_number))
        text = "RETIRE of a record inside the frame's window";
      if (text != "")
        margin($sformatf("engine %0d conn %0d: %s races a frame in progress (handshake cycle %0d)",
                         engine, command.connection, text, command.handshake_cycle));
    endfunction

    // Race of a command that the model applied shortly before a frame
    function void check_command_before(int engine, command_item command, frame_item frame);
      string text = "";
      int slot_index = slot_of(command.space, command.packet_number);
      longint read_cycle = frame.first_cycle + FRAME_READ_DELAY;
      bit late_arrival = command.arrival_cycle >= read_cycle;
      bit late_effect = command.done_cycle >= read_cycle;
      if (command.dropped || command.kind == 3 || command.space == 3)
        return;
      if (command.kind == KIND_OPEN && late_effect)
        text = "OPEN";
      else if (!frame_good(frame))
        return;
      else if (command.kind == KIND_SEND && late_effect && frame.covers(command.space, command.packet_number))
        text = "SEND inside the frame's window";
      else if (command.kind == KIND_SEND && late_arrival && frame.freed[slot_index])
        text = "SEND on a slot that the frame frees";
      else if (command.kind == KIND_RETIRE && late_effect && command.cleared &&
               frame.covers(command.cleared_space, command.cleared_number))
        text = "RETIRE of a record inside the frame's window";
      if (text != "")
        margin($sformatf("engine %0d conn %0d: %s, handshake cycle %0d, is too close to a frame starting at cycle %0d",
                         engine, command.connection, text, command.handshake_cycle, frame.first_cycle));
    endfunction

    // Prune commands that are surely applied
    function void prune_recent(int engine);
      while (recent[engine].size() > 0 && recent[engine][0].done_cycle != NEVER &&
             recent[engine][0].done_cycle + 64 < cycle)
        void'(recent[engine].pop_front());
    endfunction

    // ACK frame at its first-beat handshake
    function frame_item frame(beat_t beats[$], logic [8:0] cid, int space, longint first_cycle);
      int engine = cid[8:6];
      int connection_index = cid[5:0];
      connection_model connection = connections[engine][connection_index];
      frame_item item = new();
      decoded_frame decoded;
      logic [124:0] data;

      decoded = decoder.decode(beats, space, int'(config_registers.ack_delay_exp));
      item.engine = engine;
      item.connection = connection_index;
      item.space = space;
      item.decoded = decoded;
      item.beats = beats;
      item.first_cycle = first_cycle;
      item.now = new(tick_lo_at(first_cycle - NOW_LATENCY), tick_hi_at(cycle));
      if (time_running)
        item.now.hi = tick_hi_at(cycle) + HORIZON_TICKS;

      // Count the frame at the decoder
      if (decoded.good)
        item.counter_entries.push_back(count(COUNTER_FRAMES, 1, first_cycle, NEVER));
      else
        item.counter_entries.push_back(count(COUNTER_BAD_FRAMES, 1, first_cycle, NEVER));

      // Drop ranges of a closed connection, one count per descriptor that reaches the window
      if (!connection.open) begin
        int descriptors = decoded.good ? decoded.descriptors : 1;
        if (!decoded.good && decoded.largest_read)
          margin($sformatf("engine %0d conn %0d: bad frame with descriptors to a closed connection, descriptor count is not specified",
                           engine, connection_index));
        item.dropped = 1;
        item.counter_entries.push_back(count(COUNTER_DROPPED + engine, descriptors, first_cycle, NEVER));
      end else if (!decoded.good) begin
        data = make_event(EVENT_ERROR, space, connection_index,
                          decoded.largest_read ? decoded.largest[31:0] : 32'd0, 0, 0, connection.window_units());
        push_expected(engine, data, 0, item);
      end else if (connection.has_largest[space] &&
                   far_apart(decoded.largest[31:0], connection.largest[space])) begin
        data = make_event(EVENT_ERROR, space, connection_index, decoded.largest[31:0], 0, 0,
                          connection.window_units());
        push_expected(engine, data, 0, item);
      end else begin
        item.in_window_valid = 1;
        item.largest = decoded.largest[31:0];
        item.window_size = decoded.window_size;
        walk(item, decoded.in_range, decoded.delay_ticks);
      end

      // Check commands that may not have reached the engine yet
      prune_recent(engine);
      foreach (recent[engine][i])
        if (recent[engine][i].connection == connection_index)
          check_command_before(engine, recent[engine][i], item);

      pending[engine].push_back(item);

      // Release commands held on slots that the frame freed
      if (item.freed != 0)
        drain_port(engine, item);
      return item;
    endfunction

    function logic [124:0] make_event(int kind, int space, int connection, logic [31:0] largest,
                                      logic [31:0] acked, logic [31:0] lost, int window);
      logic [124:0] data;
      data = 0;
      data[1:0] = kind;
      data[3:2] = space;
      data[9:4] = connection;
      data[41:10] = largest;
      data[73:42] = acked;
      data[105:74] = lost;
      data[124:106] = window;
      return data;
    endfunction

    function void push_expected(int engine, logic [124:0] data, int group, frame_item source);
      expected_event item = new();
      item.data = data;
      item.group = group;
      item.source = source;
      source.has_event = 1;
      expected[engine].push_back(item);
    endfunction

    // Steps 1 to 8 of loss recovery, for a frame or a timer walk
    function void walk(frame_item item, logic [31:0] in_range, longint delay_ticks);
      connection_model connection = connections[item.engine][item.connection];
      int space = item.space;
      logic [31:0] largest = item.largest;
      logic [31:0] present;
      logic [31:0] acked;
      logic [31:0] lost;
      longint acked_bytes;
      bit eliciting;
      bit any_lost;
      bit has_new_loss_time;
      span_t new_loss_time;
      span_t loss_delay;
      int first_index;
      logic [124:0] data;

      // Present packets of the window; a timer walk covers the 31 numbers below its largest
      first_index = item.timer ? 1 : 0;
      present = 0;
      for (int i = first_index; i < item.window_size; i++)
        present[i] = connection.present(space, largest - i);

      // Close a recovery period whose start is 2^30 ticks old; the engine does it in an idle
      // cycle, so the bench leaves idle time after a time step that ages one
      if (connection.recovery_start != null) begin
        if (item.now.lo - connection.recovery_start.hi >= RECOVERY_AGE)
          connection.recovery_start = null;
        else if (item.now.hi - connection.recovery_start.lo >= RECOVERY_AGE)
          margin($sformatf("engine %0d conn %0d: age of the recovery period is undecided", item.engine,
                           item.connection));
      end

      // Step 1: acknowledgement
      acked = present & in_range;
      acked_bytes = 0;
      for (int i = 0; i < item.window_size; i++)
        if (acked[i]) begin
          ring_slot slot = connection.slots[slot_of(space, largest - i)];
          bit counted = 1;
          if (connection.recovery_start != null) begin
            int decision = decide_after(slot.send_time, connection.recovery_start);
            if (decision == UNDECIDED)
              margin($sformatf("engine %0d conn %0d: send time of %08h against the recovery start is undecided",
                               item.engine, item.connection, largest - i));
            counted = decision == DECIDED_TRUE;
          end
          if (counted)
            acked_bytes += slot.size;
        end

      // Step 2: RTT sample, when L and an ack-eliciting packet are newly acknowledged
      eliciting = 0;
      for (int i = 0; i < item.window_size; i++)
        if (acked[i] && connection.slots[slot_of(space, largest - i)].ack_eliciting)
          eliciting = 1;
      if (acked[0] && eliciting) begin
        time_span sent = connection.slots[slot_of(space, largest)].send_time;
        span_t latest;
        latest.lo = saturate(item.now.lo - sent.hi, RTT_LIMIT);
        latest.hi = saturate(item.now.hi - sent.lo, RTT_LIMIT);
        if (!connection.has_rtt) begin
          connection.has_rtt = 1;
          connection.min_rtt = latest;
          connection.smoothed_rtt = latest;
        end else begin
          longint delay = minimum(delay_ticks, config_registers.max_ack_delay);
          span_t adjusted;
          connection.min_rtt.lo = minimum(connection.min_rtt.lo, latest.lo);
          connection.min_rtt.hi = minimum(connection.min_rtt.hi, latest.hi);
          if (latest.lo - delay >= connection.min_rtt.hi)
            adjusted = make_span(latest.lo - delay, latest.hi - delay);
          else if (latest.hi - delay < connection.min_rtt.lo)
            adjusted = latest;
          else
            adjusted = make_span(maximum(latest.lo - delay, 0), latest.hi);
          connection.smoothed_rtt.lo = (7 * connection.smoothed_rtt.lo + adjusted.lo) / 8;
          connection.smoothed_rtt.hi = (7 * connection.smoothed_rtt.hi + adjusted.hi) / 8;
        end
        connection.latest_rtt = latest;
      end

      // Step 3: window growth, on every frame; a count carried over can grow cwnd with no new bytes
      if (!item.timer) begin
        if (connection.ssthresh == UNLIMITED || connection.cwnd < connection.ssthresh)
          connection.cwnd = saturate(connection.cwnd + acked_bytes, CWND_LIMIT);
        else begin
          longint count = connection.byte_count + acked_bytes;
          if (count >= connection.cwnd) begin
            connection.byte_count = saturate(count - connection.cwnd, CWND_LIMIT);
            connection.cwnd = saturate(connection.cwnd + config_registers.max_datagram, CWND_LIMIT);
          end else
            connection.byte_count = saturate(count, CWND_LIMIT);
        end
      end

      // Step 4: packet threshold
      lost = 0;
      for (int i = 3; i < item.window_size; i++)
        if (present[i] && !in_range[i])
          lost[i] = 1;

      // Step 5: time threshold with the RTT after step 2
      loss_delay.lo = loss_delay_of(maximum(connection.smoothed_rtt.lo, connection.latest_rtt.lo),
                                    config_registers.granularity);
      loss_delay.hi = loss_delay_of(maximum(connection.smoothed_rtt.hi, connection.latest_rtt.hi),
                                    config_registers.granularity);
      has_new_loss_time = 0;
      new_loss_time = make_span(0, 0);
      for (int i = 1; i <= 2; i++)
        if (i < item.window_size && present[i] && !in_range[i]) begin
          time_span sent = connection.slots[slot_of(space, largest - i)].send_time;
          longint elapsed_lo = item.now.lo - sent.hi;
          longint elapsed_hi = item.now.hi - sent.lo;
          bit is_lost;
          if (elapsed_lo >= loss_delay.hi)
            is_lost = 1;
          else if (elapsed_hi < loss_delay.lo)
            is_lost = 0;
          else begin
            margin($sformatf("engine %0d conn %0d: time threshold of %08h is undecided (elapsed %0d..%0d, delay %0d..%0d)",
                             item.engine, item.connection, largest - i, elapsed_lo, elapsed_hi,
                             loss_delay.lo, loss_delay.hi));
            is_lost = 0;
          end
          if (is_lost)
            lost[i] = 1;
          else begin
            span_t candidate = make_span(sent.lo + loss_delay.lo, sent.hi + loss_delay.hi);
            if (!has_new_loss_time) begin
              new_loss_time = candidate;
              has_new_loss_time = 1;
            end else begin
              new_loss_time.lo = minimum(new_loss_time.lo, candidate.lo);
              new_loss_time.hi = minimum(new_loss_time.hi, candidate.hi);
            end
          end
        end

      // Step 6: window reduction
      any_lost = lost != 0;
      if (any_lost) begin
        bit reduce;
        if (connection.recovery_start == null)
          reduce = 1;
        else begin
          int decision = DECIDED_FALSE;
          for (int i = 0; i < item.window_size; i++)
            if (lost[i]) begin
              int one = decide_after(connection.slots[slot_of(space, largest - i)].send_time,
                                     connection.recovery_start);
              if (one == DECIDED_TRUE)
                decision = DECIDED_TRUE;
              else if (one == UNDECIDED && decision == DECIDED_FALSE)
                decision = UNDECIDED;
            end
          if (decision == UNDECIDED)
            margin($sformatf("engine %0d conn %0d: window reduction against the recovery start is undecided",
                             item.engine, item.connection));
          reduce = decision == DECIDED_TRUE;
        end
        if (reduce) begin
          connection.recovery_start = item.now;
          connection.ssthresh = maximum(connection.cwnd / 2, config_registers.min_cwnd);
          connection.cwnd = connection.ssthresh;
          connection.byte_count = 0;
        end
      end

      // Step 7: commit
      for (int i = 0; i < item.window_size; i++)
        if (acked[i] || lost[i]) begin
          int slot_index = slot_of(space, largest - i);
          connection.slots[slot_index].in_flight = 0;
          item.freed[slot_index] = 1;
        end
      // A timer walk stores its new loss time although its largest is not above the stored one
      if (item.timer) begin
        connection.has_loss_time[space] = has_new_loss_time;
        connection.loss_time[space] = new_loss_time;
      end else if (!connection.has_largest[space] || serial_above(largest, connection.largest[space])) begin
        connection.has_largest[space] = 1;
        connection.largest[space] = largest;
        connection.has_loss_time[space] = has_new_loss_time;
        connection.loss_time[space] = new_loss_time;
      end

      // Step 8: event
      data = make_event(item.timer ? EVENT_TIMER : EVENT_ACK, space, item.connection, largest,
                        acked, lost, connection.window_units());
      push_expected(item.engine, data, item.timer ? next_group : 0, item);
    endfunction

    // Timer walks due at a stepped time; time stands still and nothing is in progress
    function int step_time(longint now_tick);
      int walks = 0;
      time_span now = new(now_tick, now_tick);
      next_group++;
      for (int e = 0; e < ENGINES; e++) begin
        for (int c = 0; c < CONNECTIONS; c++) begin
          connection_model connection = connections[e][c];
          int due_spaces = 0;
          if (!connection.open)
            continue;
          for (int s = 0; s < SPACES; s++) begin
            if (!connection.has_loss_time[s])
              continue;
            if (connection.loss_time[s].lo <= now_tick && connection.loss_time[s].hi > now_tick) begin
              margin($sformatf("engine %0d conn %0d space %0d: loss time %0d..%0d is undecided at tick %0d",
                               e, c, s, connection.loss_time[s].lo, connection.loss_time[s].hi, now_tick));
              continue;
            end
            if (connection.loss_time[s].hi <= now_tick) begin
              frame_item item = new();
              due_spaces++;
              if (due_spaces > 1)
                margin($sformatf("engine %0d conn %0d: two timer walks of one connection are due at once",
                                 e, c));
              item.engine = e;
              item.connection = c;
              item.space = s;
              item.timer = 1;
              item.in_window_valid = 1;
              item.largest = connection.largest[s];
              item.window_size = WINDOW;
              item.first_cycle = cycle;
              item.now = now;
              walk(item, 0, 0);
              pending[e].push_back(item);
              walks++;
              if (item.freed != 0)
                drain_port(e, item);
            end
          end
        end
      end
      return walks;
    endfunction

    // Loss times that free-running time may reach within a number of ticks
    function void check_timers_quiet(longint ticks_ahead);
      longint limit = tick_hi_at(cycle) + ticks_ahead;
      for (int e = 0; e < ENGINES; e++)
        for (int c = 0; c < CONNECTIONS; c++)
          if (connections[e][c].open)
            for (int s = 0; s < SPACES; s++)
              if (connections[e][c].has_loss_time[s] && connections[e][c].loss_time[s].lo <= limit)
                margin($sformatf("engine %0d conn %0d space %0d: loss time %0d may pass while time runs free",
                                 e, c, s, connections[e][c].loss_time[s].lo));
    endfunction

    // Observed event; returns an empty string when it matches
    function string observe_event(logic [127:0] data, longint event_cycle);
      int engine = data[127:125];
      int match = -1;
      expected_event item;
      string text;

      if (expected[engine].size() == 0) begin
        count_event(engine, data, event_cycle);
        return $sformatf("unexpected event: %s", event_text(data));
      end

      // Search the group at the head
      if (expected[engine][0].group == 0) begin
        if (expected[engine][0].data == data[124:0])
          match = 0;
      end else begin
        for (int i = 0; i < expected[engine].size() && expected[engine][i].group == expected[engine][0].group; i++)
          if (expected[engine][i].data == data[124:0]) begin
            match = i;
            break;
          end
      end
      if (match < 0) begin
        item = expected[engine][0];
        text = $sformatf("event mismatch (%s)\n  expected %s\n  seen     %s\n  frame    %s", item.source.label,
                         event_text({3'(engine), item.data}), event_text(data), beats_text(item.source.beats));
        void'(expected[engine].pop_front());
        complete(item.source, event_cycle);
        count_event(engine, data, event_cycle);
        return text;
      end
      item = expected[engine][match];
      expected[engine].delete(match);
      complete(item.source, event_cycle);
      count_event(engine, data, event_cycle);
      return "";
    endfunction

    // Count an event that left the block
    function void count_event(int engine, logic [127:0] data, longint event_cycle);
      int acked = population(data[73:42]);
      int lost = population(data[105:74]);
      if (acked > 0)
        void'(count(COUNTER_ACKED + engine, acked, event_cycle, event_cycle + 4));
      if (lost > 0)
        void'(count(COUNTER_LOST + engine, lost, event_cycle, event_cycle + 4));
    endfunction

    function bit released(command_item command);
      if (command.blocker == null)
        return 0;
      return !command.blocker.pending;
    endfunction

    // A frame's event left: narrow its time and release what waited on it
    function void complete(frame_item item, longint event_cycle);
      int engine = item.engine;
      item.event_cycle = event_cycle;
      item.now.hi = minimum(item.now.hi, tick_hi_at(event_cycle));
      while (pending[engine].size() > 0) begin
        frame_item head = pending[engine].pop_front();
        head.pending = 0;
        foreach (head.counter_entries[i])
          confirm(head.counter_entries[i], event_cycle + 4);
        if (head == item)
          break;
      end
      foreach (recent[engine][i]) begin
        command_item command = recent[engine][i];
        if (released(command)) begin
          command.blocker = null;
          if (command.arrival_cycle == NEVER)
            command.arrival_cycle = event_cycle + SEND_LATENCY;
          confirm(command.counter_entry, event_cycle + SEND_WRITE_LATENCY);
          if (!command.held) begin
            command.done_cycle = event_cycle + SEND_LATENCY;
            if (command.send_time != null)
              if (command.send_time.hi == NEVER)
                command.send_time.hi = tick_hi_at(event_cycle) + ticks_in(2 * SEND_LATENCY);
          end
        end
      end
      if (port_blocker[engine] != null)
        if (!port_blocker[engine].pending)
          port_blocker[engine] = null;
    endfunction

    // Every in-flight record of a connection was surely written before a cycle
    function bit sends_settled(int engine, int connection, longint at_cycle);
      connection_model model_connection = connections[engine][connection];
      longint limit = tick_lo_at(at_cycle - NOW_LATENCY);
      foreach (model_connection.slots[i])
        if (model_connection.slots[i].in_flight && model_connection.slots[i].send_time.hi > limit)
          return 0;
      foreach (port_queue[engine][i])
        if (port_queue[engine][i].connection == connection)
          return 0;
      return 1;
    endfunction

    // A send at this cycle compares surely with the recovery start
    function bit send_time_decided(int engine, int connection, longint at_cycle);
      time_span start = connections[engine][connection].recovery_start;
      if (start == null)
        return 1;
      if (tick_lo_at(at_cycle - NOW_LATENCY) > start.hi)
        return 1;
      if (!time_running && tick_hi_at(at_cycle) <= start.lo)
        return 1;
      return 0;
    endfunction

    // A frame of this connection is still in progress
    function bit connection_busy(int engine, int connection);
      foreach (pending[engine][i])
        if (pending[engine][i].pending && pending[engine][i].connection == connection)
          return 1;
      return 0;
    endfunction

    // Everything the bench put in has come out
    function bit quiet();
      for (int e = 0; e < ENGINES; e++) begin
        if (expected[e].size() > 0)
          return 0;
        if (port_queue[e].size() > 0)
          return 0;
      end
      return 1;
    endfunction

    // Close every open bound at a quiet point
    function void settle(longint at_cycle);
      for (int e = 0; e < ENGINES; e++) begin
        foreach (pending[e][i])
          pending[e][i].pending = 0;
        pending[e].delete();
        foreach (recent[e][i])
          if (recent[e][i].send_time != null)
            if (recent[e][i].send_time.hi == NEVER)
              recent[e][i].send_time.hi = tick_hi_at(at_cycle);
        recent[e].delete();
        port_blocker[e] = null;
      end
      confirm_all(at_cycle);
    endfunction

    // Clear windows of the counters
    longint clear_lo[COUNTERS];
    longint clear_hi[COUNTERS];

    function void clear_counter(int counter, longint lo_cycle, longint hi_cycle);
      clear_lo[counter] = lo_cycle;
      clear_hi[counter] = hi_cycle;
    endfunction

    // Core reset clears every counter
    function void clear_all_counters();
      changes.delete();
      for (int i = 0; i < COUNTERS; i++) begin
        clear_lo[i] = -1;
        clear_hi[i] = -1;
      end
    endfunction

    // Bounds of a counter read between two cycles
    function void counter_bounds(int counter, longint read_lo, longint read_hi,
                                 output longint lo, output longint hi);
      lo = total(counter, read_lo, 0);
      hi = total(counter, read_hi, 1);
      if (clear_hi[counter] >= 0) begin
        lo -= total(counter, clear_hi[counter] - 1, 1);
        hi -= total(counter, clear_lo[counter] - 1, 0);
      end
      if (lo < 0)
        lo = 0;
    endfunction

    // Register read; counters, STATUS and TIME are the bench's
    function void register_read(int address, output logic [31:0] data, output logic [1:0] response);
      data = 0;
      response = 0;
      case (address)
        REGISTER_ID: data = IDENTIFIER;
        REGISTER_INIT_CWND: data = config_registers.init_cwnd;
        REGISTER_MIN_CWND: data = config_registers.min_cwnd;
        REGISTER_MAX_DATAGRAM: data = config_registers.max_datagram;
        REGISTER_INIT_RTT: data = config_registers.init_rtt;
        REGISTER_MAX_ACK_DELAY: data = config_registers.max_ack_delay;
        REGISTER_GRANULARITY: data = config_registers.granularity;
        REGISTER_ACK_DELAY_EXP: data = config_registers.ack_delay_exp;
        REGISTER_STATUS, REGISTER_TIME, REGISTER_FRAMES, REGISTER_BAD_FRAMES: data = 0;
        default: begin
          if (counter_of(address) < 0)
            response = 2;
        end
      endcase
    endfunction

    // Counter number of a register address, or -1
    function int counter_of(int address);
      if (address == REGISTER_FRAMES)
        return COUNTER_FRAMES;
      if (address == REGISTER_BAD_FRAMES)
        return COUNTER_BAD_FRAMES;
      if (address >= REGISTER_ENGINE_BASE && address < REGISTER_ENGINE_BASE + 16 * ENGINES && address % 4 == 0) begin
        int engine = (address - REGISTER_ENGINE_BASE) / 16;
        case ((address - REGISTER_ENGINE_BASE) % 16)
          0: return COUNTER_ACKED + engine;
          4: return COUNTER_LOST + engine;
          8: return COUNTER_HELD + engine;
          12: return COUNTER_DROPPED + engine;
          default: return -1;
        endcase
      end
      return -1;
    endfunction

    // Register write; returns the response, and whether it clears a counter
    function logic [1:0] register_write(int address, logic [31:0] data, logic [3:0] strobe, output int cleared);
      logic [31:0] merged;
      logic [31:0] old_value;
      logic [1:0] response;
      longint width_mask;
      cleared = -1;
      response = 0;
      register_read(address, old_value, response);
      for (int b = 0; b < 4; b++)
        merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
      case (address)
        REGISTER_INIT_CWND: config_registers.init_cwnd = merged[23:0];
        REGISTER_MIN_CWND: config_registers.min_cwnd = merged[23:0];
        REGISTER_MAX_DATAGRAM: config_registers.max_datagram = merged[13:0];
        REGISTER_INIT_RTT: config_registers.init_rtt = merged[27:0];
        REGISTER_MAX_ACK_DELAY: config_registers.max_ack_delay = merged[23:0];
        REGISTER_GRANULARITY: config_registers.granularity = merged[23:0];
        // Bits above the field are dropped before the clamp
        REGISTER_ACK_DELAY_EXP: config_registers.ack_delay_exp = (merged[4:0] > 20) ? 20 : merged[4:0];
        REGISTER_ID, REGISTER_STATUS, REGISTER_TIME: response = 2;
        default: begin
          int counter = counter_of(address);
          if (counter < 0)
            response = 2;
          else if (strobe != 0)
            cleared = counter;
        end
      endcase
      return response;
    endfunction
  endclass

endpackage
