// Engine pipeline formats

package lre_engine_pkg;

  // Context memory row, zero above bit 212
  typedef struct packed {
    logic [31:0] ca_bytes;
    logic [31:0] recovery_start;
    logic [31:0] ssthresh;
    logic [31:0] cwnd;
    logic        rtt_valid;
    logic [27:0] latest_rtt;
    logic [27:0] min_rtt;
    logic [27:0] smoothed_rtt;
  } context_t;

  localparam int CONTEXT_BITS = $bits(context_t);

  // Per-space memory row
  typedef struct packed {
    logic [31:0] loss_time;
    logic [31:0] largest;
  } space_state_t;

  // Walk step, from walk control to S2
  typedef struct packed {
    logic [5:0]  connection;
    logic [1:0]  space;
    logic [19:0] top;
    logic [3:0]  lanes;
    logic [3:0]  range_lanes;
    logic [6:0]  offset;
    logic        frame_first;
    logic        frame_last;
    logic        good;
    logic        timer;
    logic [31:0] largest;
    logic [23:0] ack_delay;
  } step_t;

  // Step fields that travel past S2
  typedef struct packed {
    logic [5:0]  connection;
    logic [1:0]  space;
    logic [2:0]  top_bank;
    logic [6:0]  offset;
    logic        frame_first;
    logic        frame_last;
    logic        good;
    logic        timer;
    logic [31:0] largest;
  } step_info_t;

  // Bank lane set up in S2 for the compare row
  typedef struct packed {
    logic [1:0]  slot_high;
    logic        active;
    logic        candidate;
    logic        threshold;
    logic        position0;
    logic        position1;
    logic        position2;
    logic        flight;
    logic [14:0] tag;
  } bank_check_t;

  // Bank lane result of the compare row
  typedef struct packed {
    logic        acked;
    logic        lost;
    logic        lost_after;
    logic [13:0] size;
  } bank_result_t;

  // Packet just below the largest, for the time threshold
  typedef struct packed {
    logic        valid;
    logic        after;
    logic [31:0] send_time;
  } candidate_t;

  // RTT sample of the largest acknowledged, and whether the step acknowledges an
  // ack-eliciting packet
  typedef struct packed {
    logic        valid;
    logic        eliciting;
    logic [31:0] send_time;
  } sample_t;

  // Frame summary, from S4 to the update stages
  typedef struct packed {
    logic [5:0]  connection;
    logic [1:0]  space;
    logic        good;
    logic        timer;
    logic [31:0] largest;
    logic [19:0] bytes;
    logic [31:0] acked_mask;
    logic [31:0] lost_mask;
    logic        lost_after;
    logic        sample_valid;
    logic [27:0] sample_rtt;
    logic        sample_adjustable;
    logic [27:0] sample_adjusted;
    candidate_t  candidate1;
    candidate_t  candidate2;
  } frame_summary_t;

  // Serial-number order: a is after b when (a - b) mod 2^32 lies in 1 to 2^31 - 1.
  // Built as a log-depth compare tree, because it follows a memory read.
  function automatic logic serial_after(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    logic        below;
    for (int i = 0; i < 31; i++) begin
      greater[i] = a[i] && !b[i];
      equal[i] = (a[i] == b[i]);
    end
    greater[31] = 1'b0;
    equal[31] = 1'b1;
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i + width < 32; i = i + 2 * width) begin
        greater[i] = greater[i + width] || (equal[i + width] && greater[i]);
        equal[i] = equal[i + width] && equal[i];
      end
    end
    below = !greater[0] && !equal[0];
    serial_after = !(equal[0] && (a[31] == b[31])) && !(a[31] ^ b[31] ^ below);
  endfunction

endpackage
