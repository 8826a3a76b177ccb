// ===========================================================================
// csu_classify.sv  Cull and clip decision for one cube face
// ===========================================================================

module csu_classify
  import csu_classify_pkg::*;
#(
  parameter int FACE = 0
) (
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic [CSU_CLASSIFY_DEPTH-1:0] stage_enable,
  input  logic [287:0]                  vertices,
  input  logic [31:0]                   near_dist,
  input  logic [3:0]                    face_exp,
  input  logic                          face_enable,
  output logic                          reach,
  output logic                          clip
);

  // ---------------------------------------------------------------------------
  // Face frame
  // ---------------------------------------------------------------------------

  // Axis 0 is x, 1 is y, 2 is z
  localparam int U_AXIS = (FACE == 0 || FACE == 1) ? 2 : 0;
  localparam int V_AXIS = (FACE == 2 || FACE == 3) ? 2 : 1;
  localparam int D_AXIS = FACE / 2;

  localparam bit U_FLIP = (FACE == 0 || FACE == 5);
  localparam bit V_FLIP = (FACE != 2);
  localparam bit D_FLIP = (FACE % 2 == 1);

  if (CSU_CLASSIFY_DEPTH != 3) begin : g_depth_check
    $error("csu_classify has three register stages");
  end

  // ---------------------------------------------------------------------------
  // Stage 1: input copy
  // ---------------------------------------------------------------------------

  logic         stage1_clk;
  logic [287:0] vertex_q;
  logic [3:0]   guard_exp_q;

  csu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    vertex_q    <= vertices;
    guard_exp_q <= 4'd15 - face_exp;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: comparisons per vertex
  // ---------------------------------------------------------------------------

  // Stage 2 keeps the raw compare results and stage 3 combines them, so
  // neither stage holds a full compare followed by its sign logic.
  logic [2:0] u_negative;
  logic [2:0] u_positive;
  logic [2:0] v_negative;
  logic [2:0] v_positive;
  logic [2:0] d_negative;
  logic [2:0] u_gt_d;
  logic [2:0] u_lt_d;
  logic [2:0] v_gt_d;
  logic [2:0] v_lt_d;
  logic [2:0] behind;
  logic [2:0] u_exp_below;
  logic [2:0] u_exp_equal;
  logic [2:0] u_mant_below;
  logic [2:0] v_exp_below;
  logic [2:0] v_exp_equal;
  logic [2:0] v_mant_below;
  logic [8:0] coord_nonfinite;

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_vertex
    logic [31:0] u_bits;
    logic [31:0] v_bits;
    logic [31:0] d_bits;

    assign u_bits = vertex_q[96*vertex + 32*U_AXIS +: 32];
    assign v_bits = vertex_q[96*vertex + 32*V_AXIS +: 32];
    assign d_bits = vertex_q[96*vertex + 32*D_AXIS +: 32];

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      assign coord_nonfinite[3*vertex + axis] = &vertex_q[96*vertex + 32*axis + 23 +: 8];
    end

    // Denormals count as zero, and a zero is neither negative nor positive
    logic u_zero;
    logic v_zero;
    logic d_zero;

    assign u_zero = (u_bits[30:23] == 8'd0);
    assign v_zero = (v_bits[30:23] == 8'd0);
    assign d_zero = (d_bits[30:23] == 8'd0);

    assign u_negative[vertex] = (u_bits[31] ^ U_FLIP) & !u_zero;
    assign u_positive[vertex] = !(u_bits[31] ^ U_FLIP) & !u_zero;
    assign v_negative[vertex] = (v_bits[31] ^ V_FLIP) & !v_zero;
    assign v_positive[vertex] = !(v_bits[31] ^ V_FLIP) & !v_zero;
    assign d_negative[vertex] = (d_bits[31] ^ D_FLIP) & !d_zero;

    // Flushed magnitude order against d
    assign u_gt_d[vertex] = !u_zero & (d_zero | (u_bits[30:0] > d_bits[30:0]));
    assign u_lt_d[vertex] = !d_zero & (u_zero | (u_bits[30:0] < d_bits[30:0]));
    assign v_gt_d[vertex] = !v_zero & (d_zero | (v_bits[30:0] > d_bits[30:0]));
    assign v_lt_d[vertex] = !d_zero & (v_zero | (v_bits[30:0] < d_bits[30:0]));

    // Near plane, n has no sign bit
    assign behind[vertex] = d_negative[vertex] | d_zero | (d_bits[30:0] < near_dist[30:0]);

    // Guard band limit: d with (15 - F) added to its exponent. A limit at
    // or past the infinity pattern exceeds every finite magnitude, so the
    // plain compare already counts it as inside.
    logic [8:0] limit_exp;

    assign limit_exp = {1'b0, d_bits[30:23]} + {5'd0, guard_exp_q};

    assign u_exp_below[vertex]  = ({1'b0, u_bits[30:23]} < limit_exp);
    assign u_exp_equal[vertex]  = ({1'b0, u_bits[30:23]} == limit_exp);
    assign u_mant_below[vertex] = (u_bits[22:0] < d_bits[22:0]);
    assign v_exp_below[vertex]  = ({1'b0, v_bits[30:23]} < limit_exp);
    assign v_exp_equal[vertex]  = ({1'b0, v_bits[30:23]} == limit_exp);
    assign v_mant_below[vertex] = (v_bits[22:0] < d_bits[22:0]);
  end

  logic       stage2_clk;
  logic [2:0] u_negative_q;
  logic [2:0] u_positive_q;
  logic [2:0] v_negative_q;
  logic [2:0] v_positive_q;
  logic [2:0] d_negative_q;
  logic [2:0] u_gt_d_q;
  logic [2:0] u_lt_d_q;
  logic [2:0] v_gt_d_q;
  logic [2:0] v_lt_d_q;
  logic [2:0] behind_q;
  logic [2:0] u_exp_below_q;
  logic [2:0] u_exp_equal_q;
  logic [2:0] u_mant_below_q;
  logic [2:0] v_exp_below_q;
  logic [2:0] v_exp_equal_q;
  logic [2:0] v_mant_below_q;
  logic       nonfinite_q;

  csu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    u_negative_q   <= u_negative;
    u_positive_q   <= u_positive;
    v_negative_q   <= v_negative;
    v_positive_q   <= v_positive;
    d_negative_q   <= d_negative;
    u_gt_d_q       <= u_gt_d;
    u_lt_d_q       <= u_lt_d;
    v_gt_d_q       <= v_gt_d;
    v_lt_d_q       <= v_lt_d;
    behind_q       <= behind;
    u_exp_below_q  <= u_exp_below;
    u_exp_equal_q  <= u_exp_equal;
    u_mant_below_q <= u_mant_below;
    v_exp_below_q  <= v_exp_below;
    v_exp_equal_q  <= v_exp_equal;
    v_mant_below_q <= v_mant_below;
    nonfinite_q    <= |coord_nonfinite;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: face decision
  // ---------------------------------------------------------------------------

  // a > b from the signs and flushed magnitudes of a and b
  function automatic logic greater(input logic a_negative, input logic b_negative,
                                   input logic magnitude_gt, input logic magnitude_lt);
    greater = (!a_negative &  b_negative)
            | (!a_negative & !b_negative & magnitude_gt)
            | ( a_negative &  b_negative & magnitude_lt);
  endfunction

  logic [2:0] above_u;
  logic [2:0] below_u;
  logic [2:0] above_v;
  logic [2:0] below_v;
  logic [2:0] in_guard;

  // Side planes, with u < -d taken as -u > d
  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_plane
    assign above_u[vertex] = greater(u_negative_q[vertex], d_negative_q[vertex],
                                     u_gt_d_q[vertex], u_lt_d_q[vertex]);
    assign below_u[vertex] = greater(u_positive_q[vertex], d_negative_q[vertex],
                                     u_gt_d_q[vertex], u_lt_d_q[vertex]);
    assign above_v[vertex] = greater(v_negative_q[vertex], d_negative_q[vertex],
                                     v_gt_d_q[vertex], v_lt_d_q[vertex]);
    assign below_v[vertex] = greater(v_positive_q[vertex], d_negative_q[vertex],
                                     v_gt_d_q[vertex], v_lt_d_q[vertex]);

    assign in_guard[vertex] = (u_exp_below_q[vertex] | (u_exp_equal_q[vertex] & u_mant_below_q[vertex]))
                            & (v_exp_below_q[vertex] | (v_exp_equal_q[vertex] & v_mant_below_q[vertex]));
  end

  logic culled;
  logic stage3_clk;

  assign culled = (&above_u) | (&below_u)
                | (&above_v) | (&below_v)
                | (&behind_q);

  csu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  // A face that is all behind is culled, so a clip needs only one vertex
  // behind or one vertex outside the guard band. A face that FACE_MASK
  // disables is not reached; the enable is a term of this register's input,
  // so the dispatcher's paths from reach gain nothing.
  always_ff @(posedge stage3_clk) begin
    reach <= !nonfinite_q & !culled & face_enable;
    clip  <= (|behind_q) | !(&in_guard);
  end

endmodule
