// Timebase crossing into the core clock

module lre_timebase (
  input  logic        time_clk,
  input  logic        time_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        time_ready,
  output logic [31:0] now
);

  // Time domain count
  logic [2:0] start_delay;
  logic [31:0] count;
  logic [31:0] count_next;
  logic [31:0] gray;

  // Core domain view
  logic [31:0] gray_synced;
  logic [31:0] binary;
  logic [31:0] sample;
  logic [31:0] previous;
  logic [31:0] difference;
  logic [1:0] quiet;
  logic [1:0] step;
  logic rebase;

  // Hold the count at 0 for four cycles after reset so that it then steps one Gray bit at a time
  assign count_next = (start_delay == 3'd4) ? count + 32'd1 : count;

  always_ff @(posedge time_clk) begin
    if (!time_rst_n) begin
      start_delay <= 3'd0;
      count <= 32'd0;
      gray <= 32'd0;
    end else begin
      if (start_delay != 3'd4) begin
        start_delay <= start_delay + 3'd1;
      end
      count <= count_next;
      gray <= count_next ^ (count_next >> 1);
    end
  end

  // Synchronize the Gray count and the time reset
  lre_sync #(
    .WIDTH (32)
  ) u_gray_sync (
    .clk      (core_clk),
    .async_in (gray),
    .sync_out (gray_synced)
  );

  lre_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk      (core_clk),
    .async_in (time_rst_n),
    .sync_out (time_ready)
  );

  // Decode the Gray sample
  always_comb begin
    binary = gray_synced;
    binary = binary ^ (binary >> 1);
    binary = binary ^ (binary >> 2);
    binary = binary ^ (binary >> 4);
    binary = binary ^ (binary >> 8);
    binary = binary ^ (binary >> 16);
  end

  always_ff @(posedge core_clk) begin
    sample <= binary;
    previous <= sample;
  end

  // Rebase while the time reset is seen and for two cycles after
  assign rebase = !time_ready || quiet != 2'd0;
  assign difference = sample - previous;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      quiet <= 2'd3;
      step <= 2'd0;
      now <= 32'd0;
    end else begin
      if (!time_ready) begin
        quiet <= 2'd2;
      end else if (quiet != 2'd0) begin
        quiet <= quiet - 2'd1;
      end
      if (rebase) begin
        step <= 2'd0;
      end else if (difference[31:2] != 30'd0) begin
        step <= 2'd3;
      end else begin
        step <= difference[1:0];
      end
      now <= now + 32'(step);
    end
  end

endmodule
