// ===========================================================================
// csu_fix_to_fp.sv  Exact 16.8 difference to FP32 pixels
// ===========================================================================

module csu_fix_to_fp (
  input  logic        clk,
  input  logic        sign,
  input  logic [22:0] magnitude,
  output logic [31:0] y
);

  logic [4:0]  leading;
  logic [22:0] norm;

  always_comb begin
    leading = 5'd22;
    for (int i = 0; i < 23; i++) if (magnitude[i]) leading = 5'(22 - i);
    norm = magnitude << leading;
  end

  always_ff @(posedge clk) begin
    if (magnitude == 23'd0) y <= 32'd0;
    else                    y <= {sign, 8'd141 - {3'd0, leading}, norm[21:0], 1'b0};
  end

endmodule
