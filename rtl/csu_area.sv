// ===========================================================================
// csu_area.sv  Signed triangle area from the edge vectors
// ===========================================================================

module csu_area (
  input  logic [2:0]         stage_clk,
  input  logic signed [23:0] dx1,
  input  logic [38:0]        dy1_digits,   // csu_lane_pkg::booth_digits of dy1
  input  logic signed [23:0] dx2,
  input  logic [38:0]        dy2_digits,
  output logic signed [47:0] area,
  output logic signed [47:0] negated,
  output logic               zero
);

  // ---------------------------------------------------------------------------
  // Stage 0: dx1 * dy2 and -(dx2 * dy1) as one set of Booth rows
  // ---------------------------------------------------------------------------

  logic [24:0] multiplicand [2];
  logic [38:0] multiplier [2];
  logic [47:0] booth [26];
  logic [47:0] partial [6];

  assign multiplicand[0] = 25'(dx1);
  assign multiplicand[1] = 25'(dx2);
  assign multiplier[0]   = dy2_digits;
  assign multiplier[1]   = dy1_digits;

  csu_booth_rows #(.TERMS (2)) u_rows (
    .a (multiplicand), .digits (multiplier), .negate (2'b10), .rows (booth)
  );

  csu_csa_tree #(.IN_ROWS (26), .LEVELS (4), .OUT_ROWS (6)) u_tree_0 (
    .rows_in (booth), .rows_out (partial)
  );

  logic [47:0] partial_0 [6];

  always_ff @(posedge stage_clk[0]) begin
    partial_0 <= partial;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: two rows
  // ---------------------------------------------------------------------------

  logic [47:0] pair [2];

  csu_csa_tree #(.IN_ROWS (6), .LEVELS (3), .OUT_ROWS (2)) u_tree_1 (
    .rows_in (partial_0), .rows_out (pair)
  );

  logic [47:0] sum_1, carry_1;
  logic        zero_1;

  always_ff @(posedge stage_clk[1]) begin
    sum_1   <= pair[0];
    carry_1 <= pair[1];
    zero_1  <= ((pair[0] ^ pair[1]) == {pair[0][46:0] | pair[1][46:0], 1'b0});
  end

  // ---------------------------------------------------------------------------
  // Stage 2: both signs in full width
  // ---------------------------------------------------------------------------

  // -(s + c) is ~s + ~c + 2
  always_ff @(posedge stage_clk[2]) begin
    area    <= sum_1 + carry_1;
    negated <= ~sum_1 + ~carry_1 + 48'd2;
    zero    <= zero_1;
  end

endmodule
