// Sent port: command buffer, check and apply stages

module lre_sent_port
  import lre_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Sent port
  input  logic                 sent_valid,
  output logic                 sent_ready,
  input  logic [SENT_BITS-1:0] sent_data,
  output logic                 sent_held,
  output logic                 sent_dropped,

  // Check stage
  output logic [5:0]           check_connection,
  output logic [1:0]           check_kind,
  input  logic                 check_available,
  input  logic [31:0]          check_row,
  input  logic                 check_busy,
  input  logic                 check_commit,
  input  logic [63:0]          open,
  output logic                 check_waiting,
  output logic                 check_turn,

  // Apply stage
  input  logic                 apply_stall,
  output logic                 apply_valid,
  output logic                 apply_go,
  output logic [1:0]           apply_kind,
  output logic [5:0]           apply_connection,
  output logic [4:0]           apply_slot,
  output logic [2:0]           apply_bank,
  output logic [7:0]           apply_address,
  output logic [13:0]          apply_size,
  output logic                 apply_ack_eliciting,
  output logic [1:0]           apply_space,
  output logic [14:0]          apply_tag
);

  // Stored command, without the reserved bits
  typedef struct packed {
    logic        ack_eliciting;
    logic [13:0] size;
    logic [31:0] packet_number;
    logic [1:0]  space;
    logic [5:0]  connection;
    logic [1:0]  kind;
  } command_t;

  localparam int DEPTH = 3;

  sent_t                 incoming;
  command_t              incoming_command;
  logic                  port_valid;
  logic                  port_ready;
  command_t              port_command;
  logic                  arrived;
  command_t [DEPTH-1:0]  entries;
  command_t              head;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [1:0]            count;
  logic                  head_valid;
  logic                  invalid;
  logic                  open_now;
  logic                  drop;
  logic                  apply_same;
  logic                  slot_busy;
  logic                  held;
  logic                  ready;
  logic                  go;
  logic                  pop;
  logic                  held_counted;
  logic                  slot_held;
  logic [1:0]            count_next;
  logic [4:0]            slot;

  // Port registers
  assign incoming = sent_t'(sent_data);

  always_comb begin
    incoming_command.ack_eliciting = incoming.ack_eliciting;
    incoming_command.size = incoming.size;
    incoming_command.packet_number = incoming.packet_number;
    incoming_command.space = incoming.space;
    incoming_command.connection = incoming.connection;
    incoming_command.kind = incoming.kind;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= sent_valid;
      port_ready <= sent_ready;
    end
  end

  lre_gated_reg #(.WIDTH($bits(command_t))) u_port (
    .clk     (clk),
    .enable  (sent_valid),
    .scan_en (scan_en),
    .d       (incoming_command),
    .q       (port_command)
  );

  // A command arrived when valid met ready at the port
  assign arrived = port_valid && port_ready;

  // Command buffer
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    lre_gated_reg #(.WIDTH($bits(command_t))) u_entry (
      .clk     (clk),
      .enable  (arrived && (write_pointer == 2'(k))),
      .scan_en (scan_en),
      .d       (port_command),
      .q       (entries[k])
    );
  end

  assign head_valid = (count != 2'd0);
  assign head = entries[read_pointer];

  // Check the head command
  assign slot = head.packet_number[4:0] + {head.space, 3'd0};
  assign check_connection = head.connection;
  assign check_kind = head.kind;
  assign invalid = (head.kind == 2'd3) || (head.space == 2'd3);
  assign apply_same = apply_valid && (apply_connection == head.connection);
  assign open_now = open[head.connection] || (apply_same && (apply_kind == SENT_OPEN));
  assign drop = head_valid && (invalid || ((head.kind != SENT_OPEN) && !open_now));

  // Take the slot as the command in the apply stage leaves it
  always_comb begin
    slot_busy = check_row[slot];
    if (apply_same && (apply_kind == SENT_OPEN)) begin
      slot_busy = 1'b0;
    end else if (apply_same && (apply_slot == slot)) begin
      slot_busy = (apply_kind == SENT_SEND);
    end
  end

  assign held = head_valid && !drop && !check_busy && check_available && (head.kind == SENT_SEND) && slot_busy;
  assign apply_go = apply_valid && !apply_stall;
  assign ready = head_valid && !drop && !check_busy && (!apply_valid || apply_go);
  assign go = ready && (check_available || (head.kind != SENT_SEND)) && !held;
  assign pop = drop || go;
  assign count_next = count + {1'b0, arrived} - {1'b0, pop};

  // Buffer control and pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
      sent_ready <= 1'b0;
      held_counted <= 1'b0;
      sent_held <= 1'b0;
      sent_dropped <= 1'b0;
    end else begin
      if (arrived) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : (write_pointer + 2'd1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : (read_pointer + 2'd1);
      end
      count <= count_next;
      // Leave room for a command that may arrive in the port register this cycle
      sent_ready <= ({1'b0, count_next} + {2'd0, sent_ready} <= 3'd2) && !held;
      held_counted <= held || (held_counted && !pop);
      sent_held <= held && !held_counted;
      sent_dropped <= drop;
    end
  end

  // Head command that waits, and a SEND that lost the flight-map read port to a frame's first
  // step when nothing else held it. The SEND takes the port in the next cycle, and the step
  // waits; with frames back to back some first step always needs the port, and the SEND would
  // never get it. Only a SEND reads its row. A held SEND counts as neither until a commit of
  // its connection, which may have freed its slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_held <= 1'b0;
      check_waiting <= 1'b0;
      check_turn <= 1'b0;
    end else begin
      slot_held <= !pop && (held || (slot_held && !check_commit));
      check_waiting <= head_valid && !pop && !held && !(slot_held && !check_commit);
      check_turn <= ready && (head.kind == SENT_SEND) && !check_available && !(slot_held && !check_commit);
    end
  end

  // Apply stage
  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
    end else if (go) begin
      apply_valid <= 1'b1;
    end else if (apply_go) begin
      apply_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      apply_kind <= head.kind;
      apply_connection <= head.connection;
      apply_slot <= slot;
      apply_bank <= head.packet_number[2:0];
      apply_address <= {head.connection, slot[4:3]};
      apply_size <= head.size;
      apply_ack_eliciting <= head.ack_eliciting;
      apply_space <= head.space;
      apply_tag <= head.packet_number[19:5];
    end
  end

endmodule
