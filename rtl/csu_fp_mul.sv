// ===========================================================================
// csu_fp_mul.sv  FP32 multiply in three stages
// ===========================================================================

module csu_fp_mul (
  input  logic [2:0]  stage_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        clear,
  output logic [31:0] y
);

  // ---------------------------------------------------------------------------
  // Stage 0: classes, exponent sum, partial products
  // ---------------------------------------------------------------------------

  logic a_zero, a_inf, a_nan, b_zero, b_inf, b_nan;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  // The hidden bit is always set: a zero operand is taken care of by its flag.
  logic [23:0] mant_a, mant_b;

  assign mant_a = {1'b1, a[22:0]};
  assign mant_b = {1'b1, b[22:0]};

  logic              sign_0, nan_0, inf_0, zero_0;
  logic signed [9:0] exp_0;
  logic [29:0]       chunk_0 [4];

  always_ff @(posedge stage_clk[0]) begin
    sign_0 <= a[31] ^ b[31];
    nan_0  <= a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
    inf_0  <= a_inf | b_inf;
    zero_0 <= a_zero | b_zero;
    exp_0  <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd254;
    for (int k = 0; k < 4; k++) chunk_0[k] <= mant_a * mant_b[6*k +: 6];
  end

  // ---------------------------------------------------------------------------
  // Stage 1: product
  // ---------------------------------------------------------------------------

  logic              sign_1, nan_1, inf_1, zero_1;
  logic signed [9:0] exp_1;
  logic [47:0]       product_1;

  always_ff @(posedge stage_clk[1]) begin
    sign_1    <= sign_0;
    nan_1     <= nan_0;
    inf_1     <= inf_0;
    zero_1    <= zero_0;
    exp_1     <= exp_0;
    product_1 <= {18'd0, chunk_0[0]} + {12'd0, chunk_0[1], 6'd0}
               + {6'd0, chunk_0[2], 12'd0} + {chunk_0[3], 18'd0};
  end

  // ---------------------------------------------------------------------------
  // Stage 2: normalise, round, pack
  // ---------------------------------------------------------------------------

  logic              top, round_bit, sticky, increment;
  logic [23:0]       kept;
  logic [24:0]       rounded;
  logic signed [9:0] exponent;
  logic [31:0]       result;

  always_comb begin
    top       = product_1[47];
    kept      = top ? product_1[47:24] : product_1[46:23];
    round_bit = top ? product_1[23] : product_1[22];
    sticky    = (|product_1[21:0]) | (top & product_1[22]);
    increment = round_bit & (sticky | kept[0]);
    rounded   = {1'b0, kept} + 25'(increment);
    exponent  = exp_1 + 10'(top) + 10'(rounded[24]);

    if (nan_1)                    result = 32'h7FC0_0000;
    else if (inf_1)               result = {sign_1, 8'hFF, 23'd0};
    else if (zero_1)              result = {sign_1, 31'd0};
    else if (exponent < -10'sd126) result = {sign_1, 31'd0};
    else if (exponent > 10'sd127)  result = {sign_1, 8'hFF, 23'd0};
    else                          result = {sign_1, 8'(exponent + 10'sd127), rounded[22:0]};
  end

  always_ff @(posedge stage_clk[2]) begin
    y <= clear ? 32'd0 : result;
  end

endmodule
