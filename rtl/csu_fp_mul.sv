// ===========================================================================
// csu_fp_mul.sv  FP32 multiply in three stages
// ===========================================================================

module csu_fp_mul #(
  parameter bit DIGITS_OUT = 1'b0
) (
  input  logic [2:0]  stage_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [38:0] b_digits,     // csu_lane_pkg::booth_digits({2'b01, b[22:0]})
  input  logic        clear,
  output logic [31:0] y,
  output logic [38:0] y_digits_n    // complement of the same digits of y
);

  // ---------------------------------------------------------------------------
  // Stage 0: classes, exponent sum, Booth rows reduced to four
  // ---------------------------------------------------------------------------

  logic a_zero, a_inf, a_nan, b_zero, b_inf, b_nan;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  // The hidden bit is always set: a zero operand is taken care of by its flag.
  logic [24:0] mant_a [1];
  logic [38:0] digits_b [1];
  logic [47:0] booth [13];
  logic [47:0] partial [4];

  assign mant_a[0] = {2'b01, a[22:0]};
  assign digits_b[0] = b_digits;

  csu_booth_rows #(.TERMS (1)) u_rows (
    .a (mant_a), .digits (digits_b), .negate (1'b0), .rows (booth)
  );

  csu_csa_tree #(.IN_ROWS (13), .LEVELS (3), .OUT_ROWS (4)) u_tree_0 (
    .rows_in (booth), .rows_out (partial)
  );

  logic              sign_0, nan_0, inf_0, zero_0;
  logic signed [9:0] exp_0;
  logic [47:0]       partial_0 [4];

  always_ff @(posedge stage_clk[0]) begin
    sign_0    <= a[31] ^ b[31];
    nan_0     <= a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
    inf_0     <= a_inf | b_inf;
    zero_0    <= a_zero | b_zero;
    exp_0     <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd254;
    partial_0 <= partial;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: two rows, low half added, round and sticky bits below it
  // ---------------------------------------------------------------------------

  logic [47:0] pair [2];
  logic [24:0] low_sum;
  logic        low_zero;

  csu_csa_tree #(.IN_ROWS (4), .LEVELS (2), .OUT_ROWS (2)) u_tree_1 (
    .rows_in (partial_0), .rows_out (pair)
  );

  // Bits [21:0] of the product are zero exactly when the two rows' low bits
  // add to zero, which is found without the carry chain.
  assign low_sum  = {1'b0, pair[0][23:0]} + {1'b0, pair[1][23:0]};
  assign low_zero = ((pair[0][21:0] ^ pair[1][21:0]) == {pair[0][20:0] | pair[1][20:0], 1'b0});

  logic              sign_1, nan_1, inf_1, zero_1, carry_1, sticky_1;
  logic [7:0]        field_1 [3];     // biased exponent for a rise of 0, 1, 2
  logic [2:0]        under_1, over_1;
  logic [1:0]        round_1;
  logic [23:0]       high_sum_1, high_carry_1;

  always_ff @(posedge stage_clk[1]) begin
    sign_1       <= sign_0;
    nan_1        <= nan_0;
    inf_1        <= inf_0;
    zero_1       <= zero_0;
    for (int k = 0; k < 3; k++) begin
      field_1[k] <= 8'(exp_0 + 10'sd127 + 10'(k));
      under_1[k] <= (exp_0 + 10'(k) < -10'sd126);
      over_1[k]  <= (exp_0 + 10'(k) > 10'sd127);
    end
    high_sum_1   <= pair[0][47:24];
    high_carry_1 <= pair[1][47:24];
    carry_1      <= low_sum[24];
    round_1      <= low_sum[23:22];
    sticky_1     <= ~low_zero;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: high half and its increment side by side, round, pack
  // ---------------------------------------------------------------------------

  logic [24:0]       high, high_next, rounded;
  logic              top, increment;
  logic [1:0]        rise;
  logic [31:0]       result;

  always_comb begin
    high      = {1'b0, high_sum_1} + {1'b0, high_carry_1} + 25'(carry_1);
    high_next = {1'b0, high_sum_1} + {1'b0, high_carry_1} + 25'(carry_1) + 25'd1;
    top       = high[23];
    if (top) begin
      increment = round_1[1] & (round_1[0] | sticky_1 | high[0]);
      rounded   = increment ? high_next : high;
    end else begin
      increment = round_1[0] & (sticky_1 | round_1[1]);
      if (!increment)       rounded = {high[23:0], round_1[1]};
      else if (round_1[1])  rounded = {high_next[23:0], 1'b0};
      else                  rounded = {high[23:0], 1'b1};
    end
    rise     = 2'(top) + 2'(rounded[24]);

    if (nan_1)              result = 32'h7FC0_0000;
    else if (inf_1)         result = {sign_1, 8'hFF, 23'd0};
    else if (zero_1)        result = {sign_1, 31'd0};
    else if (under_1[rise]) result = {sign_1, 31'd0};
    else if (over_1[rise])  result = {sign_1, 8'hFF, 23'd0};
    else                    result = {sign_1, field_1[rise], rounded[22:0]};
  end

  always_ff @(posedge stage_clk[2]) begin
    y <= clear ? 32'd0 : result;
  end

  // Booth digits for a product downstream
  //
  // The next multiply reads its digits from this register of its own, so
  // that neither the digit coding nor the fan-out of y sits in its first
  // stage. They are stored inverted so that the flops' QN gives them true.
  if (DIGITS_OUT) begin : g_digits
    always_ff @(posedge stage_clk[2]) begin
      y_digits_n <= ~csu_lane_pkg::booth_digits({2'b01, result[22:0]});
    end
  end else begin : g_no_digits
    assign y_digits_n = '1;
  end

endmodule
