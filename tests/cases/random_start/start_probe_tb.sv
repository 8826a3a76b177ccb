// ===========================================================================
// start_probe_tb.sv  Start values of a synchroniser and both SRAM models
// ===========================================================================

`timescale 1ns/1ps

module start_probe_tb;

  logic         clk  = 1'b0;
  logic [5:0]   addr = '0;
  logic [15:0]  sync_out;
  logic [255:0] sram_out;
  logic [63:0]  regfile_out;
  logic [255:0] sram_sum    = '0;
  logic [63:0]  regfile_sum = '0;
  logic [255:0] sram_first;
  logic [63:0]  regfile_first;
  int           repeats     = 0;

  csu_sync #(.WIDTH(16)) u_sync (
    .clk (clk),
    .d   (16'h0),
    .q   (sync_out)
  );

  fakeram7_64x256 u_sram (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (1'b0),
    .addr_in (addr),
    .wd_in   ('0),
    .rd_out  (sram_out)
  );

  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (1'b1),
    .raddr_in  (addr),
    .rdata_out (regfile_out),
    .wen_in    (1'b0),
    .waddr_in  ('0),
    .wdata_in  ('0),
    .wmask_in  ('0)
  );

  // The synchroniser is read before its first edge, the memories through
  // their read ports, one word a cycle. A word equal to word 0 is counted
  // as a repeat.
  initial begin
    #1.0;
    $display("PROBE flop %h", sync_out);
    for (int i = 0; i < 64; i++) begin
      addr = 6'(i);
      #1.0 clk = 1'b1;
      #1.0 clk = 1'b0;
      sram_sum    = {sram_sum[254:0], sram_sum[255]} ^ sram_out;
      regfile_sum = {regfile_sum[62:0], regfile_sum[63]} ^ regfile_out;
      if (i == 0) begin
        sram_first    = sram_out;
        regfile_first = regfile_out;
      end else begin
        repeats += int'(sram_out == sram_first) + int'(regfile_out == regfile_first);
      end
    end
    $display("PROBE sram %h", sram_sum);
    $display("PROBE regfile %h", regfile_sum);
    $display("PROBE repeats %0d", repeats);
    $finish;
  end

endmodule
