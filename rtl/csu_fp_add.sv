// ===========================================================================
// csu_fp_add.sv  FP32 add in four stages
// ===========================================================================

module csu_fp_add (
  input  logic [3:0]  stage_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // ---------------------------------------------------------------------------
  // Stage 0: classes, order by magnitude, exponent difference
  // ---------------------------------------------------------------------------

  logic a_zero, a_inf, a_nan, b_zero, b_inf, b_nan, swap;
  logic [23:0] mant_a, mant_b;
  logic [7:0]  diff_ab, diff_ba;

  assign a_zero  = (a[30:23] == 8'd0);
  assign b_zero  = (b[30:23] == 8'd0);
  assign a_inf   = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf   = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan   = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan   = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign mant_a  = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign mant_b  = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign swap    = (b[30:0] > a[30:0]);
  assign diff_ab = a[30:23] - b[30:23];
  assign diff_ba = b[30:23] - a[30:23];

  logic        sign_0, subtract_0, nan_0, inf_0, inf_sign_0;
  logic [7:0]  exp_0, shift_0;
  logic [23:0] big_0, small_0;

  always_ff @(posedge stage_clk[0]) begin
    sign_0     <= swap ? b[31] : a[31];
    subtract_0 <= a[31] ^ b[31];
    nan_0      <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    inf_0      <= a_inf | b_inf;
    inf_sign_0 <= a_inf ? a[31] : b[31];
    exp_0      <= swap ? b[30:23] : a[30:23];
    shift_0    <= swap ? diff_ba : diff_ab;
    big_0      <= swap ? mant_b : mant_a;
    small_0    <= swap ? mant_a : mant_b;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: align and add, with the lost bits jammed into the lowest bit
  // ---------------------------------------------------------------------------

  logic [56:0] shifted;
  logic [26:0] aligned;
  logic        lost;

  always_comb begin
    shifted = {small_0, 33'd0} >> shift_0[4:0];
    if (shift_0 > 8'd26) begin
      aligned = 27'd0;
      lost    = (small_0 != 24'd0);
    end else begin
      aligned = shifted[56:30];
      lost    = (shifted[29:0] != 30'd0);
    end
  end

  logic        sign_1, nan_1, inf_1, inf_sign_1;
  logic [7:0]  exp_1;
  logic [27:0] sum_1;

  always_ff @(posedge stage_clk[1]) begin
    sign_1     <= sign_0;
    nan_1      <= nan_0;
    inf_1      <= inf_0;
    inf_sign_1 <= inf_sign_0;
    exp_1      <= exp_0;
    if (subtract_0) sum_1 <= {1'b0, big_0, 3'd0} - {1'b0, aligned[26:1], aligned[0] | lost};
    else            sum_1 <= {1'b0, big_0, 3'd0} + {1'b0, aligned[26:1], aligned[0] | lost};
  end

  // ---------------------------------------------------------------------------
  // Stage 2: normalise
  // ---------------------------------------------------------------------------

  logic [4:0] leading;

  always_comb begin
    leading = 5'd27;
    for (int i = 0; i < 28; i++) if (sum_1[i]) leading = 5'(27 - i);
  end

  logic              sign_2, nan_2, inf_2, inf_sign_2, zero_2;
  logic signed [9:0] exp_2;
  logic [27:0]       norm_2;

  always_ff @(posedge stage_clk[2]) begin
    sign_2     <= sign_1;
    nan_2      <= nan_1;
    inf_2      <= inf_1;
    inf_sign_2 <= inf_sign_1;
    zero_2     <= (sum_1 == 28'd0);
    exp_2      <= $signed({2'b00, exp_1}) + 10'sd1 - $signed({5'd0, leading});
    norm_2     <= sum_1 << leading;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: round, pack
  // ---------------------------------------------------------------------------

  logic              increment;
  logic [24:0]       rounded;
  logic signed [9:0] exponent;
  logic [31:0]       result;

  always_comb begin
    increment = norm_2[3] & ((|norm_2[2:0]) | norm_2[4]);
    rounded   = {1'b0, norm_2[27:4]} + 25'(increment);
    exponent  = exp_2 + 10'(rounded[24]);

    if (nan_2)                 result = 32'h7FC0_0000;
    else if (inf_2)            result = {inf_sign_2, 8'hFF, 23'd0};
    else if (zero_2)           result = 32'd0;
    else if (exponent < 10'sd1) result = {sign_2, 31'd0};
    else if (exponent > 10'sd254) result = {sign_2, 8'hFF, 23'd0};
    else                       result = {sign_2, exponent[7:0], rounded[22:0]};
  end

  always_ff @(posedge stage_clk[3]) begin
    y <= result;
  end

endmodule
