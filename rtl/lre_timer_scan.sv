// Loss timer and recovery age scan

module lre_timer_scan
  import lre_engine_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [31:0]      now,

  // Scan conditions
  input  logic             idle,
  input  logic             port_free,
  input  logic             blocked,
  input  logic [255:0]     loss_armed,
  input  logic [63:0]      recovery_open,

  // Probe read
  output logic             probe_issue,
  output logic [5:0]       probe_connection,
  output logic [1:0]       probe_space,
  output logic             probe_busy,
  output logic [2:0]       stage_valid,
  output logic [2:0][5:0]  stage_connection,

  // Memory outputs of the probe read
  input  space_state_t     space_data,
  input  logic [31:0]      recovery_start,

  // Results
  output logic             timer_start,
  output logic [5:0]       timer_connection,
  output logic [1:0]       timer_space,
  output logic [31:0]      timer_largest,
  output logic             age_clear
);

  logic [5:0]  scan_connection;
  logic [1:0]  scan_space;
  logic        needed;
  logic        advance;
  logic        read_valid;
  logic [5:0]  read_connection;
  logic [1:0]  read_space;
  logic        data_valid;
  logic [5:0]  data_connection;
  logic [1:0]  data_space;
  logic        result_valid;
  logic        due;
  logic        aged;
  logic        result_due;
  logic        result_aged;
  logic        read_armed;
  logic        read_recovery;
  logic        data_armed;
  logic        data_recovery;
  logic [31:0] until_loss;
  logic [31:0] recovery_age;

  // Pick the next space that has a loss time or a recovery period to age
  assign needed = loss_armed[{scan_connection, scan_space}] ||
                  ((scan_space == 2'd0) && recovery_open[scan_connection]);
  assign probe_busy = read_valid || data_valid || result_valid;
  assign probe_issue = idle && !probe_busy && needed && !blocked && port_free;
  assign advance = idle && !probe_busy && (!needed || probe_issue);
  assign probe_connection = scan_connection;
  assign probe_space = scan_space;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_connection <= 6'd0;
      scan_space <= 2'd0;
    end else if (advance) begin
      if (scan_space == 2'd2) begin
        scan_space <= 2'd0;
        scan_connection <= scan_connection + 6'd1;
      end else begin
        scan_space <= scan_space + 2'd1;
      end
    end
  end

  // Probe stages: memory read, data, result
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_valid <= probe_issue;
      data_valid <= read_valid;
      result_valid <= data_valid;
    end
  end

  // Carry the flags with the probe; nothing changes them while it runs
  always_ff @(posedge clk) begin
    read_armed <= loss_armed[{scan_connection, scan_space}];
    read_recovery <= (scan_space == 2'd0) && recovery_open[scan_connection];
    data_armed <= read_armed;
    data_recovery <= read_recovery;
    read_connection <= scan_connection;
    read_space <= scan_space;
    data_connection <= read_connection;
    data_space <= read_space;
    timer_connection <= data_connection;
    timer_space <= data_space;
    timer_largest <= space_data.largest;
    result_due <= due;
    result_aged <= aged;
  end

  // Compare with the loss time and the recovery start
  assign until_loss = now - space_data.loss_time;
  assign recovery_age = now - recovery_start;
  assign due = data_armed && (until_loss < 32'h8000_0000);
  assign aged = data_recovery && (recovery_age >= 32'h4000_0000);

  assign timer_start = result_valid && result_due;
  assign age_clear = result_valid && result_aged;
  assign stage_valid = {result_valid, data_valid, read_valid};
  assign stage_connection = {timer_connection, data_connection, read_connection};

endmodule
