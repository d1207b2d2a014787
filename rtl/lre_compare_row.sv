// S3: compare row

module lre_compare_row
  import lre_pkg::*;
  import lre_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [31:0]             now,

  // From S2
  input  logic                    in_valid,
  input  bank_check_t [7:0]       in_checks,
  input  step_info_t              in_info,
  input  logic [23:0]             in_ack_delay,
  input  logic                    in_recovery_open,

  // Memory outputs
  input  logic [7:0][63:0]        bank_data,
  input  context_t                context_data,
  input  logic [31:0]             stored_largest,

  // Older frame of the step's connection in S6 or S7: the flight bits it keeps,
  // and whether it opens a recovery period
  input  logic [31:0]             older_keep,
  input  logic                    older_reduce,

  // Commit in S7
  input  logic                    commit,
  input  logic [5:0]              commit_connection,
  input  logic                    commit_space_write,
  input  logic [1:0]              commit_space,
  input  context_t                commit_context,
  input  logic [31:0]             commit_largest,

  // To S4
  output logic                    out_valid,
  output step_info_t              info,
  output bank_result_t [7:0]      results,
  output sample_t                 sample,
  output candidate_t              candidate1,
  output candidate_t              candidate2,

  // Frame registers, loaded by the first step and kept up with the commits of the
  // frame's connection
  output context_t                frame_context,
  output logic [31:0]             frame_stored_largest,
  output logic [31:0]             frame_now,
  output logic [31:0]             frame_now_delayed,
  output logic [27:0]             frame_saturated_adjusted
);

  bank_check_t [7:0] checks;
  logic              recovery_open;
  logic [23:0]       ack_delay;
  logic [31:0]       recovery_start;
  logic              frame_load;
  logic [5:0]        owner_connection;
  logic [1:0]        owner_space;
  context_t          owner_context;
  logic [31:0]       owner_largest;
  logic              owner_context_commit;
  logic              owner_largest_commit;
  logic              load_context_commit;
  logic              load_largest_commit;
  context_t          load_context;
  logic [31:0]       load_largest;

  // S3 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  lre_gated_reg #(.WIDTH($bits(checks) + $bits(step_info_t) + 1 + 24)) u_step (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .d       ({in_checks, in_info, in_recovery_open, in_ack_delay}),
    .q       ({checks, info, recovery_open, ack_delay})
  );

  // Frame registers
  assign frame_load = out_valid && info.frame_first;

  lre_gated_reg #(.WIDTH(32 + 32 + 28)) u_frame_time (
    .clk     (clk),
    .enable  (frame_load),
    .scan_en (scan_en),
    .d       ({now, now - {8'd0, ack_delay}, 28'hFFF_FFFF - {4'd0, ack_delay}}),
    .q       ({frame_now, frame_now_delayed, frame_saturated_adjusted})
  );

  lre_gated_reg #(.WIDTH(6 + 2)) u_frame_owner (
    .clk     (clk),
    .enable  (frame_load),
    .scan_en (scan_en),
    .d       ({info.connection, info.space}),
    .q       ({owner_connection, owner_space})
  );

  // Take a commit of the frame's connection over the memory read and the registers,
  // since the read may have left the memory before the commit's write
  assign owner_context_commit = commit && (commit_connection == owner_connection);
  assign owner_largest_commit = owner_context_commit && commit_space_write && (commit_space == owner_space);
  assign load_context_commit = commit && (commit_connection == info.connection);
  assign load_largest_commit = load_context_commit && commit_space_write && (commit_space == info.space);

  assign frame_context = owner_context_commit ? commit_context : owner_context;
  assign frame_stored_largest = owner_largest_commit ? commit_largest : owner_largest;
  assign load_context = load_context_commit ? commit_context : context_data;
  assign load_largest = load_largest_commit ? commit_largest : stored_largest;

  lre_gated_reg #(.WIDTH(CONTEXT_BITS)) u_frame_context (
    .clk     (clk),
    .enable  (frame_load || owner_context_commit),
    .scan_en (scan_en),
    .d       (frame_load ? load_context : frame_context),
    .q       (owner_context)
  );

  lre_gated_reg #(.WIDTH(32)) u_frame_largest (
    .clk     (clk),
    .enable  (frame_load || owner_largest_commit),
    .scan_en (scan_en),
    .d       (frame_load ? load_largest : frame_stored_largest),
    .q       (owner_largest)
  );

  // A frame in recovery starts with an empty step, so its recovery start is registered here
  assign recovery_start = owner_context.recovery_start;

  // Compare each bank's record with its lane
  always_comb begin
    sample = '0;
    candidate1 = '0;
    candidate2 = '0;
    for (int b = 0; b < 8; b++) begin
      record_t     record;
      logic        present;
      logic        acked;
      logic        gap;
      logic        after;
      bank_check_t check;
      bank_result_t result;
      check = checks[b];
      record = record_t'(bank_data[b]);
      present = check.active && check.flight && older_keep[{check.slot_high, 3'(b)}] &&
                (record.tag_space == info.space) && (record.tag_number == check.tag);
      acked = present && check.candidate;
      gap = present && !check.candidate;
      after = !older_reduce && (!recovery_open || serial_after(record.send_time, recovery_start));
      result.acked = acked;
      result.lost = gap && check.threshold;
      result.lost_after = gap && check.threshold && after;
      result.size = (acked && after) ? record.size : 14'd0;
      results[b] = result;
      sample.valid = sample.valid || (check.position0 && acked);
      sample.eliciting = sample.eliciting || (acked && record.ack_eliciting);
      sample.send_time = sample.send_time | (check.position0 ? record.send_time : 32'd0);
      candidate1.valid = candidate1.valid || (check.position1 && gap);
      candidate1.after = candidate1.after || (check.position1 && after);
      candidate1.send_time = candidate1.send_time | (check.position1 ? record.send_time : 32'd0);
      candidate2.valid = candidate2.valid || (check.position2 && gap);
      candidate2.after = candidate2.after || (check.position2 && after);
      candidate2.send_time = candidate2.send_time | (check.position2 ? record.send_time : 32'd0);
    end
  end

endmodule
