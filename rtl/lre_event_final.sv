// Last stage of the event merge

module lre_event_final (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        pair_valid,
  output logic [3:0]        pair_ready,
  input  logic [3:0][127:0] pair_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data
);

  // Round robin
  logic [3:0] request;
  logic [3:0] grant;
  logic [1:0] pointer;
  logic [1:0] chosen;
  logic granted;
  logic [2:0] occupancy;
  // The round robin's own copy of the last grant, held inverted: idle[k] == !pair_ready[k]
  logic [3:0] idle;
  logic arrive_copy;

  // Event in transfer from a pair stage
  logic arrive;
  logic [127:0] incoming;

  // Spare entries behind the output register
  logic [1:0][127:0] spare;
  logic [1:0] spare_count;
  logic [1:0] spare_count_next;
  logic spare_read;
  logic spare_write;
  logic spare_read_pointer;
  logic spare_write_pointer;
  logic [1:0] spare_clk;
  logic output_clk;

  // Output side
  logic load_output;
  logic output_valid_next;

  // Hold each event in its pair stage until the granted transfer. The grant register
  // pair_ready drives the pair stages, the event selection and the spares, and the
  // round robin reads its own copy, so that it stands beside the pointer.
  assign request = pair_valid & idle;
  assign arrive = pair_ready != 4'd0;
  assign arrive_copy = idle != 4'hf;
  assign occupancy = 3'(out_valid) + 3'(spare_count);

  // Grant only when the output register and spares can take this event and the one in transfer
  always_comb begin
    logic [1:0] candidate;
    grant = 4'd0;
    chosen = pointer;
    granted = 1'b0;
    for (int i = 0; i < 4; i++) begin
      candidate = pointer + 2'(i);
      if (!granted && request[candidate] && (occupancy + 3'(arrive_copy) <= 3'd2)) begin
        grant[candidate] = 1'b1;
        chosen = candidate;
        granted = 1'b1;
      end
    end
  end

  // Select the event in transfer
  always_comb begin
    incoming = 128'd0;
    for (int k = 0; k < 4; k++) begin
      if (pair_ready[k]) begin
        incoming = incoming | pair_data[k];
      end
    end
  end

  // Next state of the output register and the spares
  assign load_output = !out_valid || out_ready;
  assign spare_read = load_output && spare_count != 2'd0;
  assign spare_write = arrive && !(load_output && spare_count == 2'd0);
  assign output_valid_next = load_output ? (spare_count != 2'd0 || arrive) : 1'b1;
  assign spare_count_next = spare_count - 2'(spare_read) + 2'(spare_write);

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      pair_ready <= 4'd0;
      idle <= 4'hf;
      out_valid <= 1'b0;
      spare_count <= 2'd0;
      spare_read_pointer <= 1'b0;
      spare_write_pointer <= 1'b0;
    end else begin
      if (granted) begin
        pointer <= chosen + 2'd1;
      end
      pair_ready <= grant;
      idle <= ~grant;
      out_valid <= output_valid_next;
      spare_count <= spare_count_next;
      if (spare_read) begin
        spare_read_pointer <= ~spare_read_pointer;
      end
      if (spare_write) begin
        spare_write_pointer <= ~spare_write_pointer;
      end
    end
  end

`ifndef SYNTHESIS
  // Simulation check that the round robin's copy of the grant matches the grant, from
  // the first reset on: before it, both hold whatever the registers powered up with
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && idle != ~pair_ready) begin
      $fatal(1, "%m: the round robin's copy of the grant differs from the grant");
    end
  end
`endif

  // Output register
  lre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= (spare_count != 2'd0) ? spare[spare_read_pointer] : incoming;
  end

  // Write the free spare on every arrival, so that its gate never waits on the ready
  for (genvar i = 0; i < 2; i++) begin : gen_spare
    logic [127:0] entry;

    lre_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive && spare_write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (spare_clk[i])
    );

    always_ff @(posedge spare_clk[i]) begin
      entry <= incoming;
    end

    assign spare[i] = entry;
  end

endmodule
