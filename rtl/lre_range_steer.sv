// Range descriptor steering

module lre_range_steer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  descriptor_valid,
  output logic                  descriptor_ready,
  input  lre_pkg::range_t       descriptor,
  input  logic [2:0]            descriptor_engine,
  output logic [7:0]            range_valid,
  output lre_pkg::range_t [7:0] range_data,
  input  logic [7:0]            range_credit,
  output logic                  frame_good,
  output logic                  frame_bad
);

  logic [7:0][3:0] credit;
  logic [7:0] spend;
  logic take;

  // Send when the target engine has buffer room
  assign descriptor_ready = credit[descriptor_engine] != 4'd0;
  assign take = descriptor_valid && descriptor_ready;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      spend[k] = take && (descriptor_engine == 3'(k));
    end
  end

  // Credit counters and valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        credit[k] <= 4'd8;
      end
      range_valid <= 8'd0;
      frame_good <= 1'b0;
      frame_bad <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        credit[k] <= credit[k] - 4'(spend[k]) + 4'(range_credit[k]);
      end
      range_valid <= spend;
      frame_good <= take && descriptor.last && descriptor.good;
      frame_bad <= take && descriptor.last && !descriptor.good;
    end
  end

  // Load each engine's own copy only for its descriptors, so that the copy is placed beside
  // the engine and no register drives all eight
  for (genvar k = 0; k < 8; k++) begin : gen_data
    logic data_clk;
    lre_pkg::range_t copy;

    lre_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (spend[k]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      copy <= descriptor;
    end

    assign range_data[k] = copy;
  end

endmodule
