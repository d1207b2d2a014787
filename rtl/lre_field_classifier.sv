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
  input  logic [2:0][61:0] field_value,
  input  logic [2:0]       field_zero,
  input  logic [2:0]       field_small,
  input  logic [2:0][5:0]  field_step,
  input  logic [2:0]       field_final,
  input  logic             group_count,
  input  logic             group_count_first,
  input  logic [2:0]       group_ranges,
  input  logic             group_final_first,
  input  logic             group_final_range,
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

  // Frame parse state. The pair fields left are 32 x pairs_high + pairs_low - pairs_owed,
  // and pairs_above[r] holds pairs left > r. A group subtracts its pairs from pairs_low
  // alone. A borrow out of pairs_low is taken from pairs_high over the next five cycles,
  // one 12-bit part a cycle (high_borrow), and high_zero follows a cycle later. pairs_low
  // starts again at 28 or more, so both are settled long before the count comes near 0.
  logic [57:0] pairs_high;
  logic high_zero;
  logic [4:0] pairs_low;
  logic pairs_owed;
  logic [4:0] high_borrow;
  logic [3:0] pairs_above;
  logic [1:0] ecn_left;

  // Classification results
  logic [2:0][1:0] role;
  logic [2:0][61:0] addend;
  logic [2:0] is_gap;
  logic [1:0] gap_count;
  logic [3:0][5:0] low_less;
  logic [5:0] low_taken;
  logic [61:0] count_value;
  logic count_high_zero;
  logic owed_next;
  logic [3:0] above_next;
  logic [3:0][3:0] above_less;
  logic [2:0][4:0] above_twice;
  logic [1:0] ecn_next;
  logic type_error;
  logic order_error;
  logic largest_valid;
  logic [61:0] largest;
  logic delay_valid;
  logic [16:0] delay_scaled;
  logic [2:0][16:0] field_scaled;
  logic [2:0][5:0] prefix;
  logic [16:0] over_mask;
  logic [2:0] field_over;
  logic delay_over;
  logic space_error;
  logic group_error;
  logic group_blocked;
  logic group_last;
  logic output_clk;

  // Compare the pairs left after each possible group with 0 to 3, from the registers
  // alone, so that the fields of a group meet no wide test on the way to their roles. A count
  // that wraps below 0 stays above every bound, as its wide value does.
  always_comb begin
    logic [2:0][4:0] twice_low;
    logic [7:0] low_above;
    logic [7:0] left_above;
    logic [3:0] left_wraps;
    for (int v = 0; v < 8; v++) begin
      low_above[v] = pairs_low > 5'(v);
    end
    left_above = pairs_owed ? {1'b0, low_above[7:1]} : low_above;
    left_wraps[0] = pairs_owed && !low_above[0];
    for (int k = 1; k < 4; k++) begin
      left_wraps[k] = pairs_owed ? !low_above[k] : !low_above[k-1];
    end
    for (int k = 0; k < 4; k++) begin
      low_less[k] = 6'(pairs_low) - 6'(pairs_owed) - 6'(k);
      for (int r = 0; r < 4; r++) begin
        above_less[k][r] = !high_zero || left_above[r + k] || left_wraps[k];
      end
    end
    for (int j = 0; j < 3; j++) begin
      twice_low[j] = {field_value[j][3:0], 1'b0};
      for (int r = 0; r < 5; r++) begin
        above_twice[j][r] = !field_small[j] || twice_low[j] > 5'(r);
      end
    end
  end

  // Field kinds
  localparam logic [2:0] KIND_TYPE = 3'd0;
  localparam logic [2:0] KIND_LARGEST = 3'd1;
  localparam logic [2:0] KIND_DELAY = 3'd2;
  localparam logic [2:0] KIND_COUNT = 3'd3;
  localparam logic [2:0] KIND_FIRST = 3'd4;
  localparam logic [2:0] KIND_RANGE = 3'd5;

  // Name each field; a field past First ACK Range is an ACK Range field while pairs remain, then an ECN count.
  // The ACK Range and ECN fields of a group follow each other with ranks from 0, so as many
  // of them as pairs remain at the group's start (start_above) are pairs, and the next ones
  // up to ecn_left are ECN counts. Counts are kept as thermometers, bit r set while the
  // count exceeds r.
  always_comb begin
    logic count_zero;
    logic [4:0] count_above;
    logic [3:0] start_above;
    logic [2:0] used_above;
    logic [2:0] rest_above;
    logic [2:0] ecn_above;
    logic [1:0] ecn_type;
    logic [2:0] ecn_rest_above;
    logic [2:0] range_field;
    logic [2:0] pair;
    logic [3:0] used_select;
    logic [1:0] reload_select;
    logic start_beyond;
    logic ecn_short;
    logic first_complete;
    logic range_complete;
    logic complete;

    // A count in the group's first field can be followed by a pair in its last
    count_value = field_value[0];
    count_zero = field_zero[0];
    count_above = above_twice[0];
    count_high_zero = field_small[0];
    for (int j = 0; j < 3; j++) begin
      if (field_valid[j] && field_kind[j] == KIND_COUNT) begin
        count_value = field_value[j];
        count_zero = field_zero[j];
        count_above = above_twice[j];
        count_high_zero = field_small[j];
      end
    end
    for (int r = 0; r < 4; r++) begin
      start_above[r] = group_count_first ? (r == 0 && !field_zero[0]) : pairs_above[r];
    end

    // Count the pairs, the fields past them and the ECN counts among those
    for (int r = 0; r < 3; r++) begin
      used_above[r] = group_ranges[r] && start_above[r];
      ecn_above[r] = ecn_left > 2'(r);
    end
    rest_above[0] = (!start_above[0] && group_ranges[0]) || (start_above[0] && !start_above[1] && group_ranges[1]) || (start_above[1] && !start_above[2] && group_ranges[2]);
    rest_above[1] = (!start_above[0] && group_ranges[1]) || (start_above[0] && !start_above[1] && group_ranges[2]);
    rest_above[2] = !start_above[0] && group_ranges[2];
    ecn_rest_above[0] = (ecn_above & ~rest_above) != 3'd0;
    ecn_rest_above[1] = (ecn_above[1] && !rest_above[0]) || (ecn_above[2] && !rest_above[1]);
    ecn_rest_above[2] = ecn_above[2] && !rest_above[0];
    order_error = (rest_above & ~ecn_above) != 3'd0;
    ecn_short = ecn_rest_above[0];
    start_beyond = start_above[3] || ((start_above[2:0] & ~group_ranges) != 3'd0);

    type_error = 1'b0;
    ecn_type = ecn_left;
    largest_valid = 1'b0;
    largest = field_value[0];
    for (int j = 0; j < 3; j++) begin
      role[j] = ROLE_OTHER;
      range_field[j] = field_valid[j] && field_kind[j] == KIND_RANGE;
      pair[j] = range_field[j] && start_above[field_rank[j]];
      if (field_valid[j]) begin
        case (field_kind[j])
          KIND_TYPE: begin
            type_error = (field_code[j] != 2'd0) || (field_value[j][5:1] != 5'd1);
            ecn_type = field_value[j][0] ? 2'd3 : 2'd0;
          end
          KIND_LARGEST: begin
            largest_valid = 1'b1;
            largest = field_value[j];
          end
          KIND_FIRST: begin
            role[j] = ROLE_FIRST;
          end
          default: begin
            if (pair[j]) begin
              role[j] = field_odd[j] ? ROLE_GAP : ROLE_LENGTH;
            end
          end
        endcase
      end
    end

    // The final field must be the frame's last expected one. A count in the same group is
    // checked by its value, because the start count then covers only the one pair field
    // that fits.
    first_complete = (group_count ? count_zero : !pairs_above[0]) && (ecn_type == 2'd0);
    range_complete = (group_count ? count_zero : !start_beyond) && !ecn_short;
    complete = (group_final_first && first_complete) || (group_final_range && range_complete);
    if (field_final != 3'd0 && !complete) begin
      order_error = 1'b1;
    end

    // Count down the ECN fields left. No group holds both the type field and an ECN count.
    ecn_next = ecn_type;
    if (rest_above[0]) begin
      ecn_next = {ecn_rest_above[1], (ecn_rest_above[0] && !ecn_rest_above[1]) || ecn_rest_above[2]};
    end

    // Decode the number of pairs one-hot, straight from the thermometers. A count is followed
    // in its own group by First ACK Range and at most one more field, so a group with a count
    // uses one pair at most.
    used_select[0] = !group_count && !used_above[0];
    used_select[1] = !group_count && used_above[0] && !used_above[1];
    used_select[2] = !group_count && used_above[1] && !used_above[2];
    used_select[3] = !group_count && used_above[2];
    reload_select[0] = group_count && !used_above[0];
    reload_select[1] = group_count && used_above[0];

    // A count loads twice its value and owes the pair of its own group, if any
    owed_next = reload_select[1];

    // Select the low part one-hot among values formed ahead of the fields; bit 5 is the borrow
    low_taken = 6'd0;
    for (int k = 0; k < 4; k++) begin
      low_taken = low_taken | ({6{used_select[k]}} & low_less[k]);
    end

    // Select the next thermometer one-hot among values formed ahead of the fields
    above_next = ({4{reload_select[1]}} & (count_above[4:1] | {4{count_zero}})) | ({4{reload_select[0]}} & count_above[3:0]);
    for (int k = 0; k < 4; k++) begin
      above_next = above_next | ({4{used_select[k]}} & above_less[k]);
    end
  end

  // Keep the value of each field with a role
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      is_gap[j] = role[j] == ROLE_GAP;
      addend[j] = (role[j] != ROLE_OTHER) ? field_value[j] : 62'd0;
    end
    gap_count = 2'(is_gap[0]) + 2'(is_gap[1]) + 2'(is_gap[2]);
  end

  // Add the clipped steps ahead of the roles and drop those of the fields without one.
  // Within a group the kinds never fall and the pair fields come first among the rest, so
  // the fields whose step is dropped always follow every field whose step is kept, and a
  // dropped field's prefix is its predecessor's. A step is 32 or below 32, so a sum
  // saturates when a step is 32 or the sum of the low five bits reaches 32.
  always_comb begin
    logic [5:0] two;
    logic [6:0] three;
    logic two_over;
    logic three_over;
    two = 6'(field_step[0][4:0]) + 6'(field_step[1][4:0]);
    three = 7'(field_step[0][4:0]) + 7'(field_step[1][4:0]) + 7'(field_step[2][4:0]);
    two_over = field_step[0][5] || field_step[1][5] || two[5];
    three_over = field_step[0][5] || field_step[1][5] || field_step[2][5] || three[6:5] != 2'd0;
    prefix[0] = (role[0] == ROLE_OTHER) ? 6'd0 : field_step[0];
    prefix[1] = (role[1] == ROLE_OTHER) ? prefix[0] : two_over ? 6'd32 : {1'b0, two[4:0]};
    prefix[2] = (role[2] == ROLE_OTHER) ? prefix[1] : three_over ? 6'd32 : {1'b0, three[4:0]};
  end

  // Scale each field as an ACK Delay ahead of the select, and find the bits that the
  // exponent moves into bits 36 to 17, past the saturation point. Bits moved beyond bit 36
  // are lost and do not saturate.
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      over_mask[i] = 6'(i) + {1'b0, ack_delay_exponent} >= 6'd17 && 6'(i) + {1'b0, ack_delay_exponent} <= 6'd36;
    end
    for (int j = 0; j < 3; j++) begin
      field_scaled[j] = field_value[j][16:0] << ack_delay_exponent;
      field_over[j] = (field_value[j][61:17] != 45'd0) || ((field_value[j][16:0] & over_mask) != 17'd0);
    end
  end

  // Select the ACK Delay field one-hot, field 0 when there is none, so that synthesis keeps a
  // shifter for each field ahead of the select
  always_comb begin
    logic [2:0] pick;
    for (int j = 0; j < 3; j++) begin
      pick[j] = field_valid[j] && field_kind[j] == KIND_DELAY;
    end
    delay_valid = pick != 3'd0;
    if (!delay_valid) begin
      pick[0] = 1'b1;
    end
    delay_scaled = 17'd0;
    delay_over = 1'b0;
    for (int j = 0; j < 3; j++) begin
      delay_scaled = delay_scaled | ({17{pick[j]}} & field_scaled[j]);
      delay_over = delay_over || (pick[j] && field_over[j]);
    end
  end

  // Frame checks of the group
  assign space_error = group_space == 2'd3;
  assign group_blocked = type_error || space_error;
  assign group_error = type_error || space_error || order_error || group_truncated || group_keep_error;
  assign group_last = field_final != 3'd0;

  // Parse state, held while the pipeline holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_low <= 5'd0;
      pairs_owed <= 1'b0;
      pairs_above <= 4'd0;
      ecn_left <= 2'd0;
      step_valid <= 1'b0;
    end else if (!hold) begin
      step_valid <= group_valid;
      if (group_valid) begin
        pairs_low <= group_count ? {count_value[3:0], 1'b0} : low_taken[4:0];
        pairs_owed <= owed_next;
        pairs_above <= above_next;
        ecn_left <= ecn_next;
      end
    end
  end

  // Load the high part with a count, or take a borrow from it one part a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_high <= 58'd0;
      high_zero <= 1'b1;
      high_borrow <= 5'd0;
    end else if (!hold && group_valid && group_count) begin
      pairs_high <= count_value[61:4];
      high_zero <= count_high_zero;
      high_borrow <= 5'd0;
    end else begin
      if (high_borrow[0]) begin
        pairs_high[11:0] <= pairs_high[11:0] - 12'd1;
      end
      if (high_borrow[1]) begin
        pairs_high[23:12] <= pairs_high[23:12] - 12'd1;
      end
      if (high_borrow[2]) begin
        pairs_high[35:24] <= pairs_high[35:24] - 12'd1;
      end
      if (high_borrow[3]) begin
        pairs_high[47:36] <= pairs_high[47:36] - 12'd1;
      end
      if (high_borrow[4]) begin
        pairs_high[57:48] <= pairs_high[57:48] - 10'd1;
      end
      high_zero <= pairs_high == 58'd0;
      high_borrow[0] <= !hold && group_valid && !group_count && low_taken[5];
      high_borrow[1] <= high_borrow[0] && pairs_high[11:0] == 12'd0;
      high_borrow[2] <= high_borrow[1] && pairs_high[23:12] == 12'd0;
      high_borrow[3] <= high_borrow[2] && pairs_high[35:24] == 12'd0;
      high_borrow[4] <= high_borrow[3] && pairs_high[47:36] == 12'd0;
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
    step_delay <= delay_scaled;
    step_error <= group_error;
    step_blocked <= group_blocked;
    step_last <= group_last;
    step_cid <= group_cid;
    step_space <= group_space;
  end

endmodule
