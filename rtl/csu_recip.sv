// ===========================================================================
// csu_recip.sv  FP32 reciprocal, seed table and one Newton step
// ===========================================================================

module csu_recip (
  input  logic [5:0]  stage_clk,
  input  logic [31:0] a,
  input  logic [7:0]  seed_index,   // a[22:15], or the same bits by a faster path
  output logic [31:0] y,
  output logic [38:0] y_digits_n [2] // complement of booth_digits({2'b01, y[22:0]})
);

  // ---------------------------------------------------------------------------
  // Seed table
  // ---------------------------------------------------------------------------

  function automatic logic [2559:0] seed_table();
    logic [2559:0] table_bits;
    int            q;
    for (int i = 0; i < 256; i++) begin
      q = 513 + 2 * i;
      table_bits[10*i +: 10] = 10'(((1 << 20) + q) / (2 * q));
    end
    return table_bits;
  endfunction

  localparam logic [2559:0] SEED = seed_table();

  // The table also holds the Booth digits of each seed, so that neither
  // product behind it waits for the digit coding.
  function automatic logic [4607:0] digit_table();
    logic [4607:0] table_bits;
    for (int i = 0; i < 256; i++)
      table_bits[18*i +: 18] = 18'(csu_lane_pkg::booth_digits({15'd0, SEED[10*i +: 10]}));
    return table_bits;
  endfunction

  localparam logic [4607:0] SEED_DIGITS = digit_table();

  // ---------------------------------------------------------------------------
  // Stage 0: classes, seed Y0
  // ---------------------------------------------------------------------------

  logic        sign_0, zero_0, inf_0, nan_0, power_0;
  logic [7:0]  exp_0;
  logic [23:0] mant_0;
  logic [9:0]  seed_0;
  logic [17:0] digits_0;

  always_ff @(posedge stage_clk[0]) begin
    sign_0  <= a[31];
    zero_0  <= (a[30:23] == 8'd0);
    inf_0   <= (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
    nan_0   <= (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
    power_0 <= (a[22:0] == 23'd0);
    exp_0   <= a[30:23];
    mant_0  <= {1'b1, a[22:0]};
    seed_0   <= SEED[10*seed_index +: 10];
    digits_0 <= SEED_DIGITS[18*seed_index +: 18];
  end

  // ---------------------------------------------------------------------------
  // Stage 1: P = M * Y0 in two rows, low 27 bits only
  // ---------------------------------------------------------------------------

  logic [24:0] first_a [1];
  logic [38:0] first_b [1];
  logic [47:0] first_rows [6];
  logic [47:0] first_pair [2];

  assign first_a[0] = {1'b0, mant_0};
  assign first_b[0] = {21'd0, digits_0};

  csu_booth_rows #(.TERMS (1), .DIGITS (6)) u_first_rows (
    .a (first_a), .digits (first_b), .negate (1'b0), .rows (first_rows)
  );

  csu_csa_tree #(.IN_ROWS (6), .LEVELS (3), .OUT_ROWS (2)) u_first_tree (
    .rows_in (first_rows), .rows_out (first_pair)
  );

  logic        sign_1, zero_1, inf_1, nan_1, power_1;
  logic [7:0]  exp_1;
  logic [9:0]  seed_1;
  logic [17:0] digits_1;
  logic [26:0] product_sum_1, product_carry_1;

  always_ff @(posedge stage_clk[1]) begin
    sign_1          <= sign_0;
    zero_1          <= zero_0;
    inf_1           <= inf_0;
    nan_1           <= nan_0;
    power_1         <= power_0;
    exp_1           <= exp_0;
    seed_1          <= seed_0;
    digits_1        <= digits_0;
    product_sum_1   <= first_pair[0][26:0];
    product_carry_1 <= first_pair[1][26:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: E' - 2^23 = floor((2^33 - P) / 2^10), which fits 17 bits
  // ---------------------------------------------------------------------------

  logic [26:0] error;

  // 2^33 - P is -P modulo 2^27, and -(s + c) is ~s + ~c + 2
  assign error = ~product_sum_1 + ~product_carry_1 + 27'd2;

  logic               sign_2, zero_2, inf_2, nan_2, power_2;
  logic [7:0]         exp_2;
  logic [9:0]         seed_2;
  logic [17:0]        digits_2;
  logic signed [16:0] delta_2;

  always_ff @(posedge stage_clk[2]) begin
    sign_2  <= sign_1;
    zero_2  <= zero_1;
    inf_2   <= inf_1;
    nan_2   <= nan_1;
    power_2 <= power_1;
    exp_2   <= exp_1;
    seed_2   <= seed_1;
    digits_2 <= digits_1;
    delta_2 <= $signed(error[26:10]);
  end

  // ---------------------------------------------------------------------------
  // Stage 3: Y0 * (E' - 2^23) in two rows
  // ---------------------------------------------------------------------------

  logic [24:0] second_a [1];
  logic [38:0] second_b [1];
  logic [47:0] second_rows [6];
  logic [47:0] second_pair [2];

  assign second_a[0] = 25'(delta_2);
  assign second_b[0] = {21'd0, digits_2};

  csu_booth_rows #(.TERMS (1), .DIGITS (6)) u_second_rows (
    .a (second_a), .digits (second_b), .negate (1'b0), .rows (second_rows)
  );

  csu_csa_tree #(.IN_ROWS (6), .LEVELS (3), .OUT_ROWS (2)) u_second_tree (
    .rows_in (second_rows), .rows_out (second_pair)
  );

  logic        sign_3, zero_3, inf_3, nan_3, power_3;
  logic [7:0]  exp_3;
  logic [9:0]  seed_3;
  logic [33:0] refined_sum_3, refined_carry_3;

  always_ff @(posedge stage_clk[3]) begin
    sign_3          <= sign_2;
    zero_3          <= zero_2;
    inf_3           <= inf_2;
    nan_3           <= nan_2;
    power_3         <= power_2;
    exp_3           <= exp_2;
    seed_3          <= seed_2;
    refined_sum_3   <= second_pair[0][33:0];
    refined_carry_3 <= second_pair[1][33:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 4: Y0 * 2^23 added to the high bits, low bits of Y1, which lies
  // in [2^31, 2^33)
  // ---------------------------------------------------------------------------

  // The seed term starts at bit 23, above the low bits, so it joins the high
  // rows here with one carry-save level and keeps the stage 3 tree at three.
  logic [24:0] seed_high, high_sum, high_carry;

  assign seed_high  = {1'b0, seed_3, 14'd0};
  assign high_sum   = refined_sum_3[33:9] ^ refined_carry_3[33:9] ^ seed_high;
  assign high_carry = ((refined_sum_3[33:9] & refined_carry_3[33:9])
                       | (refined_sum_3[33:9] & seed_high)
                       | (refined_carry_3[33:9] & seed_high)) << 1;

  logic [9:0] low_sum;
  logic       low_zero;

  assign low_sum  = {1'b0, refined_sum_3[8:0]} + {1'b0, refined_carry_3[8:0]};
  assign low_zero = ((refined_sum_3[6:0] ^ refined_carry_3[6:0])
                     == {refined_sum_3[5:0] | refined_carry_3[5:0], 1'b0});

  logic        sign_4, zero_4, inf_4, nan_4, power_4, carry_4, sticky_4;
  logic [7:0]  exp_4;
  logic [1:0]  round_4;
  logic [24:0] high_sum_4, high_carry_4;

  always_ff @(posedge stage_clk[4]) begin
    sign_4       <= sign_3;
    zero_4       <= zero_3;
    inf_4        <= inf_3;
    nan_4        <= nan_3;
    power_4      <= power_3;
    exp_4        <= exp_3;
    high_sum_4   <= high_sum;
    high_carry_4 <= high_carry;
    carry_4      <= low_sum[9];
    round_4      <= low_sum[8:7];
    sticky_4     <= ~low_zero;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: high bits and their increment side by side, round, pack
  // ---------------------------------------------------------------------------

  logic [24:0]       high, high_next, rounded;
  logic              top, increment;
  logic signed [9:0] exponent;
  logic [31:0]       result;

  always_comb begin
    high      = high_sum_4 + high_carry_4 + 25'(carry_4);
    high_next = high_sum_4 + high_carry_4 + 25'(carry_4) + 25'd1;
    top       = high[23];
    if (top) begin
      increment = round_4[1] & (round_4[0] | sticky_4 | high[0]);
      rounded   = increment ? high_next : high;
    end else begin
      increment = round_4[0] & (sticky_4 | round_4[1]);
      if (!increment)      rounded = {high[23:0], round_4[1]};
      else if (round_4[1]) rounded = {high_next[23:0], 1'b0};
      else                 rounded = {high[23:0], 1'b1};
    end
    exponent = (top ? 10'sd253 : 10'sd252) - $signed({2'b00, exp_4}) + 10'(rounded[24]);

    if (nan_4)                  result = 32'h7FC0_0000;
    else if (inf_4)             result = {sign_4, 31'd0};
    else if (zero_4)            result = {sign_4, 8'hFF, 23'd0};
    else if (power_4)           result = (exp_4 == 8'd254) ? {sign_4, 31'd0}
                                                          : {sign_4, 8'(8'd254 - exp_4), 23'd0};
    else if (exponent < 10'sd1) result = {sign_4, 31'd0};
    else                        result = {sign_4, exponent[7:0], rounded[22:0]};
  end

  // Each of the two products behind the reciprocal takes its Booth digits
  // from a register of its own, stored inverted for the flops' QN.
  always_ff @(posedge stage_clk[5]) begin
    y <= result;
    for (int k = 0; k < 2; k++) y_digits_n[k] <= ~csu_lane_pkg::booth_digits({2'b01, result[22:0]});
  end

endmodule
