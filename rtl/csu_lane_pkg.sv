// ===========================================================================
// csu_lane_pkg.sv  Setup lane constants and Booth digit coding
// ===========================================================================

package csu_lane_pkg;

  localparam int CSU_LANE_LATENCY = 29;

  // Radix-4 Booth digits of a 25-bit two's complement multiplier, three bits
  // a digit: {negative, two, one}
  function automatic logic [38:0] booth_digits(input logic [24:0] multiplier);
    logic [26:0] window;
    logic [38:0] digits;
    window = {multiplier[24], multiplier, 1'b0};
    for (int j = 0; j < 13; j++) begin
      logic high, middle, low;
      high   = window[2*j + 2];
      middle = window[2*j + 1];
      low    = window[2*j];
      digits[3*j]     = middle ^ low;
      digits[3*j + 1] = (high & ~middle & ~low) | (~high & middle & low);
      digits[3*j + 2] = high & ~(middle & low);
    end
    return digits;
  endfunction

endpackage
