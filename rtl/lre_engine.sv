// Loss-recovery engine

module lre_engine
  import lre_pkg::*;
  import lre_engine_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // Range descriptors
  input  logic                         range_valid,
  input  logic [RANGE_BITS-1:0]        range_data,
  output logic                         range_credit,
  output logic                         range_dropped,

  // Sent-port commands
  input  logic                         sent_valid,
  output logic                         sent_ready,
  input  logic [SENT_BITS-1:0]         sent_data,
  output logic                         sent_held,
  output logic                         sent_dropped,

  // Events
  output logic                         evt_valid,
  input  logic                         evt_ready,
  output logic [ENGINE_EVENT_BITS-1:0] evt_data,

  // Configuration
  input  logic [23:0]                  cfg_init_cwnd,
  input  logic [23:0]                  cfg_min_cwnd,
  input  logic [13:0]                  cfg_max_datagram,
  input  logic [27:0]                  cfg_init_rtt,
  input  logic [23:0]                  cfg_max_ack_delay,
  input  logic [23:0]                  cfg_granularity,

  // Timebase
  input  logic [31:0]                  now,

  // Scan
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

  localparam int EVENT_SLOTS = 4;

  logic clk;

  assign clk = core_clk;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Port registers

  logic        reset_n;
  logic        reset;
  logic [31:0] now_q;
  logic [23:0] init_cwnd;
  logic [23:0] min_cwnd;
  logic [13:0] max_datagram;
  logic [27:0] init_rtt;
  logic [23:0] max_ack_delay;
  logic [23:0] granularity;

  always_ff @(posedge clk) begin
    reset_n <= core_rst_n;
    now_q <= now;
    init_cwnd <= cfg_init_cwnd;
    min_cwnd <= cfg_min_cwnd;
    max_datagram <= cfg_max_datagram;
    init_rtt <= cfg_init_rtt;
    max_ack_delay <= cfg_max_ack_delay;
    granularity <= cfg_granularity;
  end

  assign reset = !reset_n;

  // Signals

  // Range buffer and walk control
  logic            head_valid;
  range_t          head;
  logic            head_pop;
  logic            head_dropped;
  logic            step_valid;
  step_t           step;
  logic [7:0]      walk_bank_read;
  logic [7:0][7:0] walk_bank_address;
  logic            frame_read;
  logic            frame_active;
  logic [5:0]      frame_connection;
  logic [1:0]      frame_space;
  logic            frame_loading;
  logic            walk_idle;
  logic            first_hazard;
  logic            commit_same;
  logic [31:0]     walk_keep;
  logic [31:0]     walk_row;
  logic            walk_recovery_open;
  logic [4:0]      walk_floor;

  // Compare pipeline
  logic              s2_valid;
  logic [5:0]        s2_connection;
  logic [31:0]       s2_keep;
  logic              s2_recovery_open;
  bank_check_t [7:0] s2_checks;
  step_info_t        s2_info;
  logic [23:0]       s2_ack_delay;
  logic              s3_valid;
  step_info_t        s3_info;
  logic              s3_after_next;
  logic              s3_after_commit;
  logic [31:0]       s3_keep;
  logic              s3_reduce;
  bank_result_t [7:0] s3_results;
  sample_t           s3_sample;
  candidate_t        s3_candidate1;
  candidate_t        s3_candidate2;
  context_t          frame_context;
  logic [31:0]       frame_stored_largest;
  logic [31:0]       frame_now;
  logic [31:0]       frame_now_delayed;
  logic [27:0]       frame_saturated_adjusted;
  logic              s4_valid;
  logic [5:0]        s4_connection;
  logic              s4_candidates;
  logic              summary_valid;
  frame_summary_t    summary;

  // Update stages
  logic [2:0]        update_valid;
  logic [2:0][5:0]   update_connection;
  logic [1:0]        update_space;
  logic              commit;
  logic              commit_space_write;
  logic              commit_new_largest;
  logic [5:0]        commit_connection;
  logic [1:0]        commit_space;
  logic [31:0]       commit_keep;
  context_t          commit_context;
  space_state_t      commit_space_state;
  logic              commit_next;
  logic              commit_space_next;
  logic [5:0]        commit_next_connection;
  logic [1:0]        commit_next_space;
  logic [31:0]       commit_next_clear;
  logic              commit_next_reduce;
  logic              commit_next_candidates;
  logic              commit_loss_armed;
  logic              commit_recovery_open;
  logic              commit_reduce;
  logic              event_push;
  engine_event_t     event_data;
  logic              event_departed;

  // Sent port
  logic [5:0]        check_connection;
  logic [1:0]        check_kind;
  logic              row_read;
  logic              command_yield;
  logic [31:0]       step_row;
  logic              check_busy;
  logic              check_waiting;
  logic              check_turn;
  logic              apply_valid;
  logic              apply_go;
  logic [1:0]        apply_kind;
  logic [5:0]        apply_connection;
  logic [4:0]        apply_slot;
  logic [2:0]        apply_bank;
  logic [7:0]        apply_address;
  logic [13:0]       apply_size;
  logic              apply_ack_eliciting;
  logic [1:0]        apply_space;
  logic [14:0]       apply_tag;
  logic              apply_send;
  logic              apply_open;

  // Timer scan
  logic              probe_issue;
  logic [5:0]        probe_connection;
  logic [1:0]        probe_space;
  logic              probe_busy;
  logic [2:0]        probe_valid;
  logic [2:0][5:0]   probe_stage_connection;
  logic              probe_blocked;
  logic              timer_start;
  logic [5:0]        timer_connection;
  logic [1:0]        timer_space;
  logic [31:0]       timer_largest;
  logic              age_clear;

  // Connection flags
  logic [63:0]       open;
  logic [255:0]      largest_stored;
  logic [255:0]      loss_armed;
  logic [63:0]       recovery_open;

  // Flight map
  logic [31:0]       flight_row;
  logic              flight_update;
  logic [5:0]        flight_update_row;
  logic [31:0]       flight_keep;
  logic [31:0]       flight_set;

  // Memories
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][7:0]   bank_address;
  logic [63:0]       bank_write_data;
  logic [7:0][63:0]  bank_read_data;
  logic [7:0]        bank_reserved;
  logic              context_enable;
  logic              context_write;
  logic [5:0]        context_address;
  logic              context_commit;
  context_t          open_context;
  logic [255:0]      context_read_data;
  context_t          context_read;
  logic              space_enable;
  logic              space_write;
  logic [7:0]        space_address;
  space_state_t      space_read_data;

  // Frame credits
  logic [2:0]        frames_in_flight;
  logic              event_credit;

  // Range buffer

  lre_range_buffer u_range_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .range_valid  (range_valid),
    .range_data   (range_data),
    .range_credit (range_credit),
    .head_valid   (head_valid),
    .head         (head),
    .head_pop     (head_pop)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      range_dropped <= 1'b0;
    end else begin
      range_dropped <= head_dropped;
    end
  end

  // Walk control (S1)

  // Hold a frame's first step while an older frame of its connection is in S2 or S3,
  // or in S4 with packets left to the time threshold. Its compare then meets that
  // frame in S6 or later, when every flight bit the frame clears is known. A frame in
  // S6 holds the memory port, so the step goes beside its commit at the latest. A
  // first step also waits for a command of its connection in the apply stage, because
  // a SEND or RETIRE may pass the probe that starts a timer walk.
  assign first_hazard =
    (apply_valid && (apply_connection == frame_connection)) ||
    (s2_valid && (s2_connection == frame_connection)) ||
    (s3_valid && (s3_info.connection == frame_connection)) ||
    (s4_valid && (s4_connection == frame_connection) && s4_candidates);

  // A first step may issue beside the S7 commit of its connection. The commit
  // writes both memories before the step reads them, but the flight-map row and
  // the recovery flag are taken here as the commit leaves them.
  assign commit_same = commit && (commit_connection == frame_connection);
  assign walk_keep = commit_same ? commit_keep : 32'hFFFF_FFFF;
  assign walk_row = flight_row & walk_keep;
  assign walk_recovery_open = recovery_open[frame_connection] || (commit_same && commit_recovery_open);

  assign event_credit = (frames_in_flight != 3'(EVENT_SLOTS));
  assign apply_send = apply_valid && (apply_kind == SENT_SEND);
  assign apply_open = apply_valid && (apply_kind == SENT_OPEN);

  lre_walk u_walk (
    .clk               (clk),
    .reset             (reset),
    .head_valid        (head_valid),
    .head              (head),
    .head_pop          (head_pop),
    .head_dropped      (head_dropped),
    .open              (open),
    .check_waiting     (check_waiting),
    .check_connection  (check_connection),
    .row_turn          (check_turn),
    .apply_valid       (apply_valid),
    .apply_go          (apply_go),
    .apply_connection  (apply_connection),
    .bank_reserved     (bank_reserved),
    .first_hazard      (first_hazard),
    .commit_port_busy  (commit_next),
    .apply_open        (apply_open),
    .space_port_busy   (commit_space_next),
    .event_credit      (event_credit),
    .recovery_open     (walk_recovery_open),
    .probe_busy        (probe_busy),
    .flight_row        (walk_row),
    .row_commit        (commit_same),
    .row_keep          (walk_keep),
    .row_read          (row_read),
    .command_yield     (command_yield),
    .floor             (walk_floor),
    .timer_start       (timer_start),
    .timer_connection  (timer_connection),
    .timer_space       (timer_space),
    .timer_largest     (timer_largest),
    .step_valid        (step_valid),
    .step              (step),
    .step_row          (step_row),
    .bank_read         (walk_bank_read),
    .bank_address      (walk_bank_address),
    .frame_read        (frame_read),
    .frame_active      (frame_active),
    .frame_connection  (frame_connection),
    .frame_space       (frame_space),
    .frame_loading     (frame_loading),
    .idle              (walk_idle)
  );

  // Walk floor of the head's connection. Only a commit that stores a new largest writes a
  // copy, because a timer walk of a pair without one would take the place of another pair's.
  lre_walk_floor u_walk_floor (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .write            (commit_new_largest && (commit_space != 2'd3)),
    .write_connection (commit_connection),
    .write_space      (commit_space),
    .write_largest    (commit_space_state.largest[21:0]),
    .clear            (apply_go && (apply_kind == SENT_OPEN)),
    .clear_connection (apply_connection),
    .connection       (head.connection),
    .space            (head.space),
    .largest          (head.high[21:0]),
    .floor            (walk_floor)
  );

  // Frames between their first step and their event
  always_ff @(posedge clk) begin
    if (reset) begin
      frames_in_flight <= 3'd0;
    end else begin
      frames_in_flight <= frames_in_flight + {2'd0, frame_read} - {2'd0, event_departed};
    end
  end

  // Compare pipeline (S2 to S4)

  lre_lane_setup u_lane_setup (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .step_valid     (step_valid),
    .step           (step),
    .flight_row     (step_row),
    .max_ack_delay  (max_ack_delay),
    .row_keep       (s2_keep),
    .out_valid      (s2_valid),
    .out_connection (s2_connection),
    .checks         (s2_checks),
    .info           (s2_info),
    .ack_delay      (s2_ack_delay)
  );

  // Commits of the step's connection that come after its row was read
  assign s2_keep = (commit && (commit_connection == s2_connection)) ? commit_keep : 32'hFFFF_FFFF;
  assign s2_recovery_open = recovery_open[s2_connection] ||
                            (commit && (commit_connection == s2_connection) && commit_recovery_open);
  assign s3_after_next = commit_next && (commit_next_connection == s3_info.connection);
  assign s3_after_commit = commit && (commit_connection == s3_info.connection);
  assign s3_keep = (s3_after_next ? ~commit_next_clear : 32'hFFFF_FFFF) &
                   (s3_after_commit ? commit_keep : 32'hFFFF_FFFF);
  assign s3_reduce = (s3_after_next && commit_next_reduce) || (s3_after_commit && commit_reduce);

`ifndef SYNTHESIS
  // Simulation check of the first-step hold: a compare never meets an older frame of
  // its connection whose time threshold is still open
  always @(posedge clk) begin
    if (!reset && s3_valid && s3_after_next && commit_next_candidates) begin
      $fatal(1, "%m: a compare of connection %0d meets its older frame before the time threshold", s3_info.connection);
    end
  end
`endif

  assign context_read = context_t'(context_read_data[CONTEXT_BITS-1:0]);

  lre_compare_row u_compare_row (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .now                      (now_q),
    .in_valid                 (s2_valid),
    .in_checks                (s2_checks),
    .in_info                  (s2_info),
    .in_ack_delay             (s2_ack_delay),
    .in_recovery_open         (s2_recovery_open),
    .bank_data                (bank_read_data),
    .context_data             (context_read),
    .stored_largest           (space_read_data.largest),
    .older_keep               (s3_keep),
    .older_reduce             (s3_reduce),
    .commit                   (commit),
    .commit_connection        (commit_connection),
    .commit_space_write       (commit_space_write),
    .commit_space             (commit_space),
    .commit_context           (commit_context),
    .commit_largest           (commit_space_state.largest),
    .out_valid                (s3_valid),
    .info                     (s3_info),
    .results                  (s3_results),
    .sample                   (s3_sample),
    .candidate1               (s3_candidate1),
    .candidate2               (s3_candidate2),
    .frame_context            (frame_context),
    .frame_stored_largest     (frame_stored_largest),
    .frame_now                (frame_now),
    .frame_now_delayed        (frame_now_delayed),
    .frame_saturated_adjusted (frame_saturated_adjusted)
  );

  lre_step_accumulate u_step_accumulate (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .in_valid                 (s3_valid),
    .in_info                  (s3_info),
    .in_results               (s3_results),
    .in_sample                (s3_sample),
    .in_candidate1            (s3_candidate1),
    .in_candidate2            (s3_candidate2),
    .frame_now                (frame_now),
    .frame_now_delayed        (frame_now_delayed),
    .frame_saturated_adjusted (frame_saturated_adjusted),
    .stage_valid              (s4_valid),
    .stage_connection         (s4_connection),
    .stage_candidates         (s4_candidates),
    .out_valid                (summary_valid),
    .summary                  (summary)
  );

  // Update stages (S5 to S7)

  lre_frame_update u_frame_update (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .now                   (now_q),
    .min_cwnd              (min_cwnd),
    .max_datagram          (max_datagram),
    .granularity           (granularity),
    .in_valid              (summary_valid),
    .in_summary            (summary),
    .in_context            (frame_context),
    .in_stored_largest     (frame_stored_largest),
    .largest_stored        (largest_stored[{update_connection[0], update_space}]),
    .recovery_open         (recovery_open[update_connection[0]]),
    .stage_valid           (update_valid),
    .stage_connection      (update_connection),
    .update_space          (update_space),
    .commit_next           (commit_next),
    .commit_space_next     (commit_space_next),
    .commit_next_connection  (commit_next_connection),
    .commit_next_space     (commit_next_space),
    .commit_next_clear     (commit_next_clear),
    .commit_next_reduce    (commit_next_reduce),
    .commit_next_candidates  (commit_next_candidates),
    .commit                (commit),
    .commit_space_write    (commit_space_write),
    .commit_new_largest    (commit_new_largest),
    .commit_connection     (commit_connection),
    .commit_space          (commit_space),
    .commit_keep           (commit_keep),
    .commit_context        (commit_context),
    .commit_space_state    (commit_space_state),
    .commit_loss_armed     (commit_loss_armed),
    .commit_recovery_open  (commit_recovery_open),
    .commit_reduce         (commit_reduce),
    .event_valid           (event_push),
    .event_data            (event_data)
  );

  lre_event_queue #(.SLOTS(EVENT_SLOTS)) u_event_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (event_push),
    .push_data (event_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .evt_data  (evt_data),
    .departed  (event_departed)
  );

  // Sent port

  // Hold a command while a frame or walk of its connection is in progress, from the cycle
  // in which a probe starts the walk. An OPEN also waits for every probe of its connection,
  // which would otherwise start a walk on the old state. An OPEN never follows another OPEN,
  // nor a SEND another SEND while a walk is in progress, so that a run of commands leaves
  // the context port to the probes and the ring banks to the walk every other cycle.
  assign check_busy =
    (frame_active && (frame_connection == check_connection)) ||
    (frame_loading && (head.connection == check_connection)) ||
    (s2_valid && (s2_connection == check_connection)) ||
    (s3_valid && (s3_info.connection == check_connection)) ||
    (s4_valid && (s4_connection == check_connection)) ||
    (update_valid[0] && (update_connection[0] == check_connection)) ||
    (update_valid[1] && (update_connection[1] == check_connection)) ||
    (update_valid[2] && (update_connection[2] == check_connection)) ||
    (timer_start && (timer_connection == check_connection)) ||
    ((check_kind == SENT_SEND) && apply_send && frame_active) ||
    ((check_kind == SENT_OPEN) && (apply_open ||
      (probe_issue && (probe_connection == check_connection)) ||
      (probe_valid[0] && (probe_stage_connection[0] == check_connection)) ||
      (probe_valid[1] && (probe_stage_connection[1] == check_connection)) ||
      (probe_valid[2] && (probe_stage_connection[2] == check_connection))));

  lre_sent_port u_sent_port (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .sent_valid          (sent_valid),
    .sent_ready          (sent_ready),
    .sent_data           (sent_data),
    .sent_held           (sent_held),
    .sent_dropped        (sent_dropped),
    .check_connection    (check_connection),
    .check_kind          (check_kind),
    .check_available     (!row_read),
    .check_row           (flight_row),
    .check_busy          (check_busy),
    .check_commit        (commit && (commit_connection == check_connection)),
    .open                (open),
    .check_waiting       (check_waiting),
    .check_turn          (check_turn),
    .apply_stall         (commit || (apply_open && commit_next) || command_yield),
    .apply_valid         (apply_valid),
    .apply_go            (apply_go),
    .apply_kind          (apply_kind),
    .apply_connection    (apply_connection),
    .apply_slot          (apply_slot),
    .apply_bank          (apply_bank),
    .apply_address       (apply_address),
    .apply_size          (apply_size),
    .apply_ack_eliciting (apply_ack_eliciting),
    .apply_space         (apply_space),
    .apply_tag           (apply_tag)
  );

`ifndef SYNTHESIS
  // Simulation check of the wait at the head: behind a command other than a held SEND that
  // has waited, no frame or probe of its connection starts, and the command leaves within
  // 10 cycles of reaching the head or within 2 cycles of its connection's last commit
  logic check_own;
  int   head_age;
  int   own_age;
  bit   head_held_seen;

  assign check_own =
    (frame_active && (frame_connection == check_connection)) ||
    (frame_loading && (head.connection == check_connection)) ||
    (s2_valid && (s2_connection == check_connection)) ||
    (s3_valid && (s3_info.connection == check_connection)) ||
    (s4_valid && (s4_connection == check_connection)) ||
    (update_valid[0] && (update_connection[0] == check_connection)) ||
    (update_valid[1] && (update_connection[1] == check_connection)) ||
    (update_valid[2] && (update_connection[2] == check_connection)) ||
    (timer_start && (timer_connection == check_connection)) ||
    (probe_issue && (probe_connection == check_connection)) ||
    (probe_valid[0] && (probe_stage_connection[0] == check_connection)) ||
    (probe_valid[1] && (probe_stage_connection[1] == check_connection)) ||
    (probe_valid[2] && (probe_stage_connection[2] == check_connection));

  always @(posedge clk) begin
    if (!reset && u_sent_port.head_valid && (head_age > 0) && !head_held_seen &&
        ((frame_loading && (head.connection == check_connection)) ||
         (probe_issue && (probe_connection == check_connection)))) begin
      $fatal(1, "%m: a frame or probe of connection %0d starts while a command of it waits at the sent port's head",
             check_connection);
    end
    if (reset || !u_sent_port.head_valid || u_sent_port.pop) begin
      if (!reset && u_sent_port.pop && !u_sent_port.drop && !head_held_seen && (head_age > 10) &&
          !check_own && (own_age >= 2)) begin
        $fatal(1, "%m: a command of connection %0d left the sent port's head %0d cycles after it arrived and %0d after its connection's last work",
               check_connection, head_age, own_age + 1);
      end
      head_age <= 0;
      own_age <= 1000;
      head_held_seen <= 1'b0;
    end else begin
      head_age <= head_age + 1;
      own_age <= check_own ? 0 : ((own_age < 1000) ? own_age + 1 : own_age);
      head_held_seen <= head_held_seen || u_sent_port.held;
    end
  end
`endif

  // Timer scan

  // A command that waits at the head holds the probes of its connection, as walk control
  // holds its frames, so that its wait ends
  assign probe_blocked =
    (check_waiting && (check_connection == probe_connection)) ||
    (s2_valid && (s2_connection == probe_connection)) ||
    (s3_valid && (s3_info.connection == probe_connection)) ||
    (s4_valid && (s4_connection == probe_connection)) ||
    (update_valid[0] && (update_connection[0] == probe_connection)) ||
    (update_valid[1] && (update_connection[1] == probe_connection)) ||
    (update_valid[2] && (update_connection[2] == probe_connection));

  lre_timer_scan u_timer_scan (
    .clk              (clk),
    .reset            (reset),
    .now              (now_q),
    .idle             (walk_idle),
    .port_free        (!commit_next && !commit_space_next && !apply_open),
    .blocked          (probe_blocked),
    .loss_armed       (loss_armed),
    .recovery_open    (recovery_open),
    .probe_issue      (probe_issue),
    .probe_connection (probe_connection),
    .probe_space      (probe_space),
    .probe_busy       (probe_busy),
    .stage_valid      (probe_valid),
    .stage_connection (probe_stage_connection),
    .space_data       (space_read_data),
    .recovery_start   (context_read.recovery_start),
    .timer_start      (timer_start),
    .timer_connection (timer_connection),
    .timer_space      (timer_space),
    .timer_largest    (timer_largest),
    .age_clear        (age_clear)
  );

  // Connection flags

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= '0;
      largest_stored <= '0;
      loss_armed <= '0;
      recovery_open <= '0;
    end else begin
      if (apply_go && (apply_kind == SENT_OPEN)) begin
        open[apply_connection] <= 1'b1;
        for (int k = 0; k < 3; k++) begin
          largest_stored[{apply_connection, 2'(k)}] <= 1'b0;
          loss_armed[{apply_connection, 2'(k)}] <= 1'b0;
        end
        recovery_open[apply_connection] <= 1'b0;
      end
      if (commit_space_write && (commit_space != 2'd3)) begin
        largest_stored[{commit_connection, commit_space}] <= 1'b1;
        loss_armed[{commit_connection, commit_space}] <= commit_loss_armed;
      end
      if (commit) begin
        recovery_open[commit_connection] <= commit_recovery_open;
      end
      if (age_clear) begin
        recovery_open[timer_connection] <= 1'b0;
      end
    end
  end

  // Flight map

  // A commit and a sent-port command never update the map in one cycle
  always_comb begin
    flight_update = commit || apply_go;
    flight_update_row = commit ? commit_connection : apply_connection;
    flight_keep = 32'hFFFF_FFFF;
    flight_set = 32'd0;
    if (commit) begin
      flight_keep = commit_keep;
    end else if (apply_kind == SENT_SEND) begin
      flight_set = 32'd1 << apply_slot;
    end else if (apply_kind == SENT_RETIRE) begin
      flight_keep = ~(32'd1 << apply_slot);
    end else begin
      flight_keep = 32'd0;
    end
  end

  lre_flight_map u_flight_map (
    .clk        (clk),
    .scan_en    (scan_en),
    .update     (flight_update),
    .update_row (flight_update_row),
    .keep       (flight_keep),
    .set        (flight_set),
    .read_row   (row_read ? frame_connection : check_connection),
    .read_bits  (flight_row)
  );

  // Ring banks

  // The sent port writes first and a walk step that needs the bank waits, except that a SEND
  // lets a first step go ahead of it as walk control asks (command_yield)
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_reserved[b] = apply_send && (apply_bank == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= 8'd0;
      bank_write <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_enable[b] <= (apply_go && bank_reserved[b]) || walk_bank_read[b];
        bank_write[b] <= apply_go && bank_reserved[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      bank_address[b] <= (apply_go && bank_reserved[b]) ? apply_address : walk_bank_address[b];
    end
  end

  lre_gated_reg #(.WIDTH(64)) u_bank_write_data (
    .clk     (clk),
    .enable  (apply_go && apply_send),
    .scan_en (scan_en),
    .d       ({apply_tag, apply_space, apply_ack_eliciting, apply_size, now_q}),
    .q       (bank_write_data)
  );

  lre_ring u_ring (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data)
  );

  // Context memory

  // Commit write, then connection open, then a frame's first read, then a probe read; an OPEN
  // lets a first step go ahead of it as walk control asks (command_yield).
  // The commit's data comes straight from S7, one cycle after its address.
  always_ff @(posedge clk) begin
    if (reset) begin
      context_enable <= 1'b0;
      context_write <= 1'b0;
    end else begin
      context_enable <= commit_next || (apply_go && apply_open) || frame_read || probe_issue;
      context_write <= commit_next || (apply_go && apply_open);
    end
  end

  always_ff @(posedge clk) begin
    context_commit <= commit_next;
    if (commit_next) begin
      context_address <= commit_next_connection;
    end else if (apply_go && apply_open) begin
      context_address <= apply_connection;
    end else if (frame_read) begin
      context_address <= frame_connection;
    end else begin
      context_address <= probe_connection;
    end
  end

  // Context of a newly opened connection
  always_comb begin
    open_context.ca_bytes = 32'd0;
    open_context.recovery_start = 32'd0;
    open_context.ssthresh = 32'hFFFF_FFFF;
    open_context.cwnd = {8'd0, init_cwnd};
    open_context.rtt_valid = 1'b0;
    open_context.latest_rtt = 28'd0;
    open_context.min_rtt = 28'd0;
    open_context.smoothed_rtt = init_rtt;
  end

  lre_sram_64x256 u_context_memory (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data ({{(256 - CONTEXT_BITS){1'b0}}, context_commit ? commit_context : open_context}),
    .read_data  (context_read_data)
  );

  // Per-space memory

  // Commit write, then a frame's first read, then a probe read.
  // As for the context, the commit's address comes from S6 and its data from S7.
  always_ff @(posedge clk) begin
    if (reset) begin
      space_enable <= 1'b0;
      space_write <= 1'b0;
    end else begin
      space_enable <= commit_space_next || frame_read || probe_issue;
      space_write <= commit_space_next;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_space_next) begin
      space_address <= {commit_next_connection, commit_next_space};
    end else if (frame_read) begin
      space_address <= {frame_connection, frame_space};
    end else begin
      space_address <= {probe_connection, probe_space};
    end
  end

  lre_sram_256x64 u_space_memory (
    .clk        (clk),
    .enable     (space_enable),
    .write      (space_write),
    .address    (space_address),
    .write_data (commit_space_state),
    .read_data  (space_read_data)
  );

endmodule
