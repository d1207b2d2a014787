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

  // To S4
  output logic                    out_valid,
  output step_info_t              info,
  output bank_result_t [7:0]      results,
  output sample_t                 sample,
  output candidate_t              candidate1,
  output candidate_t              candidate2,

  // Frame registers, loaded by the first step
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

  lre_gated_reg #(.WIDTH(CONTEXT_BITS + 32 + 32 + 32 + 28)) u_frame (
    .clk     (clk),
    .enable  (frame_load),
    .scan_en (scan_en),
    .d       ({context_data, stored_largest, now, now - {8'd0, ack_delay}, 28'hFFF_FFFF - {4'd0, ack_delay}}),
    .q       ({frame_context, frame_stored_largest, frame_now, frame_now_delayed, frame_saturated_adjusted})
  );

  // A frame in recovery starts with an empty step, so its recovery start is registered here
  assign recovery_start = frame_context.recovery_start;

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
      present = check.active && check.flight &&
                (record.tag_space == info.space) && (record.tag_number == check.tag);
      acked = present && check.candidate;
      gap = present && !check.candidate;
      after = !recovery_open || serial_after(record.send_time, recovery_start);
      result.acked = acked;
      result.lost = gap && check.threshold;
      result.lost_after = gap && check.threshold && after;
      result.size = (acked && after) ? record.size : 14'd0;
      results[b] = result;
      sample.valid = sample.valid || (check.position0 && acked && record.ack_eliciting);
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
