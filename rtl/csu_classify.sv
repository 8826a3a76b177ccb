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
  // Stage 2: plane and guard-band comparisons per vertex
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
  logic [2:0] behind;
  logic [2:0] in_guard;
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

    // Denormals count as zero, and a zero never counts as negative
    logic u_zero;
    logic v_zero;
    logic d_zero;
    logic u_negative;
    logic u_positive;
    logic v_negative;
    logic v_positive;
    logic d_negative;

    assign u_zero = (u_bits[30:23] == 8'd0);
    assign v_zero = (v_bits[30:23] == 8'd0);
    assign d_zero = (d_bits[30:23] == 8'd0);

    assign u_negative = (u_bits[31] ^ U_FLIP) & !u_zero;
    assign u_positive = !(u_bits[31] ^ U_FLIP) & !u_zero;
    assign v_negative = (v_bits[31] ^ V_FLIP) & !v_zero;
    assign v_positive = !(v_bits[31] ^ V_FLIP) & !v_zero;
    assign d_negative = (d_bits[31] ^ D_FLIP) & !d_zero;

    // Flushed magnitude order against d
    logic u_gt_d;
    logic u_lt_d;
    logic v_gt_d;
    logic v_lt_d;

    assign u_gt_d = !u_zero & (d_zero | (u_bits[30:0] > d_bits[30:0]));
    assign u_lt_d = !d_zero & (u_zero | (u_bits[30:0] < d_bits[30:0]));
    assign v_gt_d = !v_zero & (d_zero | (v_bits[30:0] > d_bits[30:0]));
    assign v_lt_d = !d_zero & (v_zero | (v_bits[30:0] < d_bits[30:0]));

    // Side planes, with u < -d taken as -u > d
    assign above_u[vertex] = greater(u_negative, d_negative, u_gt_d, u_lt_d);
    assign below_u[vertex] = greater(u_positive, d_negative, u_gt_d, u_lt_d);
    assign above_v[vertex] = greater(v_negative, d_negative, v_gt_d, v_lt_d);
    assign below_v[vertex] = greater(v_positive, d_negative, v_gt_d, v_lt_d);

    // Near plane, n is a positive normal number
    assign behind[vertex] = d_negative | d_zero | (d_bits[30:0] < near_dist[30:0]);

    // Guard band. A limit at or past the infinity pattern exceeds every
    // finite magnitude, so the plain compare already counts it as inside.
    logic [31:0] guard_limit;

    assign guard_limit = {1'b0, d_bits[30:0]} + {5'd0, guard_exp_q, 23'd0};

    assign in_guard[vertex] = ({1'b0, u_bits[30:0]} < guard_limit)
                            & ({1'b0, v_bits[30:0]} < guard_limit);
  end

  logic       stage2_clk;
  logic [2:0] above_u_q;
  logic [2:0] below_u_q;
  logic [2:0] above_v_q;
  logic [2:0] below_v_q;
  logic [2:0] behind_q;
  logic [2:0] in_guard_q;
  logic       nonfinite_q;

  csu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    above_u_q   <= above_u;
    below_u_q   <= below_u;
    above_v_q   <= above_v;
    below_v_q   <= below_v;
    behind_q    <= behind;
    in_guard_q  <= in_guard;
    nonfinite_q <= |coord_nonfinite;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: face decision
  // ---------------------------------------------------------------------------

  logic culled;
  logic stage3_clk;

  assign culled = (&above_u_q) | (&below_u_q)
                | (&above_v_q) | (&below_v_q)
                | (&behind_q);

  csu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  // A face that is all behind is culled, so a clip needs only one vertex
  // behind or one vertex outside the guard band
  always_ff @(posedge stage3_clk) begin
    reach <= !nonfinite_q & !culled;
    clip  <= (|behind_q) | !(&in_guard_q);
  end

endmodule
