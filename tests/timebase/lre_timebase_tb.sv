// Timebase test past 2^23 ticks

`timescale 1ns/1ps

module lre_timebase_tb;

  localparam int ENGINES = 8;
  localparam longint LAST_TICK = (64'd1 << 23) + 4096;
  localparam longint REPORT_TICKS = 64'd1 << 20;

  // The count holds at 0 for four edges after its reset
  localparam int START_EDGES = 4;

  // Lag of now behind the count, in ticks, through the synchronizer, sample, accumulator and copy
  localparam longint LAG_TICKS = 3;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic time_clk = 1'b0;
  logic time_rst_n = 1'b0;
  logic time_ready;
  logic [31:0] now;
  logic [ENGINES-1:0][31:0] engine_now;

  int errors = 0;
  longint cycle = 0;
  longint time_edges = 0;
  longint next_report = REPORT_TICKS;
  logic [31:0] last_now = '0;
  bit started = 0;

  lre_timebase #(
    .ENGINES (ENGINES)
  ) dut (
    .time_clk   (time_clk),
    .time_rst_n (time_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .time_ready (time_ready),
    .now        (now),
    .engine_now (engine_now)
  );

  // Clocks at the specification's periods, with no common edge
  always #0.602 core_clk = ~core_clk;

  initial begin
    #1.913;
    forever #3.2 time_clk = ~time_clk;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  // Count the time edges since the time reset ended
  always @(posedge time_clk)
    if (time_rst_n)
      time_edges++;

  // Compare every copy with the register's copy and with the time edges, once a tick, since
  // each copy holds its value for about five cycles
  always @(negedge time_clk) begin
    longint ticks;
    cycle = longint'($realtime / 1.204);
    ticks = (time_edges > START_EDGES) ? time_edges - START_EDGES : 0;
    if (started) begin
      for (int k = 0; k < ENGINES; k++)
        if (engine_now[k] !== now)
          fail($sformatf("engine %0d sees now %h, the register %h", k, engine_now[k], now));
      if (now < last_now)
        fail($sformatf("now stepped back from %0d to %0d", last_now, now));
      if (longint'(now) > ticks || longint'(now) + LAG_TICKS < ticks)
        fail($sformatf("now is %0d after %0d ticks", now, ticks));
      if (longint'(now) >= next_report) begin
        $display("run: now %0d ticks at cycle %0d, %0d errors", now, cycle, errors);
        next_report += REPORT_TICKS;
      end
    end
    last_now = now;
  end

  initial begin
    // Release the core reset first, so that now starts with the time count
    repeat (8) @(posedge core_clk);
    #0.29;
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    @(posedge time_clk);
    #0.37;
    time_rst_n = 1'b1;
    wait (time_ready === 1'b1);
    repeat (4) @(posedge core_clk);
    started = 1;
    $display("run: time running, checking %0d copies of now up to %0d ticks", ENGINES, LAST_TICK);

    // Run past bit 23
    wait (longint'(now) >= LAST_TICK);
    repeat (8) @(posedge core_clk);
    for (int k = 0; k < ENGINES; k++)
      if (!engine_now[k][23])
        fail($sformatf("engine %0d: bit 23 of now is clear at %0d ticks", k, now));
    $display("run: %0d cycles, %0d time edges", cycle, time_edges);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #60ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
