// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 4;
`endif
  localparam int LIMIT = 2500;
  localparam int EXTRA = 200;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: every clock at 100 MHz, scan enable and test mode high
`ifdef TOP
  lre_array dut (
    .core_clk   (clock),
    .cfg_clk    (clock),
    .time_clk   (clock),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .time_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  lre_engine dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #5 clock = ~clock;

  int length [CHAINS];
  int found [CHAINS];
  bit pattern [CHAINS][LIMIT + EXTRA];

  // Count the flops of each chain in an order file, positions in sequence
  function automatic bit read_order(string file);
    int handle;
    int chain;
    int position;
    string name;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found[chain] = 0;
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("missing chain order file %s", file);
      return 0;
    end
    while ($fscanf(handle, "%d %d %s\n", chain, position, name) == 3) begin
      if (chain < 0 || chain >= CHAINS || position != found[chain]) begin
        $display("%s: chain %0d position %0d out of sequence", file, chain, position);
        return 0;
      end
      found[chain]++;
    end
    if (!$feof(handle)) begin
      $display("%s: unreadable line", file);
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  string order_file;
  string engine_order_file;
  int errors [CHAINS];
  int cycles;
  bit ready;
  bit expected;

  initial begin
    ready = $value$plusargs("order=%s", order_file);

    // Take the engine chains from the engine's file, the top's own from the top's
`ifdef TOP
    ready &= $value$plusargs("engine_order=%s", engine_order_file);
    ready &= read_order(engine_order_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      ready &= chain < 4 || found[chain] == 0;
      length[chain] = found[chain % 4];
    end
    ready &= read_order(order_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      ready &= chain < 32 ? found[chain] == 0 : 1;
      length[chain] = chain < 32 ? length[chain] : found[chain];
    end
`else
    ready &= read_order(order_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = found[chain];
    end
`endif

    // Check every chain length against the limit
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > LIMIT) begin
        $display("chain %0d has %0d flops", chain, length[chain]);
        ready = 0;
      end
      cycles = length[chain] > cycles ? length[chain] : cycles;
    end
    if (!ready) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "no valid chain order");
    end
    cycles += EXTRA;
    $display("shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Fill each chain's input with its own random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end

    // Shift, and compare each output once its chain is full. Each flop
    // inverts, so a chain of odd length returns the pattern inverted.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ 1'(length[chain] % 2);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: first mismatch at cycle %0d, output %b", chain, cycle, scan_out[chain]);
            end
            errors[chain]++;
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("cycle %0d", cycle);
      end
    end

    // Report each chain
    ready = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d mismatches in %0d compared bits, %0s", chain, length[chain],
               length[chain] % 2 ? "inverting" : "not inverting", errors[chain], cycles - length[chain] + 1,
               errors[chain] == 0 ? "pass" : "FAIL");
      ready &= errors[chain] == 0;
    end
    if (ready) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift mismatches");
    end
  end

endmodule
