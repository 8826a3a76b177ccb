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
  // of the domain leaves and enters reset at one clock edge. The second
  // stage is built twice from one first stage: the copy drives only the
  // port gating, which keeps the huge reset net off the port paths while
  // both copies switch at the same edge.
  logic sync_stage1;
  logic sync_stage2;
  logic sync_stage2_port;

  always_ff @(posedge clk) begin
    sync_stage1      <= rst_async_n;
    sync_stage2      <= sync_stage1;
    sync_stage2_port <= sync_stage1;
  end

  // Scan test keeps the domain out of reset
  assign rst_sync_n = sync_stage2 | test_mode;
  assign port_rst_n = sync_stage2_port | test_mode;

endmodule
