// ===========================================================================
// csu_sram_sp64x256.sv  Single-port 64x256 SRAM with gated clock
// ===========================================================================

module csu_sram_sp64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic macro_clk;

  // The macro sees a clock edge only in a cycle it is accessed
  csu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
