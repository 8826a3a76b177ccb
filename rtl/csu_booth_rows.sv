// ===========================================================================
// csu_booth_rows.sv  Radix-4 Booth partial products of signed 25-bit terms
// ===========================================================================

module csu_booth_rows #(
  parameter int TERMS  = 1,
  parameter int DIGITS = 13,
  parameter int ROWS   = DIGITS * TERMS + 1
) (
  input  logic [24:0]      a [TERMS],
  input  logic [38:0]      digits [TERMS],   // csu_lane_pkg::booth_digits
  input  logic [TERMS-1:0] negate,
  output logic [47:0]      rows [ROWS]
);

  // Each row carries its own sign as an inverted bit 25, which leaves
  // -2^(25 + 2j) for every row to be added once, as the last row.
  function automatic logic [47:0] sign_constant();
    logic [47:0] total;
    total = '0;
    for (int t = 0; t < TERMS; t++)
      for (int j = 0; j < DIGITS; j++) total = total - (48'd1 << (25 + 2 * j));
    return total;
  endfunction

  localparam logic [47:0] CONSTANT = sign_constant();

  always_comb begin
    for (int r = 0; r < ROWS; r++) rows[r] = '0;
    rows[ROWS-1] = CONSTANT;

    for (int t = 0; t < TERMS; t++) begin
      for (int j = 0; j < DIGITS; j++) begin
        logic        one, two, negative;
        logic [25:0] magnitude, partial;
        one      = digits[t][3*j];
        two      = digits[t][3*j + 1];
        negative = digits[t][3*j + 2] ^ (negate[t] & (one | two));
        magnitude = one ? {a[t][24], a[t]} : (two ? {a[t], 1'b0} : 26'd0);
        partial   = magnitude ^ {26{negative}};
        rows[DIGITS*t + j] = rows[DIGITS*t + j] | (48'({~partial[25], partial[24:0]}) << (2 * j));
        // The +1 of a negative digit goes into the free bit below the next
        // row. The top digit is never negative for the operands used here
        // (a sign-extended multiplier of 2 * DIGITS - 2 bits or fewer, or
        // an unsigned one of 2 * DIGITS - 1 bits or fewer), so it needs no place.
        if (j < DIGITS - 1)
          rows[DIGITS*t + j + 1] = rows[DIGITS*t + j + 1] | (48'(negative) << (2 * j));
      end
    end
  end

endmodule
