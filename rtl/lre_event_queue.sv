// Event queue and event port

module lre_event_queue
  import lre_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // Events from S7
  input  logic                         push,
  input  engine_event_t                push_data,

  // Event port
  output logic                         evt_valid,
  input  logic                         evt_ready,
  output logic [ENGINE_EVENT_BITS-1:0] evt_data,
  output logic                         departed
);

  localparam int DEPTH = SLOTS - 1;
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][ENGINE_EVENT_BITS-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;
  logic                    load;
  logic                    from_queue;
  logic                    direct;
  logic                    enqueue;

  // Output register takes the oldest event whenever it frees. evt_ready gates its
  // load directly: a registered copy would learn of a transfer a cycle late and
  // send the event twice.
  assign empty = (count == '0);
  assign departed = evt_valid && evt_ready;
  assign load = !evt_valid || evt_ready;
  assign from_queue = load && !empty;
  assign direct = load && empty && push;
  assign enqueue = push && !direct;

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid <= 1'b0;
    end else if (load) begin
      evt_valid <= !empty || push;
    end
  end

  lre_gated_reg #(.WIDTH(ENGINE_EVENT_BITS)) u_output (
    .clk     (clk),
    .enable  (from_queue || direct),
    .scan_en (scan_en),
    .d       (from_queue ? entries[read_pointer] : push_data),
    .q       (evt_data)
  );

  // Queue entries
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    lre_gated_reg #(.WIDTH(ENGINE_EVENT_BITS)) u_entry (
      .clk     (clk),
      .enable  (enqueue && (write_pointer == POINTER_BITS'(k))),
      .scan_en (scan_en),
      .d       (push_data),
      .q       (entries[k])
    );
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (enqueue) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_queue) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(enqueue) - (POINTER_BITS + 1)'(from_queue);
    end
  end

endmodule
