// Range port and descriptor buffer

module lre_range_buffer
  import lre_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Range port
  input  logic                  range_valid,
  input  logic [RANGE_BITS-1:0] range_data,
  output logic                  range_credit,

  // Head of the buffer
  output logic                  head_valid,
  output range_t                head,
  input  logic                  head_pop
);

  localparam int DEPTH = 8;

  logic                  port_valid;
  logic [RANGE_BITS-1:0] port_data;
  logic [DEPTH-1:0][RANGE_BITS-1:0] entries;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  logic                  empty;
  logic                  full;
  logic                  bypass;
  logic                  push;
  logic                  pop_entry;

  // Port register
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= range_valid;
    end
  end

  lre_gated_reg #(.WIDTH(RANGE_BITS)) u_port (
    .clk     (clk),
    .enable  (range_valid),
    .scan_en (scan_en),
    .d       (range_data),
    .q       (port_data)
  );

  // Head, straight from the port when the buffer is empty
  assign empty = (count == 4'd0);
  assign full = (count == 4'(DEPTH));
  assign head_valid = port_valid || !empty;
  assign head = empty ? range_t'(port_data) : range_t'(entries[read_pointer]);

  // Push unless taken at once; a descriptor beyond the credits is lost
  assign bypass = empty && head_pop;
  assign push = port_valid && !bypass && !full;
  assign pop_entry = head_pop && !empty;

  // Entries
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    lre_gated_reg #(.WIDTH(RANGE_BITS)) u_entry (
      .clk     (clk),
      .enable  (push && (write_pointer == 3'(k))),
      .scan_en (scan_en),
      .d       (port_data),
      .q       (entries[k])
    );
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      range_credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop_entry) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop_entry};
      range_credit <= head_pop;
    end
  end

endmodule
