// Core reset fan-out

module lre_reset_fanout #(
  parameter int REGIONS = 1
) (
  input  logic               clk,
  input  logic               reset_n,
  output logic [REGIONS-1:0] region_reset_n
);

  // Give each region of the die a register of its own. Keep every one, because
  // synthesis merges equal registers and would leave a single driver again.
  for (genvar i = 0; i < REGIONS; i++) begin : gen_region
    logic held;

    (* keep *)
    always_ff @(posedge clk) begin
      held <= reset_n;
    end

    assign region_reset_n[i] = held;
  end

endmodule
