// Engine event merge

module lre_event_merge (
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

  // Round robin
  logic [7:0] request;
  logic [7:0] grant;
  logic [2:0] pointer;
  logic [2:0] chosen;
  logic granted;
  logic [2:0] occupancy;
  // The round robin's own copy of the last grant, held inverted: idle[k] == !engine_ready[k]
  logic [7:0] idle;
  logic arrive_copy;

  // Event in transfer from an engine
  logic arrive;
  logic [2:0] arrive_engine;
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

  // Hold each event in its engine's link until the granted transfer. The grant
  // register engine_ready drives the links, the event selection and the spares; the
  // round robin reads its own copy, so that it stands beside the pointer. With one
  // register, the grant to the pointer failed setup by 264.3 ps after the tree of the
  // first build with the links (runs/top-route-4.rst), though both stood side by side.
  // Both copies follow grant, so idle == ~engine_ready from reset on.
  assign request = engine_valid & idle;
  assign arrive = engine_ready != 8'd0;
  assign arrive_copy = idle != 8'hff;
  assign occupancy = 3'(out_valid) + 3'(spare_count);

  // Grant only when the output register and spares can take this event and the one in transfer
  always_comb begin
    logic [2:0] candidate;
    grant = 8'd0;
    chosen = pointer;
    granted = 1'b0;
    for (int i = 0; i < 8; i++) begin
      candidate = pointer + 3'(i);
      if (!granted && request[candidate] && (occupancy + 3'(arrive_copy) <= 3'd2)) begin
        grant[candidate] = 1'b1;
        chosen = candidate;
        granted = 1'b1;
      end
    end
  end

  // Select the event in transfer and add the engine number
  always_comb begin
    arrive_engine = 3'd0;
    incoming = 128'd0;
    for (int k = 0; k < 8; k++) begin
      if (engine_ready[k]) begin
        arrive_engine = arrive_engine | 3'(k);
        incoming[124:0] = incoming[124:0] | engine_data[k];
      end
    end
    incoming[127:125] = arrive_engine;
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
      pointer <= 3'd0;
      engine_ready <= 8'd0;
      idle <= 8'hff;
      out_valid <= 1'b0;
      spare_count <= 2'd0;
      spare_read_pointer <= 1'b0;
      spare_write_pointer <= 1'b0;
    end else begin
      if (granted) begin
        pointer <= chosen + 3'd1;
      end
      engine_ready <= grant;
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
    end else if (reset_seen && idle != ~engine_ready) begin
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
