// ===========================================================================
// csu_tofix.sv  FP32 to signed 16.8 face pixel coordinate
// ===========================================================================

module csu_tofix (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [7:0]  fix_base,     // 143 - F
  output logic [23:0] x
);

  localparam logic [23:0] LIMIT = 24'h3F_FFFF;

  logic              sign, zero, inf, nan, saturate, vanish, increment, at_limit;
  logic signed [9:0] shift;
  logic [49:0]       shifted;
  logic [23:0]       whole, result;

  always_comb begin
    sign      = a[31];
    zero      = (a[30:23] == 8'd0);
    inf       = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
    nan       = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
    shift     = $signed({2'b00, fix_base}) - $signed({2'b00, a[30:23]});
    saturate  = (shift < 10'sd2);
    vanish    = (shift > 10'sd25);
    shifted   = {1'b1, a[22:0], 26'd0} >> shift[4:0];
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
