// S4: byte sum, pending masks and RTT sample

module lre_step_accumulate
  import lre_pkg::*;
  import lre_engine_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // From S3
  input  logic                in_valid,
  input  step_info_t          in_info,
  input  bank_result_t [7:0]  in_results,
  input  sample_t             in_sample,
  input  candidate_t          in_candidate1,
  input  candidate_t          in_candidate2,

  // Frame registers
  input  logic [31:0]         frame_now,
  input  logic [31:0]         frame_now_delayed,
  input  logic [27:0]         frame_saturated_adjusted,

  // Stage status, and whether the frame so far leaves packets to the time threshold
  output logic                stage_valid,
  output logic [5:0]          stage_connection,
  output logic                stage_candidates,

  // Frame summary at the last step
  output logic                out_valid,
  output frame_summary_t      summary
);

  localparam int W = WALK_WIDTH;

  // Full-adder row
  function automatic logic [39:0] compress(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    logic [19:0] sum;
    logic [19:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]), 1'b0};
    compress = {sum, carry};
  endfunction

  // Nine terms to two
  function automatic logic [39:0] reduce_terms(input logic [8:0][19:0] terms);
    logic [19:0] level1 [6];
    logic [19:0] level2 [4];
    logic [19:0] level3 [3];
    {level1[0], level1[1]} = compress(terms[0], terms[1], terms[2]);
    {level1[2], level1[3]} = compress(terms[3], terms[4], terms[5]);
    {level1[4], level1[5]} = compress(terms[6], terms[7], terms[8]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    reduce_terms = compress(level3[0], level3[1], level3[2]);
  endfunction

  step_info_t         info;
  bank_result_t [7:0] results;
  sample_t            sample;
  candidate_t         candidate1;
  candidate_t         candidate2;

  // Pending values of the frame
  logic [19:0]        pending_bytes;
  logic [31:0]        pending_acked;
  logic [31:0]        pending_lost;
  logic               pending_lost_after;
  logic               pending_sample_valid;
  logic               pending_eliciting;
  logic [27:0]        pending_sample_rtt;
  logic               pending_sample_adjustable;
  logic [27:0]        pending_sample_adjusted;
  candidate_t         pending_candidate1;
  candidate_t         pending_candidate2;

  logic [8:0][19:0]   byte_terms;
  logic [7:0][13:0]   sizes;
  logic [7:0]         bank_acked;
  logic [7:0]         bank_lost;
  logic [7:0]         bank_lost_after;
  logic [19:0]        byte_sum;
  logic [19:0]        byte_carry;
  logic [W-1:0]       lane_acked;
  logic [W-1:0]       lane_lost;
  logic [31:0]        step_acked;
  logic [31:0]        step_lost;
  logic [31:0]        elapsed;
  logic [31:0]        elapsed_delayed;
  logic               delayed_negative;
  logic               saturated;
  logic [27:0]        step_rtt;
  logic               step_adjustable;
  logic [27:0]        step_adjusted;
  logic               first;
  logic               frame_sample;
  logic               frame_eliciting;

  // S4 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  lre_gated_reg #(.WIDTH($bits(step_info_t) + $bits(results) + $bits(sample_t) + 2 * $bits(candidate_t))) u_step (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .d       ({in_info, in_results, in_sample, in_candidate1, in_candidate2}),
    .q       ({info, results, sample, candidate1, candidate2})
  );

  assign stage_connection = info.connection;
  assign first = info.frame_first;

  // Bank fields
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_result_t result;
      result = results[k];
      sizes[k] = result.size;
      bank_acked[k] = result.acked;
      bank_lost[k] = result.lost;
      bank_lost_after[k] = result.lost_after;
    end
  end

  // Byte sum: a carry-save tree over the eight lanes and the pending sum
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_terms[k] = {6'd0, sizes[k]};
    end
    byte_terms[8] = first ? 20'd0 : pending_bytes;
    {byte_sum, byte_carry} = reduce_terms(byte_terms);
  end

  // Lanes in packet order, placed below the largest
  always_comb begin
    for (int j = 0; j < W; j++) begin
      lane_acked[j] = bank_acked[3'(info.top_bank - 3'(j))];
      lane_lost[j] = bank_lost[3'(info.top_bank - 3'(j))];
    end
  end

  assign step_acked = info.offset[6:5] == 2'd0 ? ({{(32 - W){1'b0}}, lane_acked} << info.offset[4:0]) : 32'd0;
  assign step_lost = info.offset[6:5] == 2'd0 ? ({{(32 - W){1'b0}}, lane_lost} << info.offset[4:0]) : 32'd0;

  // RTT sample, saturated, and with the ACK delay taken off
  assign elapsed = frame_now - sample.send_time;
  assign elapsed_delayed = frame_now_delayed - sample.send_time;
  assign saturated = (elapsed[31:28] != 4'd0);
  assign step_rtt = saturated ? 28'hFFF_FFFF : elapsed[27:0];
  assign delayed_negative = (elapsed_delayed >= 32'h8000_0000);
  assign step_adjustable = saturated || !delayed_negative;
  assign step_adjusted = saturated ? frame_saturated_adjusted : elapsed_delayed[27:0];

  // Take the sample when the frame newly acknowledges L and, in any of its steps, an
  // ack-eliciting packet
  assign frame_sample = sample.valid || (!first && pending_sample_valid);
  assign frame_eliciting = sample.eliciting || (!first && pending_eliciting);

  // Frame summary
  always_comb begin
    summary.connection = info.connection;
    summary.space = info.space;
    summary.good = info.good;
    summary.timer = info.timer;
    summary.largest = info.largest;
    summary.bytes = byte_sum + byte_carry;
    summary.acked_mask = (first ? 32'd0 : pending_acked) | step_acked;
    summary.lost_mask = (first ? 32'd0 : pending_lost) | step_lost;
    summary.lost_after = (!first && pending_lost_after) ||
                         (bank_lost_after != 8'd0);
    summary.sample_valid = frame_sample && frame_eliciting;
    if (sample.valid) begin
      summary.sample_rtt = step_rtt;
      summary.sample_adjustable = step_adjustable;
      summary.sample_adjusted = step_adjusted;
    end else begin
      summary.sample_rtt = pending_sample_rtt;
      summary.sample_adjustable = pending_sample_adjustable;
      summary.sample_adjusted = pending_sample_adjusted;
    end
    if (candidate1.valid || first) begin
      summary.candidate1 = candidate1;
    end else begin
      summary.candidate1 = pending_candidate1;
    end
    if (candidate2.valid || first) begin
      summary.candidate2 = candidate2;
    end else begin
      summary.candidate2 = pending_candidate2;
    end
  end

  assign out_valid = stage_valid && info.frame_last;
  assign stage_candidates = summary.candidate1.valid || summary.candidate2.valid;

  // Keep the pending values between the steps of a frame
  lre_gated_reg #(.WIDTH(20 + 32 + 32 + 1 + 1 + 1 + 28 + 1 + 28 + 2 * $bits(candidate_t))) u_pending (
    .clk     (clk),
    .enable  (stage_valid && !info.frame_last),
    .scan_en (scan_en),
    .d       ({summary.bytes, summary.acked_mask, summary.lost_mask, summary.lost_after,
               frame_sample, frame_eliciting, summary.sample_rtt, summary.sample_adjustable, summary.sample_adjusted,
               summary.candidate1, summary.candidate2}),
    .q       ({pending_bytes, pending_acked, pending_lost, pending_lost_after,
               pending_sample_valid, pending_eliciting, pending_sample_rtt, pending_sample_adjustable,
               pending_sample_adjusted, pending_candidate1, pending_candidate2})
  );

endmodule
