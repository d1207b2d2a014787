// In-flight bits of the ring

module lre_flight_map (
  input  logic        clk,
  input  logic        scan_en,

  // Row update
  input  logic        update,
  input  logic [5:0]  update_row,
  input  logic [31:0] keep,
  input  logic [31:0] set,

  // Row read
  input  logic [5:0]  read_row,
  output logic [31:0] read_bits
);

  logic [63:0][31:0] rows;

  // Rows, each behind its own clock gate
  for (genvar r = 0; r < 64; r++) begin : gen_row
    logic row_update;

    assign row_update = update && (update_row == 6'(r));

    lre_gated_reg #(.WIDTH(32)) u_row (
      .clk     (clk),
      .enable  (row_update),
      .scan_en (scan_en),
      .d       ((rows[r] & keep) | set),
      .q       (rows[r])
    );
  end

  // Read port
  assign read_bits = rows[read_row];

endmodule
