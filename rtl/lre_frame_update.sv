// S5 to S7: RTT estimator, time threshold, NewReno, commit and event

module lre_frame_update
  import lre_pkg::*;
  import lre_engine_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [31:0]     now,

  // Configuration
  input  logic [23:0]     min_cwnd,
  input  logic [13:0]     max_datagram,
  input  logic [23:0]     granularity,

  // Frame from S4, with the state read at its first step
  input  logic            in_valid,
  input  frame_summary_t  in_summary,
  input  context_t        in_context,
  input  logic [31:0]     in_stored_largest,

  // Flags of the frame's connection and space, read in S5
  input  logic            largest_stored,
  input  logic            recovery_open,

  // Stage status
  output logic [2:0]      stage_valid,
  output logic [2:0][5:0] stage_connection,
  output logic [1:0]      update_space,

  // Memory writes of the next cycle's commit, the flight bits it clears apart from
  // the time threshold, whether those bits open a recovery period, and whether the
  // time threshold is still to come
  output logic            commit_next,
  output logic            commit_space_next,
  output logic [5:0]      commit_next_connection,
  output logic [1:0]      commit_next_space,
  output logic [31:0]     commit_next_clear,
  output logic            commit_next_reduce,
  output logic            commit_next_candidates,

  // Commit in S7
  output logic            commit,
  output logic            commit_space_write,
  output logic            commit_new_largest,
  output logic [5:0]      commit_connection,
  output logic [1:0]      commit_space,
  output logic [31:0]     commit_keep,
  output context_t        commit_context,
  output space_state_t    commit_space_state,
  output logic            commit_loss_armed,
  output logic            commit_recovery_open,
  output logic            commit_reduce,

  // Event in S7
  output logic            event_valid,
  output engine_event_t   event_data
);

  // Event window in 16-byte units
  function automatic logic [18:0] window_of(input logic [31:4] cwnd);
    window_of = (cwnd[31:23] != 9'd0) ? 19'h7_FFFF : cwnd[22:4];
  endfunction

  // Add and saturate at 32 bits
  function automatic logic [31:0] add_saturated(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    add_saturated = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Seven eighths of the smoothed RTT plus a sample, in one carry-save step
  function automatic logic [27:0] smooth(input logic [27:0] smoothed, input logic [27:0] sample);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] sum;
    logic [31:0] carry;
    logic [31:0] total;
    a = {1'b0, smoothed, 3'd0};
    b = ~{4'd0, smoothed};
    c = {4'd0, sample};
    sum = a ^ b ^ c;
    carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b1};
    total = sum + carry;
    smooth = total[30:3];
  endfunction

  // Nine eighths, the loss delay factor
  function automatic logic [28:0] nine_eighths(input logic [27:0] value);
    nine_eighths = {1'b0, value} + {4'd0, value[27:3]};
  endfunction

  // S5 registers
  logic            s5_valid;
  frame_summary_t  s5;
  context_t        s5_context;
  logic [31:0]     s5_stored_largest;

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= in_valid;
    end
  end

  lre_gated_reg #(.WIDTH($bits(frame_summary_t) + CONTEXT_BITS + 32)) u_s5 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .d       ({in_summary, in_context, in_stored_largest}),
    .q       ({s5, s5_context, s5_stored_largest})
  );

  assign update_space = s5.space;

  // Frame check against the stored largest
  logic [31:0] distance;
  logic        near;
  logic        s5_bad;
  logic        s5_above;

  assign distance = s5.largest - s5_stored_largest;
  assign near = (distance[31:19] == 13'd0) || ((distance[31:19] == 13'h1FFF) && (distance[18:0] != 19'd0));
  assign s5_bad = !s5.timer && (!s5.good || (largest_stored && !near));
  assign s5_above = !largest_stored || ((distance != 32'd0) && !distance[31]);

  // RTT estimator
  logic [27:0] smoothed_adjusted;
  logic [27:0] smoothed_latest;
  logic        new_minimum;
  logic        adjust;
  logic [27:0] s5_smoothed;
  logic [27:0] s5_minimum;
  logic [27:0] s5_latest;
  logic        s5_rtt_valid;
  logic [28:0] s5_delay_latest;

  assign smoothed_adjusted = smooth(s5_context.smoothed_rtt, s5.sample_adjusted);
  assign smoothed_latest = smooth(s5_context.smoothed_rtt, s5.sample_rtt);
  assign new_minimum = (s5.sample_rtt < s5_context.min_rtt);
  assign adjust = s5.sample_adjustable && (s5.sample_adjusted >= s5_context.min_rtt);

  always_comb begin
    s5_smoothed = s5_context.smoothed_rtt;
    s5_minimum = s5_context.min_rtt;
    s5_latest = s5_context.latest_rtt;
    s5_rtt_valid = s5_context.rtt_valid;
    if (s5.sample_valid) begin
      s5_latest = s5.sample_rtt;
      s5_rtt_valid = 1'b1;
      if (!s5_context.rtt_valid) begin
        s5_smoothed = s5.sample_rtt;
        s5_minimum = s5.sample_rtt;
      end else begin
        s5_smoothed = adjust ? smoothed_adjusted : smoothed_latest;
        s5_minimum = new_minimum ? s5.sample_rtt : s5_context.min_rtt;
      end
    end
  end

  // Loss delay part that needs only the latest RTT
  always_comb begin
    s5_delay_latest = nine_eighths(s5_latest);
    if (s5_delay_latest < {5'd0, granularity}) begin
      s5_delay_latest = {5'd0, granularity};
    end
  end

  // Window growth; a bad frame or a timer walk grows nothing
  logic        slow_start;
  logic [33:0] count;
  logic [33:0] count_less;
  logic [33:0] count_terms_sum;
  logic [33:0] count_terms_carry;
  logic        reach;
  logic [31:0] s5_cwnd;
  logic [31:0] s5_ca_bytes;

  assign slow_start = (s5_context.cwnd < s5_context.ssthresh);
  assign count = {2'd0, s5_context.ca_bytes} + {14'd0, s5.bytes};
  assign count_terms_sum = {2'd0, s5_context.ca_bytes} ^ {14'd0, s5.bytes} ^ ~{2'd0, s5_context.cwnd};
  assign count_terms_carry = {({1'd0, s5_context.ca_bytes} & {13'd0, s5.bytes}) |
                              ({1'd0, s5_context.ca_bytes} & ~{1'd0, s5_context.cwnd}) |
                              ({13'd0, s5.bytes} & ~{1'd0, s5_context.cwnd}), 1'b1};
  assign count_less = count_terms_sum + count_terms_carry;
  assign reach = !count_less[33];

  always_comb begin
    s5_cwnd = s5_context.cwnd;
    s5_ca_bytes = s5_context.ca_bytes;
    if (!s5.timer && !s5_bad) begin
      if (slow_start) begin
        s5_cwnd = add_saturated(s5_context.cwnd, {12'd0, s5.bytes});
      end else if (reach) begin
        s5_cwnd = add_saturated(s5_context.cwnd, {18'd0, max_datagram});
        s5_ca_bytes = (count_less[33:32] != 2'd0) ? 32'hFFFF_FFFF : count_less[31:0];
      end else begin
        s5_ca_bytes = (count[33:32] != 2'd0) ? 32'hFFFF_FFFF : count[31:0];
      end
    end
  end

  // S6 registers
  typedef struct packed {
    logic [5:0]  connection;
    logic [1:0]  space;
    logic        timer;
    logic        bad;
    logic        above;
    logic [31:0] largest;
    logic [31:0] acked_mask;
    logic [31:0] lost_mask;
    logic        lost_after;
    logic [27:0] smoothed;
    logic [27:0] minimum;
    logic [27:0] latest;
    logic        rtt_valid;
    logic [31:0] cwnd;
    logic [31:0] ca_bytes;
    logic [31:0] ssthresh;
    logic [31:0] recovery_start;
    logic        recovery_open;
    candidate_t  candidate1;
    candidate_t  candidate2;
  } update_t;

  logic        s6_valid;
  update_t     s6_in;
  update_t     s6;
  logic        s6_earlier1;
  logic [28:0] s6_delay_latest;

  always_comb begin

    s6_in.connection = s5.connection;

    s6_in.space = s5.space;

    s6_in.timer = s5.timer;

    s6_in.bad = s5_bad;

    s6_in.above = s5_above;

    s6_in.largest = s5.largest;

    s6_in.acked_mask = s5.acked_mask;

    s6_in.lost_mask = s5.lost_mask;

    s6_in.lost_after = s5.lost_after;

    s6_in.smoothed = s5_smoothed;

    s6_in.minimum = s5_minimum;

    s6_in.latest = s5_latest;

    s6_in.rtt_valid = s5_rtt_valid;

    s6_in.cwnd = s5_cwnd;

    s6_in.ca_bytes = s5_ca_bytes;

    s6_in.ssthresh = s5_context.ssthresh;

    s6_in.recovery_start = s5_context.recovery_start;

    s6_in.recovery_open = recovery_open;

    s6_in.candidate1 = s5.candidate1;

    s6_in.candidate2 = s5.candidate2;

  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  lre_gated_reg #(.WIDTH($bits(update_t) + 1 + 29)) u_s6 (
    .clk     (clk),
    .enable  (s5_valid),
    .scan_en (scan_en),
    .d       ({s6_in, s5.candidate1.send_time - s5.candidate2.send_time >= 32'h8000_0000, s5_delay_latest}),
    .q       ({s6, s6_earlier1, s6_delay_latest})
  );

  // Loss delay with the new RTT
  logic [28:0] delay_smoothed;
  logic [28:0] s6_delay;

  assign delay_smoothed = nine_eighths(s6.smoothed);
  assign s6_delay = (delay_smoothed > s6_delay_latest) ? delay_smoothed : s6_delay_latest;

  // Window after a reduction
  logic [31:0] half;
  logic [31:0] s6_reduced;

  assign half = {1'b0, s6.cwnd[31:1]};
  assign s6_reduced = (half > {8'd0, min_cwnd}) ? half : {8'd0, min_cwnd};

  // Flight-map slots of the masks: bit i of a mask is slot (largest + 8 * space - i) mod 32
  logic [4:0]  base;
  logic [4:0]  shift;
  logic [31:0] cleared;
  logic [31:0] reversed;
  logic [31:0] s6_clear;

  assign base = s6.largest[4:0] + {s6.space, 3'd0};
  assign shift = 5'd31 - base;

  assign cleared = s6.acked_mask | s6.lost_mask;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      reversed[i] = cleared[31 - i];
    end
  end

  assign s6_clear = (reversed >> shift) | (reversed << (6'd32 - {1'b0, shift}));

  // S7 registers
  logic        s7_valid;
  update_t     s7;
  logic        s7_earlier1;
  logic [28:0] s7_delay;
  logic [31:0] s7_reduced;
  logic [31:0] s7_clear;
  logic [31:0] s7_age1;
  logic [31:0] s7_age2;

  always_ff @(posedge clk) begin
    if (reset) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  lre_gated_reg #(.WIDTH($bits(update_t) + 1 + 29 + 32 + 32 + 64)) u_s7 (
    .clk     (clk),
    .enable  (s6_valid),
    .scan_en (scan_en),
    .d       ({s6, s6_earlier1, s6_delay, s6_reduced, s6_clear,
               now - s6.candidate1.send_time, now - s6.candidate2.send_time}),
    .q       ({s7, s7_earlier1, s7_delay, s7_reduced, s7_clear, s7_age1, s7_age2})
  );

  // Time threshold of the two packets below the largest
  logic        lost1;
  logic        lost2;
  logic        keep1;
  logic        keep2;
  logic        reduce;
  logic [31:0] time1;
  logic [31:0] time2;
  logic [4:0]  s7_base;
  logic [31:0] slot1;
  logic [31:0] slot2;

  assign lost1 = s7.candidate1.valid && (s7_age1 >= {3'd0, s7_delay});
  assign lost2 = s7.candidate2.valid && (s7_age2 >= {3'd0, s7_delay});
  assign keep1 = s7.candidate1.valid && !lost1;
  assign keep2 = s7.candidate2.valid && !lost2;
  assign time1 = s7.candidate1.send_time + {3'd0, s7_delay};
  assign time2 = s7.candidate2.send_time + {3'd0, s7_delay};
  assign s7_base = s7.largest[4:0] + {s7.space, 3'd0};
  assign slot1 = 32'd1 << (s7_base - 5'd1);
  assign slot2 = 32'd1 << (s7_base - 5'd2);

  // Window reduction when a loss was sent after the recovery start
  assign reduce = s7.lost_after || (lost1 && s7.candidate1.after) || (lost2 && s7.candidate2.after);

  // Commit
  assign commit_next = s6_valid && !s6.bad;
  assign commit_space_next = commit_next && (s6.timer || s6.above);
  assign commit_next_connection = s6.connection;
  assign commit_next_space = s6.space;
  assign commit_next_clear = s6_clear;
  assign commit_next_reduce = s6.lost_after;
  assign commit_next_candidates = s6.candidate1.valid || s6.candidate2.valid;
  assign commit = s7_valid && !s7.bad;
  assign commit_space_write = commit && (s7.timer || s7.above);
  assign commit_new_largest = commit && !s7.timer && s7.above;
  assign commit_connection = s7.connection;
  assign commit_space = s7.space;
  assign commit_keep = ~(s7_clear | (lost1 ? slot1 : 32'd0) | (lost2 ? slot2 : 32'd0));
  always_comb begin
    commit_context.ca_bytes = reduce ? 32'd0 : s7.ca_bytes;
    commit_context.recovery_start = reduce ? now : s7.recovery_start;
    commit_context.ssthresh = reduce ? s7_reduced : s7.ssthresh;
    commit_context.cwnd = reduce ? s7_reduced : s7.cwnd;
    commit_context.rtt_valid = s7.rtt_valid;
    commit_context.latest_rtt = s7.latest;
    commit_context.min_rtt = s7.minimum;
    commit_context.smoothed_rtt = s7.smoothed;
  end
  always_comb begin
    commit_space_state.loss_time = (keep1 && (!keep2 || s7_earlier1)) ? time1 : time2;
    commit_space_state.largest = s7.largest;
  end
  assign commit_loss_armed = keep1 || keep2;
  assign commit_recovery_open = s7.recovery_open || reduce;
  assign commit_reduce = reduce;

  // Event; a bad frame reports the window it found
  assign event_valid = s7_valid;

  always_comb begin
    event_data.connection = s7.connection;
    event_data.space = s7.space;
    event_data.largest = s7.largest;
    if (s7.bad) begin
      event_data.kind = EVENT_ERROR;
      event_data.acked_mask = 32'd0;
      event_data.lost_mask = 32'd0;
      event_data.window = window_of(s7.cwnd[31:4]);
    end else begin
      event_data.kind = s7.timer ? EVENT_TIMER : EVENT_ACK;
      event_data.acked_mask = s7.acked_mask;
      event_data.lost_mask = s7.lost_mask | {29'd0, lost2, lost1, 1'b0};
      event_data.window = window_of(reduce ? s7_reduced[31:4] : s7.cwnd[31:4]);
    end
  end

  // Stage status
  assign stage_valid = {s7_valid, s6_valid, s5_valid};
  assign stage_connection = {s7.connection, s6.connection, s5.connection};

endmodule
