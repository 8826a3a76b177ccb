// ===========================================================================
// reset_x_tb.sv  Control outputs known after reset, four-state
// ===========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic tri_ready;
  logic rec_valid;
  logic reg_ack;

  always #0.34 clk = ~clk;
  always #5 clk_reg = ~clk_reg;

  csu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tri_valid (1'b0),
    .tri_ready (tri_ready),
    .tri_data  ('0),
    .rec_valid (rec_valid),
    .rec_ready (1'b0),
    .rec_data  (),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (reg_ack),
    .reg_rdata (),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  // Both resets are held for the specified 30 ns and released together.
  // From then on every sample of the control outputs must be 0 or 1.
  int unsigned unknown = 0;

  initial begin
    #30;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
  end

  always @(negedge clk) begin
    if ($time >= 30 && $isunknown({tri_ready, rec_valid, reg_ack})) begin
      if (unknown < 5) begin
        $display("RESET-X %0t tri_ready=%b rec_valid=%b reg_ack=%b", $time, tri_ready, rec_valid, reg_ack);
      end
      unknown++;
    end
  end

  initial begin
    #400;
    if (unknown != 0) begin
      $error("RESET-X FAIL: control outputs unknown in %0d samples after reset", unknown);
    end else begin
      $display("RESET-X PASS: tri_ready=%b rec_valid=%b reg_ack=%b", tri_ready, rec_valid, reg_ack);
    end
    $finish;
  end

endmodule
