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
  logic [47:0] booth [27];
  logic [47:0] partial [6];

  assign multiplicand[0] = 25'(dx1);
  assign multiplicand[1] = 25'(dx2);
  assign multiplier[0]   = dy2_digits;
  assign multiplier[1]   = dy1_digits;

  csu_booth_rows #(.TERMS (2)) u_rows (
    .a (multiplicand), .digits (multiplier), .negate (2'b10), .rows (booth)
  );

  csu_csa_tree #(.IN_ROWS (27), .LEVELS (4), .OUT_ROWS (6)) u_tree_0 (
    .rows_in (booth), .rows_out (partial)
  );

  logic [47:0] partial_0 [6];

  always_ff @(posedge stage_clk[0]) begin
    partial_0 <= partial;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: two rows, low halves of both signs
  // ---------------------------------------------------------------------------

  logic [47:0] pair [2];
  logic [24:0] low_sum;
  logic [25:0] low_negated;

  csu_csa_tree #(.IN_ROWS (6), .LEVELS (3), .OUT_ROWS (2)) u_tree_1 (
    .rows_in (partial_0), .rows_out (pair)
  );

  // -(s + c) is ~s + ~c + 2
  assign low_sum     = {1'b0, pair[0][23:0]} + {1'b0, pair[1][23:0]};
  assign low_negated = {2'b00, ~pair[0][23:0]} + {2'b00, ~pair[1][23:0]} + 26'd2;

  logic [23:0] low_1, low_negated_1, high_sum_1, high_carry_1;
  logic        carry_1, zero_1;
  logic [1:0]  carry_negated_1;

  always_ff @(posedge stage_clk[1]) begin
    low_1           <= low_sum[23:0];
    carry_1         <= low_sum[24];
    low_negated_1   <= low_negated[23:0];
    carry_negated_1 <= low_negated[25:24];
    high_sum_1      <= pair[0][47:24];
    high_carry_1    <= pair[1][47:24];
    zero_1          <= ((pair[0] ^ pair[1]) == {pair[0][46:0] | pair[1][46:0], 1'b0});
  end

  // ---------------------------------------------------------------------------
  // Stage 2: high halves
  // ---------------------------------------------------------------------------

  always_ff @(posedge stage_clk[2]) begin
    area[23:0]     <= low_1;
    area[47:24]    <= high_sum_1 + high_carry_1 + 24'(carry_1);
    negated[23:0]  <= low_negated_1;
    negated[47:24] <= ~high_sum_1 + ~high_carry_1 + 24'(carry_negated_1);
    zero           <= zero_1;
  end

endmodule
