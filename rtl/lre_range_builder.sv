// ACK range descriptor builder

module lre_range_builder (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic                  hold,
  input  logic                  step_valid,
  input  logic [2:0][1:0]       step_role,
  input  logic [2:0]            step_final,
  input  logic [2:0][5:0]       step_prefix,
  input  logic [2:0][61:0]      step_addend,
  input  logic [1:0]            step_gaps,
  input  logic                  step_largest_valid,
  input  logic [61:0]           step_largest,
  input  logic                  step_delay_valid,
  input  logic                  step_delay_over,
  input  logic [16:0]           step_delay,
  input  logic                  step_error,
  input  logic                  step_blocked,
  input  logic                  step_last,
  input  logic [8:0]            step_cid,
  input  logic [1:0]            step_space,
  output logic                  descriptor_valid,
  input  logic                  descriptor_ready,
  output lre_pkg::range_t       descriptor,
  output logic [2:0]            descriptor_engine
);

  import lre_pkg::*;

  // Field roles
  localparam logic [1:0] ROLE_FIRST = 2'd1;
  localparam logic [1:0] ROLE_LENGTH = 2'd2;
  localparam logic [1:0] ROLE_GAP = 2'd3;

  // Emitted range, as offsets below Largest Acknowledged
  typedef struct packed {
    logic [5:0] high;
    logic [5:0] low;
    logic [5:0] next;
    logic first;
    logic last;
    logic empty;
  } emission_t;

  // Queue entry
  typedef struct packed {
    logic [2:0] engine;
    range_t range;
  } entry_t;

  // Frame state
  logic [64:0] offset;
  logic new_frame;
  logic [5:0] cursor;
  logic [61:0] largest;
  logic [4:0] bottom;
  logic range_open;
  logic [5:0] range_high;
  logic [5:0] range_low;
  logic closed;
  logic [5:0] closed_high;
  logic [5:0] closed_low;
  logic emitted;
  logic frame_bad;
  logic frame_blocked;
  logic [23:0] delay_ticks;

  // Group results
  logic [3:0][5:0] position;
  logic [64:0] offset_base;
  logic [64:0] offset_next;
  logic [1:0] emit_valid;
  emission_t [1:0] emit;
  logic open_next;
  logic [5:0] high_next;
  logic [5:0] low_next;
  logic closed_next;
  logic [5:0] closed_high_next;
  logic [5:0] closed_low_next;
  logic emitted_next;
  logic bad_next;
  logic blocked_next;
  logic [26:0] delay_product;
  logic [24:0] delay_quarter;
  logic [23:0] delay_ticks_next;
  logic advance;

  // Emission registers
  logic [1:0] slot_valid;
  emission_t [1:0] slot;
  logic slot_bad;
  logic [8:0] slot_cid;
  logic [1:0] slot_space;
  logic slot_clk;

  // Descriptor assembly
  entry_t [1:0] built;
  logic [1:0] push;

  // Descriptor queue
  entry_t [3:0] queue;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic pop;
  logic [3:0] entry_clk;
  logic [3:0] entry_write;
  logic [3:0] entry_from_second;

  assign advance = step_valid && !hold;

  // Place each field boundary in the window, 32 meaning outside it
  always_comb begin
    logic [6:0] total;
    position[0] = cursor;
    for (int j = 0; j < 3; j++) begin
      total = 7'(cursor) + 7'(step_prefix[j]);
      position[j+1] = (total > 7'd32) ? 6'd32 : total[5:0];
    end
  end

  // Keep the exact distance below Largest Acknowledged for the range check
  always_comb begin
    offset_base = new_frame ? 65'd0 : offset;
    if (offset_base[64:62] != 3'd0) begin
      offset_next = offset_base;
    end else begin
      offset_next = offset_base + 65'(step_addend[0]) + 65'(step_addend[1]) + 65'(step_addend[2]) + 65'({step_gaps, 1'b0});
    end
  end

  // Form the ranges of the group
  always_comb begin
    emission_t emission;
    open_next = range_open;
    high_next = range_high;
    low_next = range_low;
    closed_next = closed;
    closed_high_next = closed_high;
    closed_low_next = closed_low;
    emitted_next = emitted;
    bad_next = frame_bad || step_error;
    blocked_next = frame_blocked || step_blocked;
    emit_valid = 2'b00;
    emit = '0;
    for (int j = 0; j < 3; j++) begin
      case (step_role[j])
        ROLE_FIRST: begin
          if (!blocked_next) begin
            open_next = 1'b1;
            high_next = position[j];
            low_next = position[j+1];
          end
        end
        ROLE_LENGTH: begin
          if (open_next) begin
            low_next = position[j+1];
          end
        end
        ROLE_GAP: begin
          if (open_next && !step_final[j]) begin
            if (position[j+1] <= 6'(bottom)) begin
              emission = emit[emit_valid[0]];
              emission.high = high_next;
              emission.low = low_next;
              emission.next = position[j+1];
              emission.first = !emitted_next;
              emit[emit_valid[0]] = emission;
              emit_valid[emit_valid[0]] = 1'b1;
              emitted_next = 1'b1;
              high_next = position[j+1];
              low_next = position[j+1];
            end else begin
              closed_next = 1'b1;
              closed_high_next = high_next;
              closed_low_next = low_next;
              open_next = 1'b0;
            end
          end
        end
        default: begin
        end
      endcase
    end
    if (step_last) begin
      emission = emit[emit_valid[0]];
      emission.first = !emitted_next;
      emission.last = 1'b1;
      if (closed_next) begin
        emission.high = closed_high_next;
        emission.low = closed_low_next;
      end else if (open_next) begin
        emission.high = high_next;
        emission.low = low_next;
      end else begin
        emission.empty = 1'b1;
      end
      emit[emit_valid[0]] = emission;
      emit_valid[emit_valid[0]] = 1'b1;
    end
  end

  // Convert the ACK Delay to ticks: times 625 / 4, saturating
  assign delay_product = 27'(step_delay) * 27'd625;
  assign delay_quarter = 25'(delay_product >> 2);

  always_comb begin
    if (step_delay_over || delay_quarter[24]) begin
      delay_ticks_next = 24'hFFFFFF;
    end else begin
      delay_ticks_next = delay_quarter[23:0];
    end
  end

  // Frame state registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_frame <= 1'b1;
      cursor <= 6'd0;
      range_open <= 1'b0;
      closed <= 1'b0;
      emitted <= 1'b0;
      frame_bad <= 1'b0;
      frame_blocked <= 1'b0;
    end else if (advance) begin
      if (step_last) begin
        new_frame <= 1'b1;
        cursor <= 6'd0;
        range_open <= 1'b0;
        closed <= 1'b0;
        emitted <= 1'b0;
        frame_bad <= 1'b0;
        frame_blocked <= 1'b0;
      end else begin
        new_frame <= 1'b0;
        cursor <= position[3];
        range_open <= open_next;
        closed <= closed_next;
        emitted <= emitted_next;
        frame_bad <= bad_next;
        frame_blocked <= blocked_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      offset <= offset_next;
      range_high <= high_next;
      range_low <= low_next;
      closed_high <= closed_high_next;
      closed_low <= closed_low_next;
      if (step_largest_valid) begin
        largest <= step_largest;
        bottom <= (step_largest[61:5] != 57'd0) ? 5'd31 : step_largest[4:0];
      end
      if (step_delay_valid) begin
        delay_ticks <= delay_ticks_next;
      end
    end
  end

  // Emission registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
    end else if (!hold) begin
      slot_valid <= step_valid ? emit_valid : 2'b00;
    end
  end

  lre_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= emit;
    slot_bad <= bad_next;
    slot_cid <= step_cid;
    slot_space <= step_space;
  end

  // Build the descriptors
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      emission_t emission;
      entry_t entry;
      logic [4:0] low_clipped;
      emission = slot[k];
      low_clipped = (emission.low > 6'(bottom)) ? bottom : emission.low[4:0];
      entry.engine = slot_cid[8:6];
      entry.range.connection = slot_cid[5:0];
      entry.range.space = slot_space;
      entry.range.first = emission.first;
      entry.range.last = emission.last;
      if (emission.empty) begin
        entry.range.high = 32'd0;
        entry.range.range_length_m1 = 5'd0;
        entry.range.gap_length = 5'd0;
        entry.range.good = 1'b0;
        entry.range.ack_delay = 24'd0;
      end else begin
        entry.range.high = largest[31:0] - 32'(emission.high);
        entry.range.range_length_m1 = low_clipped - emission.high[4:0];
        if (emission.last) begin
          entry.range.gap_length = bottom - low_clipped;
        end else begin
          entry.range.gap_length = emission.next[4:0] - emission.low[4:0] - 5'd1;
        end
        entry.range.good = emission.last && !slot_bad && (offset <= {3'd0, largest});
        entry.range.ack_delay = emission.first ? delay_ticks : 24'd0;
      end
      built[k] = entry;
    end
  end

  // Descriptor queue
  assign push = slot_valid & {2{!hold}};
  assign pop = descriptor_valid && descriptor_ready;
  assign descriptor_valid = queue_count != 3'd0;
  assign descriptor = queue[read_pointer].range;
  assign descriptor_engine = queue[read_pointer].engine;

  always_comb begin
    queue_count_next = queue_count + 3'(push[0]) + 3'(push[1]) - 3'(pop);
    for (int i = 0; i < 4; i++) begin
      entry_write[i] = (push[0] && write_pointer == 2'(i)) || (push[1] && write_pointer + 2'd1 == 2'(i));
      entry_from_second[i] = write_pointer != 2'(i);
    end
  end

  // Hold the pipeline while two more descriptors might not fit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      hold <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      write_pointer <= write_pointer + 2'(push[0]) + 2'(push[1]);
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      hold <= queue_count_next >= 3'd3;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_entry
    lre_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    entry_t entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= entry_from_second[i] ? built[1] : built[0];
    end

    assign queue[i] = entry;
  end

endmodule
