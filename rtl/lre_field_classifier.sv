// ACK frame field classifier

module lre_field_classifier (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic [4:0]       ack_delay_exponent,
  input  logic             group_valid,
  input  logic [2:0]       field_valid,
  input  logic [2:0][1:0]  field_code,
  input  logic [2:0][63:0] field_bytes,
  input  logic [2:0]       field_final,
  input  logic             group_truncated,
  input  logic             group_keep_error,
  input  logic [2:0][2:0]  field_kind,
  input  logic [2:0][1:0]  field_rank,
  input  logic [2:0]       field_odd,
  input  logic [8:0]       group_cid,
  input  logic [1:0]       group_space,
  output logic             step_valid,
  output logic [2:0][1:0]  step_role,
  output logic [2:0]       step_final,
  output logic [2:0][5:0]  step_prefix,
  output logic [2:0][61:0] step_addend,
  output logic [1:0]       step_gaps,
  output logic             step_largest_valid,
  output logic [61:0]      step_largest,
  output logic             step_delay_valid,
  output logic             step_delay_over,
  output logic [16:0]      step_delay,
  output logic             step_error,
  output logic             step_blocked,
  output logic             step_last,
  output logic [8:0]       step_cid,
  output logic [1:0]       step_space
);

  // Field roles
  localparam logic [1:0] ROLE_OTHER = 2'd0;
  localparam logic [1:0] ROLE_FIRST = 2'd1;
  localparam logic [1:0] ROLE_LENGTH = 2'd2;
  localparam logic [1:0] ROLE_GAP = 2'd3;

  // Frame parse state
  logic [62:0] pairs_left;
  logic [1:0] ecn_left;

  // Field values
  logic [2:0][61:0] value;

  // Classification results
  logic [2:0][1:0] role;
  logic [2:0][61:0] addend;
  logic [2:0][5:0] offset;
  logic [2:0] is_gap;
  logic [1:0] gap_count;
  logic [62:0] pairs_next;
  logic [3:0][62:0] pairs_less;
  logic [62:0] count_twice_less;
  logic [1:0] ecn_next;
  logic type_error;
  logic order_error;
  logic largest_valid;
  logic [61:0] largest;
  logic delay_valid;
  logic [61:0] delay_value;
  logic [2:0][5:0] prefix;
  logic [36:0] delay_shifted;
  logic delay_over;
  logic space_error;
  logic group_error;
  logic group_blocked;
  logic group_last;
  logic output_clk;

  // Decode each field as an RFC 9000 variable-length integer
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [63:0] bytes;
      bytes = field_bytes[j];
      case (field_code[j])
        2'd0: value[j] = {56'd0, bytes[5:0]};
        2'd1: value[j] = {48'd0, bytes[5:0], bytes[15:8]};
        2'd2: value[j] = {32'd0, bytes[5:0], bytes[15:8], bytes[23:16], bytes[31:24]};
        default: value[j] = {bytes[5:0], bytes[15:8], bytes[23:16], bytes[31:24], bytes[39:32], bytes[47:40], bytes[55:48], bytes[63:56]};
      endcase
    end
  end

  // Count down the pair fields ahead of the classification; a count followed by a pair in its own group is the group's first field
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pairs_less[k] = pairs_left - 63'(k);
    end
    count_twice_less = {value[0], 1'b0} - 63'd1;
  end

  // Field kinds
  localparam logic [2:0] KIND_TYPE = 3'd0;
  localparam logic [2:0] KIND_LARGEST = 3'd1;
  localparam logic [2:0] KIND_DELAY = 3'd2;
  localparam logic [2:0] KIND_COUNT = 3'd3;
  localparam logic [2:0] KIND_FIRST = 3'd4;

  // Name each field; a field past First ACK Range is an ACK Range field while pairs remain, then an ECN count
  always_comb begin
    logic reload;
    logic [61:0] count_value;
    logic [2:0] pairs_start;
    logic [2:0] pair;
    logic [2:0] ecn;
    logic [1:0] pairs_used;
    logic [1:0] ecn_used;
    logic complete;
    logic [61:0] field_value;

    // A count in the group's first field can be followed by a pair in its last
    reload = 1'b0;
    count_value = value[0];
    for (int j = 0; j < 3; j++) begin
      if (field_valid[j] && field_kind[j] == KIND_COUNT) begin
        reload = 1'b1;
        count_value = value[j];
      end
    end
    if (field_valid[0] && field_kind[0] == KIND_COUNT) begin
      pairs_start = (value[0] != 62'd0) ? 3'd1 : 3'd0;
    end else begin
      pairs_start = (pairs_left[62:3] != 60'd0) ? 3'd7 : pairs_left[2:0];
    end

    type_error = 1'b0;
    order_error = 1'b0;
    ecn_next = ecn_left;
    largest_valid = 1'b0;
    largest = value[0];
    delay_valid = 1'b0;
    delay_value = value[0];
    pairs_used = 2'd0;
    ecn_used = 2'd0;
    complete = 1'b0;
    for (int j = 0; j < 3; j++) begin
      role[j] = ROLE_OTHER;
      field_value = value[j];
      pair[j] = field_valid[j] && field_kind[j] == 3'd5 && pairs_start > 3'(field_rank[j]);
      ecn[j] = field_valid[j] && field_kind[j] == 3'd5 && !pair[j] && (field_rank[j] - pairs_start[1:0] < ecn_left);
      if (field_valid[j]) begin
        case (field_kind[j])
          KIND_TYPE: begin
            type_error = (field_code[j] != 2'd0) || (field_value[5:1] != 5'd1);
            ecn_next = field_value[0] ? 2'd3 : 2'd0;
          end
          KIND_LARGEST: begin
            largest_valid = 1'b1;
            largest = value[j];
          end
          KIND_DELAY: begin
            delay_valid = 1'b1;
            delay_value = value[j];
          end
          KIND_COUNT: begin
          end
          KIND_FIRST: begin
            role[j] = ROLE_FIRST;
          end
          default: begin
            if (pair[j]) begin
              role[j] = field_odd[j] ? ROLE_GAP : ROLE_LENGTH;
            end else if (!ecn[j]) begin
              order_error = 1'b1;
            end
          end
        endcase
      end
      pairs_used = pairs_used + 2'(pair[j]);
      ecn_used = ecn_used + 2'(ecn[j]);
    end

    // The final field must be the frame's last expected one. A count in the same group is
    // checked by its value, because pairs_start then stops at the one pair field that fits.
    for (int j = 0; j < 3; j++) begin
      if (field_valid[j] && field_final[j]) begin
        if (field_kind[j] == KIND_FIRST) begin
          complete = (reload ? count_value == 62'd0 : pairs_left == 63'd0) && (ecn_next == 2'd0);
        end else begin
          complete = (field_kind[j] == 3'd5) && (reload ? count_value == 62'd0 : pairs_start == 3'(pairs_used)) && (ecn_left == ecn_used);
        end
      end
    end
    if (field_final != 3'd0 && !complete) begin
      order_error = 1'b1;
    end
    if (ecn_used != 2'd0) begin
      ecn_next = ecn_left - ecn_used;
    end
    pairs_next = pairs_less[pairs_used];
    if (reload) begin
      pairs_next = pairs_used[0] ? count_twice_less : {count_value, 1'b0};
    end
  end

  // Clip each packet-number step to the window ahead of its role, 32 meaning outside it
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [61:0] field_value;
      logic [5:0] clipped;
      field_value = value[j];
      clipped = (field_value[61:5] != 57'd0) ? 6'd32 : 6'(field_value[4:0]);
      is_gap[j] = role[j] == ROLE_GAP;
      addend[j] = (role[j] != ROLE_OTHER) ? value[j] : 62'd0;
      if (role[j] == ROLE_OTHER) begin
        offset[j] = 6'd0;
      end else if (is_gap[j]) begin
        offset[j] = (clipped >= 6'd30) ? 6'd32 : clipped + 6'd2;
      end else begin
        offset[j] = clipped;
      end
    end
    gap_count = 2'(is_gap[0]) + 2'(is_gap[1]) + 2'(is_gap[2]);
  end

  // Add the clipped steps in parallel
  always_comb begin
    logic [7:0] two;
    logic [7:0] three;
    two = 8'(offset[0]) + 8'(offset[1]);
    three = 8'(offset[0]) + 8'(offset[1]) + 8'(offset[2]);
    prefix[0] = offset[0];
    prefix[1] = (two > 8'd32) ? 6'd32 : two[5:0];
    prefix[2] = (three > 8'd32) ? 6'd32 : three[5:0];
  end

  // Scale the ACK Delay up to the saturation point
  assign delay_shifted = {20'd0, delay_value[16:0]} << ack_delay_exponent;
  assign delay_over = (delay_value[61:17] != 45'd0) || (delay_shifted[36:17] != 20'd0);

  // Frame checks of the group
  assign space_error = group_space == 2'd3;
  assign group_blocked = type_error || space_error;
  assign group_error = type_error || space_error || order_error || group_truncated || group_keep_error;
  assign group_last = field_final != 3'd0;

  // Parse state, held while the pipeline holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_left <= 63'd0;
      ecn_left <= 2'd0;
      step_valid <= 1'b0;
    end else if (!hold) begin
      step_valid <= group_valid;
      if (group_valid) begin
        pairs_left <= pairs_next;
        ecn_left <= ecn_next;
      end
    end
  end

  lre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (group_valid & ~hold),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    step_role <= role;
    step_final <= field_final;
    step_prefix <= prefix;
    step_addend <= addend;
    step_gaps <= gap_count;
    step_largest_valid <= largest_valid;
    step_largest <= largest;
    step_delay_valid <= delay_valid;
    step_delay_over <= delay_over;
    step_delay <= delay_shifted[16:0];
    step_error <= group_error;
    step_blocked <= group_blocked;
    step_last <= group_last;
    step_cid <= group_cid;
    step_space <= group_space;
  end

endmodule
