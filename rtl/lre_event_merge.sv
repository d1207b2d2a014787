// Engine event merge

module lre_event_merge #(
  parameter logic [3:0][1:0][2:0] PAIRS = {{3'd7, 3'd6}, {3'd5, 3'd4}, {3'd3, 3'd2}, {3'd1, 3'd0}}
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

  // Pair stage outputs
  logic [3:0][1:0] link_ready;
  logic [3:0] pair_valid;
  logic [3:0] pair_ready;
  logic [3:0][127:0] pair_data;

  // Pair stages, each over the links of two engines
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    lre_event_pair #(
      .ENGINES (PAIRS[p])
    ) u_pair (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .link_valid ({engine_valid[PAIRS[p][1]], engine_valid[PAIRS[p][0]]}),
      .link_ready (link_ready[p]),
      .link_data  ({engine_data[PAIRS[p][1]], engine_data[PAIRS[p][0]]}),
      .out_valid  (pair_valid[p]),
      .out_ready  (pair_ready[p]),
      .out_data   (pair_data[p])
    );
  end

  // Return each grant to its engine's link
  always_comb begin
    engine_ready = 8'd0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 2; i++) begin
        engine_ready[PAIRS[p][i]] = link_ready[p][i];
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
