// Event merge of two engines

module lre_event_pair #(
  // Engine numbers of inputs 1 and 0
  parameter logic [5:0] ENGINES = {3'd1, 3'd0}
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        link_valid,
  output logic [1:0]        link_ready,
  input  logic [1:0][124:0] link_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data
);

  // Round robin
  logic [1:0] request;
  logic [1:0] grant;
  logic pointer;
  logic chosen;
  logic granted;
  logic room;
  // The round robin's own copy of the last grant, held inverted: idle[k] == !link_ready[k]
  logic [1:0] idle;
  logic arrive_copy;

  // Event in transfer from a link, and the output register's flag
  logic arrive;
  logic [127:0] incoming;
  logic full;
  logic output_clk;

  // Requests and transfers
  assign request = link_valid & idle;
  assign arrive = link_ready != 2'd0;
  assign arrive_copy = idle != 2'b11;

  // The output register is the only entry. Grant when it empties in this cycle and
  // nothing is in transfer, so the ready from the last stage enters the grant.
  assign room = !arrive_copy && (!full || out_ready);

  // Offer the event from its transfer cycle on. The last stage's grant is a register,
  // so its transfer reads the output register a cycle later, once it is loaded. This
  // saves a cycle of latency and lets a pair pass one event in two cycles.
  assign out_valid = full || arrive_copy;

  // Grant the first request from the pointer on
  always_comb begin
    logic candidate;
    grant = 2'd0;
    chosen = pointer;
    granted = 1'b0;
    for (int i = 0; i < 2; i++) begin
      candidate = pointer ^ 1'(i);
      if (!granted && room && request[candidate]) begin
        grant[candidate] = 1'b1;
        chosen = candidate;
        granted = 1'b1;
      end
    end
  end

  // Select the event in transfer and add its engine number
  always_comb begin
    incoming = 128'd0;
    for (int k = 0; k < 2; k++) begin
      if (link_ready[k]) begin
        incoming = incoming | {ENGINES[3*k +: 3], link_data[k]};
      end
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 1'b0;
      link_ready <= 2'd0;
      idle <= 2'b11;
      full <= 1'b0;
    end else begin
      if (granted) begin
        pointer <= !chosen;
      end
      link_ready <= grant;
      idle <= ~grant;
      full <= arrive || (full && !out_ready);
    end
  end

`ifndef SYNTHESIS
  // Simulation check that the round robin's copy of the grant matches the grant, from
  // the first reset on: before it, both hold whatever the registers powered up with
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && idle != ~link_ready) begin
      $fatal(1, "%m: the round robin's copy of the grant differs from the grant");
    end
  end
`endif

  // Output register, loaded by every arrival
  lre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= incoming;
  end

endmodule
