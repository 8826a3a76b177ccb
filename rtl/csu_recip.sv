// ===========================================================================
// csu_recip.sv  FP32 reciprocal, seed table and one Newton step
// ===========================================================================

module csu_recip (
  input  logic [4:0]  stage_clk,
  input  logic [31:0] a,
  output logic [31:0] y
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

  // ---------------------------------------------------------------------------
  // Stage 0: classes, seed
  // ---------------------------------------------------------------------------

  logic       sign_0, zero_0, inf_0, nan_0, power_0;
  logic [7:0] exp_0;
  logic [23:0] mant_0;
  logic [9:0] seed_0;

  always_ff @(posedge stage_clk[0]) begin
    sign_0  <= a[31];
    zero_0  <= (a[30:23] == 8'd0);
    inf_0   <= (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
    nan_0   <= (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
    power_0 <= (a[22:0] == 23'd0);
    exp_0   <= a[30:23];
    mant_0  <= {1'b1, a[22:0]};
    seed_0  <= SEED[10*a[22:15] +: 10];
  end

  // ---------------------------------------------------------------------------
  // Stage 1: M * Y0 as two partial products, low 27 bits only
  // ---------------------------------------------------------------------------

  logic       sign_1, zero_1, inf_1, nan_1, power_1;
  logic [7:0] exp_1;
  logic [9:0] seed_1;
  logic [26:0] low_1;
  logic [21:0] high_1;

  always_ff @(posedge stage_clk[1]) begin
    sign_1  <= sign_0;
    zero_1  <= zero_0;
    inf_1   <= inf_0;
    nan_1   <= nan_0;
    power_1 <= power_0;
    exp_1   <= exp_0;
    seed_1  <= seed_0;
    low_1   <= 27'(mant_0 * seed_0[4:0]);
    high_1  <= 22'(mant_0 * seed_0[9:5]);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: E' - 2^23 = floor((2^33 - P) / 2^10), which fits 17 bits
  // ---------------------------------------------------------------------------

  logic [26:0] error;

  assign error = 27'd0 - (low_1 + {high_1, 5'd0});

  logic              sign_2, zero_2, inf_2, nan_2, power_2;
  logic [7:0]        exp_2;
  logic [9:0]        seed_2;
  logic signed [16:0] delta_2;

  always_ff @(posedge stage_clk[2]) begin
    sign_2  <= sign_1;
    zero_2  <= zero_1;
    inf_2   <= inf_1;
    nan_2   <= nan_1;
    power_2 <= power_1;
    exp_2   <= exp_1;
    seed_2  <= seed_1;
    delta_2 <= $signed(error[26:10]);
  end

  // ---------------------------------------------------------------------------
  // Stage 3: Y0 * (E' - 2^23)
  // ---------------------------------------------------------------------------

  logic              sign_3, zero_3, inf_3, nan_3, power_3;
  logic [7:0]        exp_3;
  logic [9:0]        seed_3;
  logic signed [26:0] step_3;

  always_ff @(posedge stage_clk[3]) begin
    sign_3  <= sign_2;
    zero_3  <= zero_2;
    inf_3   <= inf_2;
    nan_3   <= nan_2;
    power_3 <= power_2;
    exp_3   <= exp_2;
    seed_3  <= seed_2;
    step_3  <= $signed({1'b0, seed_2}) * delta_2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: Y1 = Y0 * 2^23 + step, lying in [2^31, 2^33), round, pack
  // ---------------------------------------------------------------------------

  logic [33:0]       refined;
  logic              top, round_bit, sticky, increment;
  logic [23:0]       kept;
  logic [24:0]       rounded;
  logic signed [9:0] exponent;
  logic [31:0]       result;

  always_comb begin
    refined   = {1'b0, seed_3, 23'd0} + 34'($signed(step_3));
    top       = refined[32];
    kept      = top ? refined[32:9] : refined[31:8];
    round_bit = top ? refined[8] : refined[7];
    sticky    = (|refined[6:0]) | (top & refined[7]);
    increment = round_bit & (sticky | kept[0]);
    rounded   = {1'b0, kept} + 25'(increment);
    exponent  = (top ? 10'sd253 : 10'sd252) - $signed({2'b00, exp_3}) + 10'(rounded[24]);

    if (nan_3)                 result = 32'h7FC0_0000;
    else if (inf_3)            result = {sign_3, 31'd0};
    else if (zero_3)           result = {sign_3, 8'hFF, 23'd0};
    else if (power_3)          result = (exp_3 == 8'd254) ? {sign_3, 31'd0}
                                                         : {sign_3, 8'(8'd254 - exp_3), 23'd0};
    else if (exponent < 10'sd1) result = {sign_3, 31'd0};
    else                       result = {sign_3, exponent[7:0], rounded[22:0]};
  end

  always_ff @(posedge stage_clk[4]) begin
    y <= result;
  end

endmodule
