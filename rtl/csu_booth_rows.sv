// ===========================================================================
// csu_booth_rows.sv  Radix-4 Booth partial products of signed 25-bit terms
// ===========================================================================

module csu_booth_rows #(
  parameter int TERMS  = 1,
  parameter int DIGITS = 13,
  parameter int ROWS   = DIGITS * TERMS
) (
  input  logic [24:0]      a [TERMS],
  input  logic [38:0]      digits [TERMS],   // csu_lane_pkg::booth_digits
  input  logic [TERMS-1:0] negate,
  output logic [47:0]      rows [ROWS]
);

  // Sign extension constants
  //
  // Each row stands for its 26-bit partial product with the sign inverted,
  // which leaves -2^(25 + 2j) for row j to be added. That sum is folded into
  // the rows' free bits in place of a row of its own: row 0 of a term takes
  // {~s, s, s} at bits 27 to 25, every other row a one above its sign bit.
  // What the folded bits miss below 2^48 (only for short multipliers) goes
  // above the last row.
  function automatic logic [47:0] sign_remainder();
    logic [47:0] wanted, folded;
    wanted = '0;
    folded = '0;
    for (int t = 0; t < TERMS; t++) begin
      folded = folded + (48'd1 << 25);
      for (int j = 0; j < DIGITS; j++) begin
        wanted = wanted - (48'd1 << (25 + 2 * j));
        if (26 + 2 * j < 48) folded = folded + (48'd1 << (26 + 2 * j));
      end
    end
    return wanted - folded;
  endfunction

  localparam logic [47:0] REMAINDER = sign_remainder();

  if ((REMAINDER & ((48'd1 << (2 * DIGITS + 25)) - 48'd1)) != '0) begin : g_remainder_check
    $error("sign constant does not fit above the last Booth row");
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) rows[r] = '0;
    rows[ROWS-1] = REMAINDER;

    for (int t = 0; t < TERMS; t++) begin
      for (int j = 0; j < DIGITS; j++) begin
        logic        one, two, negative;
        logic [25:0] magnitude, partial;
        logic [27:0] extended;
        one      = digits[t][3*j];
        two      = digits[t][3*j + 1];
        negative = digits[t][3*j + 2] ^ (negate[t] & (one | two));
        magnitude = one ? {a[t][24], a[t]} : (two ? {a[t], 1'b0} : 26'd0);
        partial   = magnitude ^ {26{negative}};
        if (j == 0) extended = {~partial[25], partial[25], partial[25:0]};
        else        extended = {2'b01, ~partial[25], partial[24:0]};
        rows[DIGITS*t + j] = rows[DIGITS*t + j] | (48'(extended) << (2 * j));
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
