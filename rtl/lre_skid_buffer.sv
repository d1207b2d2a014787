// Two-entry port buffer

module lre_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic primary_valid;
  logic spare_valid;
  logic primary_valid_next;
  logic spare_valid_next;
  logic push;
  logic pop;
  logic move;
  logic primary_clk;
  logic spare_clk;
  logic [WIDTH-1:0] primary;
  logic [WIDTH-1:0] spare;

  // The spare holds the older beat
  assign out_valid = primary_valid || spare_valid;
  assign out_data = spare_valid ? spare : primary;
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // Move the primary beat to the spare when it is not taken, or when the spare is
  assign move = primary_valid && (spare_valid ? pop : !pop);

  always_comb begin
    if (in_ready) begin
      primary_valid_next = push;
    end else begin
      primary_valid_next = primary_valid && !move;
    end
    if (spare_valid) begin
      spare_valid_next = !pop || primary_valid;
    end else begin
      spare_valid_next = primary_valid && !pop;
    end
  end

  // Ready only while the primary entry is free to load again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primary_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      primary_valid <= primary_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= !(primary_valid_next && spare_valid_next);
    end
  end

  // The primary entry loads the port in every ready cycle, so its gate never waits on a port input
  lre_clock_gate u_primary_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (primary_clk)
  );

  lre_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge primary_clk) begin
    primary <= in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare <= primary;
  end

endmodule
