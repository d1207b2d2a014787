// Two-entry output port stage

module lre_output_stage #(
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
  output logic [WIDTH-1:0] out_data,
  output logic             out_taken
);

  logic spare_valid;
  logic spare_valid_next;
  logic out_valid_next;
  logic push;
  logic load_output;
  logic output_clk;
  logic spare_clk;
  logic [WIDTH-1:0] spare;

  // The spare holds the older beat and is empty whenever the input is ready
  assign push = in_valid && in_ready;
  assign load_output = !out_valid || out_ready;

  always_comb begin
    if (load_output) begin
      out_valid_next = spare_valid || push;
      spare_valid_next = 1'b0;
    end else begin
      out_valid_next = 1'b1;
      spare_valid_next = spare_valid || push;
    end
  end

  // Take a beat only while the spare is free, so that the input ready is a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
      out_taken <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
      out_taken <= out_valid && out_ready;
    end
  end

  // The output ready drives only the gate of the output register and the control above
  lre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= spare_valid ? spare : in_data;
  end

  // Write the spare on every push, since it is free then
  lre_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= in_data;
  end

endmodule
