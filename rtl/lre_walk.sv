// Walk control

module lre_walk
  import lre_pkg::*;
  import lre_engine_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  // Range buffer head
  input  logic            head_valid,
  input  range_t          head,
  output logic            head_pop,
  output logic            head_dropped,

  // Connection state and the sent port's check and apply stages
  input  logic [63:0]     open,
  input  logic            check_waiting,
  input  logic [5:0]      check_connection,
  input  logic            row_turn,
  input  logic            apply_valid,
  input  logic            apply_go,
  input  logic [5:0]      apply_connection,
  input  logic [7:0]      bank_reserved,

  // Conditions for the first step of a frame
  input  logic            first_hazard,
  input  logic            commit_port_busy,
  input  logic            apply_open,
  input  logic            space_port_busy,
  input  logic            event_credit,
  input  logic            recovery_open,

  // Flight-map row of the frame, read at its first step, and a commit of the
  // frame's connection in this cycle with the bits it keeps
  input  logic [31:0]     flight_row,
  input  logic            row_commit,
  input  logic [31:0]     row_keep,

  // The flight-map read port serves the first step in this cycle, and the command in the
  // apply stage waits a cycle for it
  output logic            row_read,
  output logic            command_yield,

  // Lowest position of the head's window that can hold a packet in flight
  input  logic [4:0]      floor,

  // Timer walk
  input  logic            probe_busy,
  input  logic            timer_start,
  input  logic [5:0]      timer_connection,
  input  logic [1:0]      timer_space,
  input  logic [31:0]     timer_largest,

  // Step issued to S2
  output logic            step_valid,
  output step_t           step,
  output logic [31:0]     step_row,
  output logic [7:0]      bank_read,
  output logic [7:0][7:0] bank_address,
  output logic            frame_read,

  // Frame in progress
  output logic            frame_active,
  output logic [5:0]      frame_connection,
  output logic [1:0]      frame_space,
  output logic            frame_loading,
  output logic            idle
);

  localparam int W = WALK_WIDTH;
  localparam logic [6:0] STEP = 7'(W);

  // Current descriptor
  logic        current_valid;
  logic [19:0] current_top;
  logic [6:0]  current_remaining;
  logic [6:0]  current_range;
  logic [6:0]  current_offset;
  logic        current_last;
  logic        current_good;

  // Current frame
  logic        frame_more;
  logic        frame_started;
  logic        drop_mode;
  logic [31:0] frame_largest;
  logic [23:0] frame_ack_delay;
  logic        frame_timer;
  logic [31:0] frame_row;
  logic [4:0]  frame_floor;

  logic        whole_left;
  logic        floor_reached;
  logic        descriptor_done;
  logic [3:0]  lanes;
  logic [3:0]  range_lanes;
  logic [7:0]  bank_needed;
  logic        conflict;
  logic        command_conflict;
  logic        first_step;
  logic        first_pending;
  logic        first_waited;
  logic        other_hold;
  logic        turn_hold;
  logic        read_only;
  logic        issue;
  logic        advance;
  logic        slot_free;
  logic        head_held;
  logic        head_examine;
  logic        new_frame;
  logic        drop_first;
  logic        continue_frame;
  logic        drop_rest;
  logic [6:0]  head_count;
  logic [6:0]  head_range;
  logic [31:0] head_distance;
  logic [6:0]  head_offset;

  // Lanes of this step; a descriptor ends early once its step reaches the floor
  assign whole_left = (current_remaining <= STEP);
  assign floor_reached = ({1'b0, current_offset} + 8'(W - 1)) >= {3'd0, frame_floor};
  assign descriptor_done = whole_left || floor_reached;
  assign lanes = whole_left ? current_remaining[3:0] : 4'(W);
  assign range_lanes = (current_range >= STEP) ? 4'(W) : current_range[3:0];

  // Bank addresses
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] lane;
      logic [1:0] number_bits;
      lane = current_top[2:0] - 3'(b);
      number_bits = current_top[4:3] - {1'b0, (3'(b) > current_top[2:0])};
      bank_needed[b] = ({1'b0, lane} < lanes);
      bank_address[b] = {frame_connection, number_bits + frame_space};
    end
  end

  // Issue the step when its banks and, on a first step, its memories and the flight-map
  // read port are free. A first step that has waited a cycle for nothing but a command of
  // another connection that took its bank, the context port or the read port goes ahead of
  // the next such command: a SEND's turn at the read port passes, and a command in the apply
  // stage that would hold the step waits a cycle. A step thus never waits two cycles in a
  // row for nothing but commands of other connections.
  assign first_step = !frame_started;
  assign first_pending = current_valid && first_step;
  assign other_hold = first_hazard || commit_port_busy || space_port_busy || !event_credit;
  assign turn_hold = row_turn && !first_waited;
  assign command_conflict = |(bank_needed & bank_reserved) && !read_only;
  assign command_yield = first_pending && first_waited && !other_hold && (command_conflict || apply_open);
  assign conflict = command_conflict && !command_yield;
  assign issue = current_valid && !conflict &&
                 (!first_step || (!other_hold && !turn_hold && !(apply_open && !command_yield)));

  // Read only the memories on the first step of a frame in recovery, so that
  // the compare row finds the recovery start in a register
  assign read_only = first_step && recovery_open;
  assign advance = issue && !read_only;

  // Take the next descriptor. A frame does not start while a command of its connection
  // waits at the sent port's head or is being applied, so that frames of one connection
  // cannot hold its commands for good.
  assign slot_free = !current_valid || (advance && descriptor_done);
  assign head_held = (apply_valid && (apply_connection == head.connection)) ||
                     (check_waiting && (check_connection == head.connection));
  assign head_examine = head_valid && !probe_busy;
  assign new_frame = head_examine && head.first && !head_held && open[head.connection] && slot_free;
  assign drop_first = head_examine && head.first && !head_held && !open[head.connection];
  assign continue_frame = head_examine && !head.first && frame_more && !drop_mode && slot_free;
  assign drop_rest = head_examine && !head.first && (drop_mode || !frame_more);
  assign head_pop = new_frame || drop_first || continue_frame || drop_rest;
  assign head_dropped = drop_first || drop_rest;

  // Descriptor lengths
  assign head_count = {2'd0, head.range_length_m1} + {2'd0, head.gap_length} + 7'd1;
  assign head_range = {2'd0, head.range_length_m1} + 7'd1;
  assign head_distance = frame_largest - head.high;
  assign head_offset = (head_distance[31:6] == 26'd0) ? {1'b0, head_distance[5:0]} : 7'd127;

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      frame_more <= 1'b0;
      frame_started <= 1'b0;
      drop_mode <= 1'b0;
      first_waited <= 1'b0;
    end else begin
      first_waited <= first_pending && !issue && !other_hold &&
                      ((apply_go && (command_conflict || apply_open)) || turn_hold);

      if (timer_start || new_frame || continue_frame) begin
        current_valid <= 1'b1;
      end else if (advance && descriptor_done) begin
        current_valid <= 1'b0;
      end

      if (timer_start) begin
        frame_more <= 1'b0;
      end else if (new_frame || continue_frame) begin
        frame_more <= !head.last;
      end

      if (timer_start || new_frame) begin
        frame_started <= 1'b0;
      end else if (issue) begin
        frame_started <= 1'b1;
      end

      if (drop_first) begin
        drop_mode <= !head.last;
      end else if (drop_rest && head.last) begin
        drop_mode <= 1'b0;
      end
    end
  end

  // Descriptor and frame registers
  always_ff @(posedge clk) begin
    if (timer_start) begin
      current_top <= timer_largest[19:0];
      // Count a whole window below a largest under 32 too, because the numbers below
      // it wrap to 2^32 - 1; the tag check passes over slots that were never sent
      current_remaining <= 7'd32;
      current_range <= 7'd0;
      current_offset <= 7'd0;
      current_last <= 1'b1;
      current_good <= 1'b1;
    end else if (new_frame || continue_frame) begin
      current_top <= head.high[19:0];
      current_remaining <= head_count;
      current_range <= head_range;
      current_offset <= new_frame ? 7'd0 : head_offset;
      current_last <= head.last;
      current_good <= head.good;
    end else if (advance) begin
      current_top <= current_top - 20'(W);
      current_remaining <= current_remaining - STEP;
      current_range <= (current_range > STEP) ? (current_range - STEP) : 7'd0;
      current_offset <= current_offset[6] ? current_offset : (current_offset + STEP);
    end

    // The row follows the commits of the frame's connection that come after its read
    if (issue && first_step) begin
      frame_row <= flight_row;
    end else if (row_commit) begin
      frame_row <= frame_row & row_keep;
    end

    // A timer walk needs only the two packets below the stored largest
    if (timer_start) begin
      frame_floor <= 5'd2;
    end else if (new_frame) begin
      frame_floor <= floor;
    end

    if (timer_start) begin
      frame_connection <= timer_connection;
      frame_space <= timer_space;
      frame_largest <= timer_largest;
      frame_ack_delay <= 24'd0;
      frame_timer <= 1'b1;
    end else if (new_frame) begin
      frame_connection <= head.connection;
      frame_space <= head.space;
      frame_largest <= head.high;
      frame_ack_delay <= head.ack_delay;
      frame_timer <= 1'b0;
    end
  end

  // Step
  assign step_valid = issue;
  always_comb begin
    step.connection = frame_connection;
    step.space = frame_space;
    step.top = current_top;
    step.lanes = read_only ? 4'd0 : lanes;
    step.range_lanes = range_lanes;
    step.offset = current_offset;
    step.frame_first = first_step;
    step.frame_last = descriptor_done && current_last && !read_only;
    step.good = current_good;
    step.timer = frame_timer;
    step.largest = frame_largest;
    step.ack_delay = frame_ack_delay;
  end
  assign bank_read = bank_needed & {8{advance}};

  // Only commits of older frames change the frame's row until it commits, so the
  // row read at the first step serves every step, and the read port is free for the
  // sent port
  assign row_read = first_pending && !turn_hold;
  assign step_row = first_step ? flight_row : (row_commit ? (frame_row & row_keep) : frame_row);
  assign frame_read = issue && first_step;

  // Status
  assign frame_active = current_valid || frame_more;
  assign frame_loading = new_frame;
  assign idle = !current_valid && !frame_more && !drop_mode && !head_valid;

endmodule
