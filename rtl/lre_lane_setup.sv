// S2: lane setup for the compare row

module lre_lane_setup
  import lre_pkg::*;
  import lre_engine_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Step from walk control
  input  logic                   step_valid,
  input  step_t                  step,
  input  logic [31:0]            flight_row,
  input  logic [23:0]            max_ack_delay,

  // Bits that a commit of the step's connection keeps in this cycle
  input  logic [31:0]            row_keep,

  // To S3
  output logic                   out_valid,
  output logic [5:0]             out_connection,
  output bank_check_t [7:0]      checks,
  output step_info_t             info,
  output logic [23:0]            ack_delay
);

  localparam int W = WALK_WIDTH;

  step_t       current;
  logic [31:0] row;
  logic [31:0] row_now;

  // S2 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_valid;
    end
  end

  lre_gated_reg #(.WIDTH($bits(step_t) + 32)) u_step (
    .clk     (clk),
    .enable  (step_valid),
    .scan_en (scan_en),
    .d       ({step, flight_row}),
    .q       ({current, row})
  );

  assign out_connection = current.connection;
  assign row_now = row & row_keep;

  // Per-bank lane, packet position and expected tag
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] lane;
      logic [7:0] position;
      logic       borrow;
      logic [1:0] slot_high;
      bank_check_t check;
      lane = current.top[2:0] - 3'(b);
      position = {1'b0, current.offset} + {5'd0, lane};
      borrow = (current.top[4:0] < {2'd0, lane});
      slot_high = current.top[4:3] - {1'b0, (3'(b) > current.top[2:0])} + current.space;
      check.active = ({1'b0, lane} < current.lanes) && (position < 8'd32) && (int'(lane) < W);
      check.candidate = ({1'b0, lane} < current.range_lanes);
      check.threshold = (position >= 8'd3);
      check.position0 = check.active && (position == 8'd0);
      check.position1 = check.active && (position == 8'd1);
      check.position2 = check.active && (position == 8'd2);
      check.slot_high = slot_high;
      check.flight = row_now[{slot_high, 3'(b)}];
      check.tag = current.top[19:5] - {14'd0, borrow};
      checks[b] = check;
    end
  end

  // Fields for the later stages
  always_comb begin
    info.connection = current.connection;
    info.space = current.space;
    info.top_bank = current.top[2:0];
    info.offset = current.offset;
    info.frame_first = current.frame_first;
    info.frame_last = current.frame_last;
    info.good = current.good;
    info.timer = current.timer;
    info.largest = current.largest;
  end

  // ACK delay, limited to the peer's maximum
  assign ack_delay = (current.ack_delay > max_ack_delay) ? max_ack_delay : current.ack_delay;

endmodule
