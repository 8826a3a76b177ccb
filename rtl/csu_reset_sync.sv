// ===========================================================================
// csu_reset_sync.sv  Reset synchroniser for one clock domain
// ===========================================================================

module csu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic port_rst_n
);

  // Assertion is synchronised as well as release, so every control register
  // of the domain leaves and enters reset at one clock edge. The port gating
  // takes the same last stage, because a first stage may feed nothing but
  // the second; the layout gives the port branch a buffer of its own.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_async_n;
    sync_stage2 <= sync_stage1;
  end

  // Scan test keeps the domain out of reset
  assign rst_sync_n = sync_stage2 | test_mode;
  assign port_rst_n = sync_stage2 | test_mode;

endmodule
