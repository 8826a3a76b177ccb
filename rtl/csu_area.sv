// ===========================================================================
// csu_area.sv  Signed triangle area from the edge vectors
// ===========================================================================

module csu_area (
  input  logic [2:0]         stage_clk,
  input  logic signed [23:0] dx1,
  input  logic signed [23:0] dy1,
  input  logic signed [23:0] dx2,
  input  logic signed [23:0] dy2,
  output logic signed [47:0] area,
  output logic signed [47:0] negated,
  output logic               zero
);

  // ---------------------------------------------------------------------------
  // Stage 0: partial products on 6-bit slices of dy, the top slice signed
  // ---------------------------------------------------------------------------

  logic signed [30:0] first_0 [4];
  logic signed [30:0] second_0 [4];

  always_ff @(posedge stage_clk[0]) begin
    for (int k = 0; k < 3; k++) begin
      first_0[k]  <= dx1 * $signed({1'b0, dy2[6*k +: 6]});
      second_0[k] <= dx2 * $signed({1'b0, dy1[6*k +: 6]});
    end
    first_0[3]  <= dx1 * $signed(dy2[23:18]);
    second_0[3] <= dx2 * $signed(dy1[23:18]);
  end

  // ---------------------------------------------------------------------------
  // Stage 1: products
  // ---------------------------------------------------------------------------

  function automatic logic signed [47:0] slices(input logic signed [30:0] part [4]);
    logic signed [47:0] total;
    total = '0;
    for (int k = 0; k < 4; k++) total += 48'($signed(part[k])) <<< (6 * k);
    return total;
  endfunction

  logic signed [47:0] first_1, second_1;

  always_ff @(posedge stage_clk[1]) begin
    first_1  <= slices(first_0);
    second_1 <= slices(second_0);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: both signs of the difference
  // ---------------------------------------------------------------------------

  always_ff @(posedge stage_clk[2]) begin
    area    <= first_1 - second_1;
    negated <= second_1 - first_1;
    zero    <= (first_1 == second_1);
  end

endmodule
