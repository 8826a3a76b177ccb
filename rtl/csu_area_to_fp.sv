// ===========================================================================
// csu_area_to_fp.sv  Area to FP32 pixels squared, rounded
// ===========================================================================

module csu_area_to_fp (
  input  logic [1:0]         stage_clk,
  input  logic signed [47:0] area,
  input  logic signed [47:0] negated,
  output logic [31:0]        y
);

  // ---------------------------------------------------------------------------
  // Stage 0: magnitude, leading zeros
  // ---------------------------------------------------------------------------

  logic [46:0] magnitude;
  logic [5:0]  leading;

  always_comb begin
    magnitude = area[47] ? negated[46:0] : area[46:0];
    leading   = 6'd46;
    for (int i = 0; i < 47; i++) if (magnitude[i]) leading = 6'(46 - i);
  end

  logic        sign_0, zero_0;
  logic [46:0] magnitude_0;
  logic [5:0]  leading_0;

  always_ff @(posedge stage_clk[0]) begin
    sign_0      <= area[47];
    zero_0      <= (magnitude == 47'd0);
    magnitude_0 <= magnitude;
    leading_0   <= leading;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: normalise, round, scale by 2^-16, pack
  // ---------------------------------------------------------------------------

  logic [46:0] norm;
  logic        increment;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  always_comb begin
    norm      = magnitude_0 << leading_0;
    increment = norm[22] & ((|norm[21:0]) | norm[23]);
    rounded   = {1'b0, norm[46:23]} + 25'(increment);
    exponent  = 8'd157 - {2'b00, leading_0} + 8'(rounded[24]);
  end

  always_ff @(posedge stage_clk[1]) begin
    y <= zero_0 ? 32'd0 : {sign_0, exponent, rounded[22:0]};
  end

endmodule
