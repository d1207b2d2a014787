// Engine event merge

module lre_event_merge #(
  // Engine numbers of the pair stages' inputs, three bits each, pair 0 input 0 lowest
  parameter logic [23:0] PAIRS = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        engine_valid,
  output logic [7:0]        engine_ready,
  input  logic [7:0][124:0] engine_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data
);

  // Grants to the links by pair stage input, and the pair stage outputs
  logic [7:0] link_ready;
  logic [3:0] pair_valid;
  logic [3:0] pair_ready;
  logic [3:0][127:0] pair_data;

  // Pair stages, each over the links of two engines
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    localparam logic [2:0] FIRST = PAIRS[6*p +: 3];
    localparam logic [2:0] SECOND = PAIRS[6*p+3 +: 3];

    lre_event_pair #(
      .ENGINES ({SECOND, FIRST})
    ) u_pair (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .link_valid ({engine_valid[SECOND], engine_valid[FIRST]}),
      .link_ready (link_ready[2*p +: 2]),
      .link_data  ({engine_data[SECOND], engine_data[FIRST]}),
      .out_valid  (pair_valid[p]),
      .out_ready  (pair_ready[p]),
      .out_data   (pair_data[p])
    );
  end

  // Return each grant to its engine's link
  always_comb begin
    engine_ready = 8'd0;
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        engine_ready[k] = engine_ready[k] | (link_ready[j] && PAIRS[3*j +: 3] == 3'(k));
      end
    end
  end

  // Last stage over the four pairs
  lre_event_final u_final (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pair_valid (pair_valid),
    .pair_ready (pair_ready),
    .pair_data  (pair_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

endmodule
