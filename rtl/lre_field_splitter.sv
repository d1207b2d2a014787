// ACK frame field splitter

module lre_field_splitter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic [63:0]      beat_data,
  input  logic [7:0]       beat_keep,
  input  logic             beat_last,
  input  logic [8:0]       beat_cid,
  input  logic [1:0]       beat_space,
  output logic             group_valid,
  output logic [2:0]       field_valid,
  output logic [2:0][1:0]  field_code,
  output logic [2:0][61:0] field_value,
  output logic [2:0]       field_zero,
  output logic [2:0]       field_small,
  output logic [2:0][5:0]  field_step,
  output logic [2:0]       field_final,
  output logic             group_count,
  output logic             group_count_first,
  output logic [2:0]       group_ranges,
  output logic             group_final_first,
  output logic             group_final_range,
  output logic             group_truncated,
  output logic             group_keep_error,
  output logic [2:0][2:0]  field_kind,
  output logic [2:0][1:0]  field_rank,
  output logic [2:0]       field_odd,
  output logic [8:0]       group_cid,
  output logic [1:0]       group_space
);

  localparam int DEPTH = 16;

  // Byte queue, head at byte 0
  logic [DEPTH-1:0][7:0] queue_data;
  logic [DEPTH-1:0] queue_end;
  logic [DEPTH-1:0] queue_error;
  logic [4:0] queue_count;

  // Frame information of the frames in the queue
  logic [1:0][10:0] info;
  logic info_read;
  logic info_write;
  logic [1:0] info_count;
  logic [10:0] head_info;

  // Input side frame state
  logic frame_start;
  logic error_pending;

  // Field position in the frame
  logic [2:0] field_index;
  logic index_odd;
  logic [2:0][2:0] kind;
  logic [2:0][1:0] rank;
  logic [2:0] odd;

  // Beat intake
  logic beat_take;
  logic [3:0] beat_bytes;
  logic beat_error;
  logic [4:0] intake_bytes;

  // Parse results
  logic [DEPTH:0] available;
  logic [DEPTH:0] end_before;
  logic [DEPTH:0] fits;
  logic [DEPTH-1:0][1:0] code_at;
  logic [4:0] end_next;
  logic [1:0] code0;
  logic [1:0] code1;
  logic [1:0] code2;
  logic [4:0] end0;
  logic [4:0] end1;
  logic [4:0] end2;
  logic final0;
  logic final1;
  logic final2;
  logic take0;
  logic take1;
  logic take2;
  logic any_final;
  logic truncated;
  logic end_error;
  logic [DEPTH:0] consumed_select;
  logic [4:0] held_bytes;
  logic [4:0] count_next;
  logic [DEPTH:0] available_next;
  logic [DEPTH:0] end_before_next;
  logic [1:0] taken;
  logic [63:0] bytes1;
  logic [63:0] bytes2;

  // Decoded fields
  logic [2:0][61:0] value;
  logic [2:0] zero;
  logic [2:0] value_small;
  logic [2:0][5:0] step;

  // Taken fields by kind
  logic count_taken;
  logic count_first;
  logic [2:0] ranges;
  logic final_first;
  logic final_range;

  // Queue update
  logic [DEPTH-1:0][7:0] joined_data;
  logic [DEPTH-1:0] joined_end;
  logic [DEPTH-1:0] joined_error;
  logic [DEPTH-1:0][7:0] shifted_data;
  logic [DEPTH-1:0] shifted_end;
  logic [DEPTH-1:0] shifted_error;
  logic output_clk;

  // Count kept bytes and check the keep pattern
  always_comb begin
    beat_bytes = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (!beat_keep[i]) begin
        beat_bytes = 4'(i);
      end
    end
    beat_error = (beat_keep & (beat_keep + 8'd1)) != 8'd0;
    if (!beat_last && beat_keep != 8'hFF) begin
      beat_error = 1'b1;
    end

    // Count a last beat without byte 0 as that one byte, so that it still ends its frame
    if (beat_last && !beat_keep[0]) begin
      beat_error = 1'b1;
      beat_bytes = 4'd1;
    end
  end

  // Take a beat while a whole one fits whatever this cycle parses
  assign beat_ready = !available[9] && (!frame_start || info_count != 2'd2);
  assign beat_take = beat_valid & beat_ready;
  assign intake_bytes = beat_take ? {1'b0, beat_bytes} : 5'd0;
  assign info_write = beat_take & frame_start;

  // Find the first frame end and where a field end fits
  always_comb begin
    logic [7:0] byte_value;
    end_next = 5'd0;
    for (int i = DEPTH; i >= 1; i--) begin
      if (queue_end[i-1]) begin
        end_next = 5'(i);
      end
    end
    for (int i = 0; i <= DEPTH; i++) begin
      fits[i] = available[i] || end_before[i];
    end
    for (int i = 0; i < DEPTH; i++) begin
      byte_value = queue_data[i];
      code_at[i] = byte_value[7:6];
    end
  end

  // Chain three variable-length fields from the head as products of the held length codes
  always_comb begin
    logic [3:0] first;
    logic [15:0] pair;
    logic [63:0] triple;
    logic first_fits;
    logic first_final;
    logic pair_fits;
    logic pair_final;
    logic triple_fits;
    logic triple_final;
    logic [4:0] start;
    logic [4:0] stop;

    first_fits = 1'b0;
    first_final = 1'b0;
    pair_fits = 1'b0;
    pair_final = 1'b0;
    triple_fits = 1'b0;
    triple_final = 1'b0;
    for (int c0 = 0; c0 < 4; c0++) begin
      first[c0] = code_at[0] == 2'(c0);
      first_fits = first_fits || (first[c0] && fits[1 << c0]);
      first_final = first_final || (first[c0] && end_before[1 << c0]);
      for (int c1 = 0; c1 < 4; c1++) begin
        start = 5'((1 << c0) + (1 << c1));
        pair[4*c0+c1] = first[c0] && code_at[1 << c0] == 2'(c1);
        pair_fits = pair_fits || (pair[4*c0+c1] && fits[start]);
        pair_final = pair_final || (pair[4*c0+c1] && end_before[start]);
        for (int c2 = 0; c2 < 4; c2++) begin
          stop = start + 5'(1 << c2);
          if (start <= 5'd8) begin
            triple[16*c0+4*c1+c2] = pair[4*c0+c1] && code_at[start] == 2'(c2);
            triple_fits = triple_fits || (triple[16*c0+4*c1+c2] && fits[stop]);
            triple_final = triple_final || (triple[16*c0+4*c1+c2] && end_before[stop]);
          end else begin
            triple[16*c0+4*c1+c2] = 1'b0;
          end
        end
      end
    end

    // Positions and codes as sums of the same products, so that no adder sits in the loop
    code0 = code_at[0];
    code1 = 2'd0;
    code2 = 2'd0;
    end0 = 5'd0;
    end1 = 5'd0;
    end2 = 5'd0;
    for (int c0 = 0; c0 < 4; c0++) begin
      end0 = end0 | ({5{first[c0]}} & 5'(1 << c0));
      code1 = code1 | ({2{first[c0]}} & code_at[1 << c0]);
      for (int c1 = 0; c1 < 4; c1++) begin
        end1 = end1 | ({5{pair[4*c0+c1]}} & 5'((1 << c0) + (1 << c1)));
        if ((1 << c0) + (1 << c1) <= 8) begin
          code2 = code2 | ({2{pair[4*c0+c1]}} & code_at[(1 << c0) + (1 << c1)]);
        end
        for (int c2 = 0; c2 < 4; c2++) begin
          end2 = end2 | ({5{triple[16*c0+4*c1+c2]}} & 5'((1 << c0) + (1 << c1) + (1 << c2)));
        end
      end
    end

    final0 = first_final;
    final1 = pair_final;
    final2 = triple_final;
    take0 = !hold && first_fits;
    take1 = take0 && !final0 && pair_fits;
    take2 = take1 && !final1 && triple_fits;
  end

  // Close the group
  always_comb begin
    truncated = any_final && (end_next != (take2 ? end2 : take1 ? end1 : end0));
    end_error = queue_error[end_next[3:0] - 4'd1];
    taken = 2'(take0) + 2'(take1) + 2'(take2);
  end

  // Select the consumed length one-hot, straight from each chain of length codes and the fits
  // at its fixed field ends, so that the byte shift does not wait for the take chain
  always_comb begin
    logic [DEPTH:0] next_at;
    logic [DEPTH:0] kept_at;
    logic chain;
    logic fit0;
    logic fit1;
    logic fit2;
    logic last0;
    logic last1;
    int end0_at;
    int end1_at;
    int end2_at;

    // First frame end, one-hot
    next_at = '0;
    next_at[0] = !end_before[DEPTH];
    for (int i = 1; i <= DEPTH; i++) begin
      next_at[i] = queue_end[i-1] && !end_before[i-1];
    end

    // Length taken without a frame end, one-hot, and whether a taken field ends a frame
    kept_at = '0;
    any_final = 1'b0;
    for (int c0 = 0; c0 < 4; c0++) begin
      end0_at = 1 << c0;
      fit0 = !hold && fits[end0_at];
      last0 = end_before[end0_at];
      kept_at[0] = kept_at[0] || (code_at[0] == 2'(c0) && !fit0);
      for (int c1 = 0; c1 < 4; c1++) begin
        end1_at = end0_at + (1 << c1);
        chain = code_at[0] == 2'(c0) && code_at[end0_at] == 2'(c1);
        fit1 = fit0 && !last0 && fits[end1_at];
        last1 = end_before[end1_at];
        kept_at[end0_at] = kept_at[end0_at] || (chain && fit0 && !fit1);
        any_final = any_final || (chain && ((fit0 && last0) || (fit1 && last1)));
        if (end1_at > 8) begin
          kept_at[end1_at] = kept_at[end1_at] || (chain && fit1);
        end else begin
          for (int c2 = 0; c2 < 4; c2++) begin
            end2_at = end1_at + (1 << c2);
            fit2 = fit1 && !last1 && fits[end2_at];
            kept_at[end1_at] = kept_at[end1_at] || (chain && code_at[end1_at] == 2'(c2) && fit1 && !fit2);
            kept_at[end2_at] = kept_at[end2_at] || (chain && code_at[end1_at] == 2'(c2) && fit2);
            any_final = any_final || (chain && code_at[end1_at] == 2'(c2) && fit2 && end_before[end2_at]);
          end
        end
      end
    end

    // A group that reaches a frame end drops the queue up to that end
    consumed_select = any_final ? next_at : kept_at;
  end

  // Count the bytes left, subtracting each possible length ahead of the select
  assign held_bytes = queue_count + intake_bytes;

  always_comb begin
    count_next = 5'd0;
    for (int i = 0; i <= DEPTH; i++) begin
      count_next = count_next | ({5{consumed_select[i]}} & (held_bytes - 5'(i)));
    end
  end

  // Select the bytes of the second and third fields
  always_comb begin
    case (end0[3:0])
      4'd1: bytes1 = queue_data[8:1];
      4'd2: bytes1 = queue_data[9:2];
      4'd4: bytes1 = queue_data[11:4];
      default: bytes1 = queue_data[15:8];
    endcase
    case (end1[3:0])
      4'd2: bytes2 = queue_data[9:2];
      4'd3: bytes2 = queue_data[10:3];
      4'd4: bytes2 = queue_data[11:4];
      4'd5: bytes2 = queue_data[12:5];
      4'd6: bytes2 = queue_data[13:6];
      default: bytes2 = queue_data[15:8];
    endcase
  end

  // Decode each field as an RFC 9000 variable-length integer
  always_comb begin
    logic [2:0][63:0] bytes;
    logic [2:0][1:0] code;
    bytes = {bytes2, bytes1, queue_data[7:0]};
    code = {code2, code1, code0};
    for (int j = 0; j < 3; j++) begin
      case (code[j])
        2'd0: value[j] = {56'd0, bytes[j][5:0]};
        2'd1: value[j] = {48'd0, bytes[j][5:0], bytes[j][15:8]};
        2'd2: value[j] = {32'd0, bytes[j][5:0], bytes[j][15:8], bytes[j][23:16], bytes[j][31:24]};
        default: value[j] = {bytes[j][5:0], bytes[j][15:8], bytes[j][23:16], bytes[j][31:24], bytes[j][39:32], bytes[j][47:40], bytes[j][55:48], bytes[j][63:56]};
      endcase
      value_small[j] = value[j][61:4] == 58'd0;
      zero[j] = value_small[j] && value[j][3:0] == 4'd0;
    end
  end

  // Clip each field to the packet-number step that it adds if the classifier keeps it, 32
  // meaning outside the window. First ACK Range and ACK Range Length add their value, a Gap
  // adds two more, and the header fields add nothing.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [5:0] clipped;
      clipped = (value[j][61:5] != 57'd0) ? 6'd32 : 6'(value[j][4:0]);
      if (kind[j] < 3'd4) begin
        step[j] = 6'd0;
      end else if (kind[j] == 3'd5 && odd[j]) begin
        step[j] = (clipped >= 6'd30) ? 6'd32 : clipped + 6'd2;
      end else begin
        step[j] = clipped;
      end
    end
  end

  // Flag a count among the taken fields and the kind of the frame's final field, and count
  // the taken ACK Range and ECN fields as a thermometer, bit r set while there are more than r
  always_comb begin
    logic [2:0] taken_field;
    logic [2:0] range_field;
    logic [2:0] final_field;
    taken_field = {take2, take1, take0};
    final_field = {final2, final1, final0};
    count_taken = 1'b0;
    for (int j = 0; j < 3; j++) begin
      count_taken = count_taken || (taken_field[j] && kind[j] == 3'd3);
      range_field[j] = taken_field[j] && kind[j] == 3'd5;
    end
    count_first = take0 && kind[0] == 3'd3;
    final_first = 1'b0;
    final_range = 1'b0;
    for (int j = 0; j < 3; j++) begin
      final_first = final_first || (taken_field[j] && final_field[j] && kind[j] == 3'd4);
      final_range = final_range || (taken_field[j] && final_field[j] && kind[j] == 3'd5);
    end
    ranges[0] = range_field != 3'd0;
    ranges[1] = (range_field[0] && range_field[1]) || (range_field[1] && range_field[2]) || (range_field[0] && range_field[2]);
    ranges[2] = range_field == 3'b111;
  end

  // Append the beat behind the held bytes
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [4:0] offset;
      offset = 5'(i) - queue_count;
      if (5'(i) < queue_count) begin
        joined_data[i] = queue_data[i];
        joined_end[i] = queue_end[i];
        joined_error[i] = queue_error[i];
      end else begin
        joined_data[i] = beat_data[8*offset[2:0] +: 8];
        joined_end[i] = beat_take && beat_last && (offset == intake_bytes - 5'd1);
        joined_error[i] = beat_take && beat_last && (offset == intake_bytes - 5'd1) && (error_pending || beat_error);
      end
    end
  end

  // Drop the consumed bytes
  always_comb begin
    logic [DEPTH-1:0][9:0] joined;
    logic [9:0] kept;
    for (int i = 0; i < DEPTH; i++) begin
      joined[i] = {joined_error[i], joined_end[i], joined_data[i]};
    end
    for (int i = 0; i < DEPTH; i++) begin
      kept = 10'd0;
      for (int j = i; j < DEPTH; j++) begin
        kept = kept | ({10{consumed_select[j-i]}} & joined[j]);
      end
      {shifted_error[i], shifted_end[i], shifted_data[i]} = kept;
    end
  end

  // Register the thermometer of the bytes left and the prefix of their frame ends beside the queue
  always_comb begin
    for (int i = 0; i <= DEPTH; i++) begin
      available_next[i] = count_next >= 5'(i);
    end
    for (int i = 0; i <= DEPTH; i++) begin
      end_before_next[i] = 1'b0;
      for (int p = 0; p <= DEPTH; p++) begin
        logic seen;
        seen = 1'b0;
        for (int j = p; j < p + i && j < DEPTH; j++) begin
          seen = seen | joined_end[j];
        end
        end_before_next[i] = end_before_next[i] | (consumed_select[p] & seen);
      end
    end
  end

  // Queue registers
  always_ff @(posedge clk) begin
    queue_data <= shifted_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_end <= '0;
      queue_error <= '0;
      queue_count <= 5'd0;
      available <= (DEPTH+1)'(1);
      end_before <= '0;
      frame_start <= 1'b1;
      error_pending <= 1'b0;
      field_index <= 3'd0;
      index_odd <= 1'b0;
    end else begin
      queue_end <= shifted_end;
      queue_error <= shifted_error;
      queue_count <= count_next;
      available <= available_next;
      end_before <= end_before_next;
      if (beat_take) begin
        frame_start <= beat_last;
        error_pending <= !beat_last && (error_pending || beat_error);
      end
      if (any_final) begin
        field_index <= 3'd0;
        index_odd <= 1'b0;
      end else if (take0) begin
        field_index <= (4'(field_index) + 4'(taken) > 4'd5) ? 3'd5 : field_index + 3'(taken);
        index_odd <= index_odd ^ taken[0];
      end
    end
  end

  // Name each field's place: 0 to 4 the header fields, 5 past First ACK Range, ranked among those of the group
  always_comb begin
    logic [3:0] index;
    logic [1:0] past;
    past = 2'd0;
    for (int j = 0; j < 3; j++) begin
      index = 4'(field_index) + 4'(j);
      kind[j] = (index > 4'd5) ? 3'd5 : index[2:0];
      rank[j] = past;
      odd[j] = index_odd ^ j[0];
      if (index >= 4'd5) begin
        past = past + 2'd1;
      end
    end
  end

  // Frame information queue
  assign info_read = any_final;
  assign head_info = info[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_count <= 2'd0;
    end else begin
      info_count <= info_count + 2'(info_write) - 2'(info_read);
    end
  end

  // Shift the information queue so that its head is entry 0
  always_ff @(posedge clk) begin
    if (info_read) begin
      info[0] <= info[1];
    end
    if (info_write) begin
      if (info_count - 2'(info_read) == 2'd0) begin
        info[0] <= {beat_cid, beat_space};
      end else begin
        info[1] <= {beat_cid, beat_space};
      end
    end
  end

  // Group register, held while the pipeline holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (!hold) begin
      group_valid <= take0;
    end
  end

  lre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take0),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    field_valid <= {take2, take1, take0};
    field_code <= {code2, code1, code0};
    field_value <= value;
    field_zero <= zero;
    field_small <= value_small;
    field_step <= step;
    field_final <= {take2 && final2, take1 && final1, take0 && final0};
    group_count <= count_taken;
    group_count_first <= count_first;
    group_ranges <= ranges;
    group_final_first <= final_first;
    group_final_range <= final_range;
    group_truncated <= truncated;
    group_keep_error <= any_final && end_error;
    field_kind <= kind;
    field_rank <= rank;
    field_odd <= odd;
    group_cid <= head_info[10:2];
    group_space <= head_info[1:0];
  end

endmodule
