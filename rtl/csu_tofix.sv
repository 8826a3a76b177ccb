// ===========================================================================
// csu_tofix.sv  FP32 to signed 16.8 face pixel coordinate
// ===========================================================================

module csu_tofix (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [4:0]  shift_base,       // 144 - F, low five bits
  input  logic [7:0]  saturate_above,   // 141 - F
  input  logic [7:0]  vanish_below,     // 118 - F
  output logic [23:0] x
);

  localparam logic [23:0] LIMIT = 24'h3F_FFFF;

  logic        sign, zero, inf, nan, saturate, vanish, increment, at_limit;
  logic [4:0]  shift;
  logic [49:0] shifted;
  logic [23:0] whole, result;

  // x * 2^(F + 7) is M >> (143 - F - exponent field). Only shifts of 2 to 25
  // reach the shifter, so five bits of the difference do, and the range is
  // checked against the exponent field directly.
  always_comb begin
    sign      = a[31];
    zero      = (a[30:23] == 8'd0);
    inf       = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
    nan       = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
    saturate  = (a[30:23] > saturate_above);
    vanish    = (a[30:23] < vanish_below);
    shift     = shift_base + ~a[27:23];
    shifted   = {1'b1, a[22:0], 26'd0} >> shift;
    whole     = shifted[49:26];
    increment = shifted[25] & ((|shifted[24:0]) | whole[0]);
    at_limit  = (whole == LIMIT) & increment;

    if (nan | zero | vanish)               result = 24'd0;
    else if (inf | saturate | at_limit)    result = sign ? -LIMIT : LIMIT;
    else                                   result = (whole ^ {24{sign}}) + 24'(increment ^ sign);
  end

  always_ff @(posedge clk) begin
    x <= result;
  end

endmodule
