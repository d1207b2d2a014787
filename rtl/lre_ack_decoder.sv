// ACK frame decoder

module lre_ack_decoder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [4:0]      ack_delay_exponent,
  input  logic            beat_valid,
  output logic            beat_ready,
  input  logic [63:0]     beat_data,
  input  logic [7:0]      beat_keep,
  input  logic            beat_last,
  input  logic [8:0]      beat_cid,
  input  logic [1:0]      beat_space,
  output logic            descriptor_valid,
  input  logic            descriptor_ready,
  output lre_pkg::range_t descriptor,
  output logic [2:0]      descriptor_engine
);

  logic hold;

  // Split groups
  logic group_valid;
  logic [2:0] field_valid;
  logic [2:0][1:0] field_code;
  logic [2:0][61:0] field_value;
  logic [2:0] field_zero;
  logic [2:0] field_small;
  logic [2:0][5:0] field_step;
  logic [2:0] field_final;
  logic group_count;
  logic group_count_first;
  logic [2:0] group_ranges;
  logic group_final_first;
  logic group_final_range;
  logic group_truncated;
  logic group_keep_error;
  logic [2:0][2:0] field_kind;
  logic [2:0][1:0] field_rank;
  logic [2:0] field_odd;
  logic [8:0] group_cid;
  logic [1:0] group_space;

  // Classified groups
  logic step_valid;
  logic [2:0][1:0] step_role;
  logic [2:0] step_final;
  logic [2:0][5:0] step_prefix;
  logic [2:0][61:0] step_addend;
  logic [1:0] step_gaps;
  logic step_largest_valid;
  logic [61:0] step_largest;
  logic step_delay_valid;
  logic step_delay_over;
  logic [16:0] step_delay;
  logic step_error;
  logic step_blocked;
  logic step_last;
  logic [8:0] step_cid;
  logic [1:0] step_space;

  lre_field_splitter u_splitter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold              (hold),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .beat_cid          (beat_cid),
    .beat_space        (beat_space),
    .group_valid       (group_valid),
    .field_valid       (field_valid),
    .field_code        (field_code),
    .field_value       (field_value),
    .field_zero        (field_zero),
    .field_small       (field_small),
    .field_step        (field_step),
    .field_final       (field_final),
    .group_count       (group_count),
    .group_count_first (group_count_first),
    .group_ranges      (group_ranges),
    .group_final_first (group_final_first),
    .group_final_range (group_final_range),
    .group_truncated   (group_truncated),
    .group_keep_error  (group_keep_error),
    .field_kind        (field_kind),
    .field_rank        (field_rank),
    .field_odd         (field_odd),
    .group_cid         (group_cid),
    .group_space       (group_space)
  );

  lre_field_classifier u_classifier (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .hold               (hold),
    .ack_delay_exponent (ack_delay_exponent),
    .group_valid        (group_valid),
    .field_valid        (field_valid),
    .field_code         (field_code),
    .field_value        (field_value),
    .field_zero         (field_zero),
    .field_small        (field_small),
    .field_step         (field_step),
    .field_final        (field_final),
    .group_count        (group_count),
    .group_count_first  (group_count_first),
    .group_ranges       (group_ranges),
    .group_final_first  (group_final_first),
    .group_final_range  (group_final_range),
    .group_truncated    (group_truncated),
    .group_keep_error   (group_keep_error),
    .field_kind         (field_kind),
    .field_rank         (field_rank),
    .field_odd          (field_odd),
    .group_cid          (group_cid),
    .group_space        (group_space),
    .step_valid         (step_valid),
    .step_role          (step_role),
    .step_final         (step_final),
    .step_prefix        (step_prefix),
    .step_addend        (step_addend),
    .step_gaps          (step_gaps),
    .step_largest_valid (step_largest_valid),
    .step_largest       (step_largest),
    .step_delay_valid   (step_delay_valid),
    .step_delay_over    (step_delay_over),
    .step_delay         (step_delay),
    .step_error         (step_error),
    .step_blocked       (step_blocked),
    .step_last          (step_last),
    .step_cid           (step_cid),
    .step_space         (step_space)
  );

  lre_range_builder u_builder (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .hold               (hold),
    .step_valid         (step_valid),
    .step_role          (step_role),
    .step_final         (step_final),
    .step_prefix        (step_prefix),
    .step_addend        (step_addend),
    .step_gaps          (step_gaps),
    .step_largest_valid (step_largest_valid),
    .step_largest       (step_largest),
    .step_delay_valid   (step_delay_valid),
    .step_delay_over    (step_delay_over),
    .step_delay         (step_delay),
    .step_error         (step_error),
    .step_blocked       (step_blocked),
    .step_last          (step_last),
    .step_cid           (step_cid),
    .step_space         (step_space),
    .descriptor_valid   (descriptor_valid),
    .descriptor_ready   (descriptor_ready),
    .descriptor         (descriptor),
    .descriptor_engine  (descriptor_engine)
  );

endmodule
