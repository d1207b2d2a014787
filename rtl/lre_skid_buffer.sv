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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primary_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      primary_valid <= primary_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // The ready's own copy of the two flags, held inverted. The flags above serve the
  // output side and the spare's clock gate, which stand with the entries beside the
  // consumer; this copy serves the ready, which stands at the input port. With one
  // copy, the path from out_ready ran to the input port and back to the spare's gate
  // (-434 ps on the sent ports, runs/top-place-8.rst). Held inverted, synthesis does
  // not merge it with the flags above. Both copies follow the same inputs, so they
  // stay equal: primary_empty == !primary_valid and spare_empty == !spare_valid.
  logic primary_empty;
  logic spare_empty;
  logic ready_push;
  logic ready_pop;
  logic ready_move;
  logic ready_primary_next;
  logic ready_spare_next;

  assign ready_push = in_valid && in_ready;
  assign ready_pop = !(primary_empty && spare_empty) && out_ready;
  assign ready_move = !primary_empty && (!spare_empty ? ready_pop : !ready_pop);

  always_comb begin
    if (in_ready) begin
      ready_primary_next = ready_push;
    end else begin
      ready_primary_next = !primary_empty && !ready_move;
    end
    if (!spare_empty) begin
      ready_spare_next = !ready_pop || !primary_empty;
    end else begin
      ready_spare_next = !primary_empty && !ready_pop;
    end
  end

`ifndef SYNTHESIS
  // Simulation check that the two copies agree, from the first reset on: before
  // it, both hold whatever the registers powered up with
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && ((primary_empty == primary_valid) || (spare_empty == spare_valid))) begin
      $fatal(1, "%m: the ready's copy of the buffer flags differs from the flags");
    end
  end
`endif

  // Ready only while the primary entry is free to load again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primary_empty <= 1'b1;
      spare_empty <= 1'b1;
      in_ready <= 1'b0;
    end else begin
      primary_empty <= !ready_primary_next;
      spare_empty <= !ready_spare_next;
      in_ready <= !(ready_primary_next && ready_spare_next);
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
