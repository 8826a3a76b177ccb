// ===========================================================================
// csu_reset_sync.sv  Reset synchroniser for one clock domain
// ===========================================================================

module csu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic rst_q;

  // Assertion is synchronised as well as release, so every control register
  // of the domain leaves and enters reset at one clock edge.
  csu_sync u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_q)
  );

  // Scan test keeps the domain out of reset
  assign rst_sync_n = rst_q | test_mode;

endmodule
