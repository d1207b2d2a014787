// Reset synchronizer with test bypass

module lre_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic synced;

  lre_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (synced)
  );

  // Let scan drive the reset directly in test mode
  assign sync_rst_n = test_mode ? async_rst_n : synced;

endmodule
