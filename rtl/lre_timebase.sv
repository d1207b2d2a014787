// Timebase crossing into the core clock

module lre_timebase #(
  parameter int ENGINES = 8
) (
  input  logic                     time_clk,
  input  logic                     time_rst_n,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  output logic                     time_ready,
  output logic [31:0]              now,
  output logic [ENGINES-1:0][31:0] engine_now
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
  logic [31:0] difference;
  logic [1:0] limited;
  logic [1:0] quiet;
  logic [1:0] step;
  logic rebase;
  logic [31:0] ahead;
  logic moved;
  logic copy_enable;
  logic [ENGINES:0][31:0] copies;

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

  // Limit the difference of successive samples to 3 ticks as the newer one is registered
  assign difference = binary - sample;

  always_ff @(posedge core_clk) begin
    sample <= binary;
    limited <= (difference[31:2] != 30'd0) ? 2'd3 : difference[1:0];
  end

  // Rebase while the time reset is seen and for two cycles after
  assign rebase = !time_ready || quiet != 2'd0;
  assign step = rebase ? 2'd0 : limited;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      quiet <= 2'd3;
    end else if (!time_ready) begin
      quiet <= 2'd2;
    end else if (quiet != 2'd0) begin
      quiet <= quiet - 2'd1;
    end
  end

  // Count one cycle ahead of now, so that each copy of now is a plain register of this count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ahead <= 32'd0;
      moved <= 1'b1;
    end else begin
      ahead <= ahead + 32'(step);
      moved <= step != 2'd0;
    end
  end

  // Load the copies only in the cycle after the count moved, and in reset
  assign copy_enable = moved || !core_rst_n;

  // Give the register read and each engine a copy of its own, because the engines' now
  // pins together load a single driver with about 160 fF before any wire. Each copy has its
  // own gate, which also keeps synthesis from merging the copies.
  for (genvar k = 0; k <= ENGINES; k++) begin : gen_copy
    logic copy_clk;
    logic [31:0] copy;

    lre_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (copy_enable),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!core_rst_n) begin
        copy <= 32'd0;
      end else begin
        copy <= ahead;
      end
    end

    assign copies[k] = copy;
  end

  assign engine_now = copies[ENGINES-1:0];
  assign now = copies[ENGINES];

endmodule
