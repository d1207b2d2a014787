// One-entry link register with its ready from a register

module lre_link_register #(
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

  logic full;
  logic full_next;
  logic push;
  logic pop;
  logic entry_clk;

  // A beat enters only while the entry is empty, and leaves when taken. The entry
  // takes one beat in two cycles at most, and in three when its consumer answers
  // a cycle after the valid, as the event merge does
  assign out_valid = full;
  assign push = in_valid && in_ready;
  assign pop = full && out_ready;
  assign full_next = push || (full && !pop);

  // The ready is its own register, held as the complement of the full flag, so
  // that it can stand at the input while the flag stands with the consumer. Both
  // follow full_next, so in_ready == !full from the second cycle after reset on;
  // in reset and the cycle after it both are 0, and the link takes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      full <= full_next;
      in_ready <= !full_next;
    end
  end

`ifndef SYNTHESIS
  // Simulation check that the ready is never up while the entry is full, which
  // would overwrite a beat without a trace: from the first reset on, since before
  // it both hold whatever the registers powered up with
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && in_ready && full) begin
      $fatal(1, "%m: the link is ready while its entry is full");
    end
  end
`endif

  // The entry loads the input in every ready cycle, so its gate never waits on the input
  lre_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    out_data <= in_data;
  end

endmodule
