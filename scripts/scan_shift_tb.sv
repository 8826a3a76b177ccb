// ===========================================================================
// scan_shift_tb.sv  Shift test of the scan chains on a netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Both clocks shift at 10 ns and in phase
  always #5 clk = ~clk;
  always #5 clk_reg = ~clk_reg;

  csu dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .tri_valid (1'b0),
    .tri_ready (),
    .tri_data  ('0),
    .rec_valid (),
    .rec_ready (1'b0),
    .rec_data  (),
    .clk_reg   (clk_reg),
    .rst_reg_n (1'b1),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // One line a cycle: the bits shifted in at the last edge and those seen
  // after it. Inputs change on the falling edge, away from the shift edge.
  int unsigned cycles;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +cycles=N");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    @(negedge clk);
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 16'($urandom);
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
