// Frame and event counters

module lre_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_good,
  input  logic         frame_bad,
  input  logic         event_left,
  input  logic [127:0] event_data,
  input  logic [7:0]   sent_held,
  input  logic [7:0]   range_dropped,
  input  logic [7:0]   sent_dropped,
  input  logic         clear_request,
  input  logic [5:0]   clear_index,
  input  logic [5:0]   read_index,
  output logic [31:0]  read_value
);

  localparam int COUNTERS = 34;

  // Counter index: 0 FRAMES, 1 BAD_FRAMES, 2 + 4k + (0 ACKED, 1 LOST, 2 HELD, 3 DROPPED)
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][5:0] increment;
  logic [COUNTERS-1:0] clear;
  logic [COUNTERS-1:0] update;
  logic [COUNTERS-1:0] counter_clk;
  logic [COUNTERS-1:0][31:0] next_count;
  logic [31:0] acked_sum;
  logic [31:0] lost_sum;

  // Event that left the port
  logic [2:0] event_engine;
  logic [5:0] event_acked;
  logic [5:0] event_lost;
  logic [5:0] acked_count;
  logic [5:0] lost_count;

  // Engine pulses
  logic [7:0] held_pulse;
  logic [7:0] range_dropped_pulse;
  logic [7:0] sent_dropped_pulse;

  // Clear handshake
  logic clear_seen;
  logic clear_now;

  // Read port
  logic [31:0] selected;

  // Register the engine pulses after their long wires
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_pulse <= 8'd0;
      range_dropped_pulse <= 8'd0;
      sent_dropped_pulse <= 8'd0;
      clear_seen <= 1'b0;
    end else begin
      held_pulse <= sent_held;
      range_dropped_pulse <= range_dropped;
      sent_dropped_pulse <= sent_dropped;
      clear_seen <= clear_request;
    end
  end

  // Count the masks of the event on the port, taken at the edge where it leaves
  always_comb begin
    acked_count = 6'd0;
    lost_count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      acked_count = acked_count + 6'(event_data[42+i]);
      lost_count = lost_count + 6'(event_data[74+i]);
    end
  end

  always_ff @(posedge clk) begin
    event_engine <= event_data[127:125];
    event_acked <= acked_count;
    event_lost <= lost_count;
  end

  // Clear in the first core cycle of the request only; it lasts two
  assign clear_now = clear_request && !clear_seen;

  // Apply the clear at the edge that takes the increment of an event leaving with the write
  // response, so that every later increment counts. A registered decode would wipe that one.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      clear[i] = clear_now && clear_index == 6'(i);
    end
  end

  // Increments and clears
  always_comb begin
    increment[0] = 6'(frame_good);
    increment[1] = 6'(frame_bad);
    for (int k = 0; k < 8; k++) begin
      increment[2+4*k] = (event_left && event_engine == 3'(k)) ? event_acked : 6'd0;
      increment[3+4*k] = (event_left && event_engine == 3'(k)) ? event_lost : 6'd0;
      increment[4+4*k] = 6'(held_pulse[k]);
      increment[5+4*k] = 6'(range_dropped_pulse[k]) + 6'(sent_dropped_pulse[k]);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      update[i] = clear[i] || increment[i] != 6'd0;
    end
  end

  // Share one adder for each of ACKED and LOST, since one event leaves per cycle
  always_comb begin
    acked_sum = count[2+4*event_engine] + 32'(event_acked);
    lost_sum = count[3+4*event_engine] + 32'(event_lost);
  end

  // Select the clear behind the adders; a clear keeps an increment of the same cycle
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      next_count[i] = clear[i] ? 32'(increment[i]) : count[i] + 32'(increment[i]);
    end
    for (int k = 0; k < 8; k++) begin
      next_count[2+4*k] = clear[2+4*k] ? 32'(increment[2+4*k]) : acked_sum;
      next_count[3+4*k] = clear[3+4*k] ? 32'(increment[3+4*k]) : lost_sum;
    end
  end

  // Counters
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    lre_clock_gate u_gate (
      .clk         (clk),
      .enable      (update[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk[i]) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= next_count[i];
      end
    end

    assign count[i] = value;
  end

  // Select the counter to read
  assign selected = (read_index < 6'(COUNTERS)) ? count[read_index] : 32'd0;

  // Register the selection every core cycle. The index leaves a cfg_clk register and the
  // read data is taken at the next cfg_clk edge, so the multiplexer and the wire to the
  // AXI slave each get one core period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_value <= 32'd0;
    end else begin
      read_value <= selected;
    end
  end

endmodule
