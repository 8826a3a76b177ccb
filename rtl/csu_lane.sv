// ===========================================================================
// csu_lane.sv  One face setup lane
// ===========================================================================

module csu_lane
  import csu_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         grant,
  input  logic [2:0]   face,
  input  logic         clip,
  input  logic [287:0] vertices,
  input  logic [29:0]  prim_id,
  input  logic [1:0]   cull_mode,
  input  logic [31:0]  near_dist,
  input  logic [3:0]   face_exp,
  output logic         out_valid,
  output logic         out_cull,
  output logic [2:0]   out_face,
  output logic [511:0] out_record
);

  localparam int L = CSU_LANE_LATENCY;

  // Stage numbers, counted from the input register at stage 0
  localparam int W_READY    = 5;    // 1/d
  localparam int FRAME_SWAP = 10;   // X and Y replace u and v in the carry
  localparam int BOX_SWAP   = 12;   // bounding box into the carry
  localparam int CULL_STAGE = 13;   // area known
  localparam int WD_READY   = 23;   // wdx, wdy

  // ---------------------------------------------------------------------------
  // Valid bits and clock gates
  // ---------------------------------------------------------------------------

  logic [L-1:0] valid;
  logic         clip_q [L];
  logic         cull_q [CULL_STAGE+1:L-1];
  logic [L-1:0] cull_now;
  logic [L-1:0] live;       // a setup that is not culled
  logic [L-1:0] kept;       // a clip record or a setup that is not culled

  logic [L-1:0] ctrl_clk;
  logic [L-1:0] carry_clk;
  logic [L-1:0] setup_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) valid <= '0;
    else        valid <= {valid[L-2:0], grant};
  end

  always_comb begin
    for (int s = 0; s < L; s++) begin
      live[s] = valid[s] & ~clip_q[s] & ~cull_now[s];
      kept[s] = valid[s] & ~cull_now[s];
    end
  end

  csu_clock_gate u_gate_input (
    .clk (clk), .enable (grant), .test_enable (test_enable), .gated_clk (ctrl_clk[0])
  );

  assign carry_clk[0] = ctrl_clk[0];
  assign setup_clk[0] = ctrl_clk[0];

  for (genvar s = 1; s < L; s++) begin : g_gate
    csu_clock_gate u_gate_ctrl (
      .clk (clk), .enable (valid[s-1]), .test_enable (test_enable), .gated_clk (ctrl_clk[s])
    );
    if (s > CULL_STAGE) begin : g_carry
      csu_clock_gate u_gate_carry (
        .clk (clk), .enable (kept[s-1]), .test_enable (test_enable), .gated_clk (carry_clk[s])
      );
    end else begin : g_carry_shared
      assign carry_clk[s] = ctrl_clk[s];
    end
    csu_clock_gate u_gate_setup (
      .clk (clk), .enable (live[s-1]), .test_enable (test_enable), .gated_clk (setup_clk[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic [2:0]   face_q [L];
  logic [29:0]  prim_q [L];
  logic [1:0]   mode_q [CULL_STAGE+1];
  logic         negative_q [CULL_STAGE+1:L-1];
  logic [287:0] raw_0;

  always_ff @(posedge ctrl_clk[0]) begin
    face_q[0] <= face;
    clip_q[0] <= clip;
    prim_q[0] <= prim_id;
    mode_q[0] <= cull_mode;
    raw_0     <= vertices;
  end

  // ---------------------------------------------------------------------------
  // Face frame
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] flush(input logic [31:0] value);
    return (value[30:23] == 8'd0 && value[22:0] != 23'd0) ? 32'd0 : value;
  endfunction

  logic [287:0] frame;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [31:0] px, py, pz, nx, ny, nz;
      px = flush(raw_0[96*i      +: 32]);
      py = flush(raw_0[96*i + 32 +: 32]);
      pz = flush(raw_0[96*i + 64 +: 32]);
      nx = px ^ 32'h8000_0000;
      ny = py ^ 32'h8000_0000;
      nz = pz ^ 32'h8000_0000;
      case (face_q[0])
        3'd1:    frame[96*i +: 96] = {nx, ny, pz};
        3'd2:    frame[96*i +: 96] = {py, pz, px};
        3'd3:    frame[96*i +: 96] = {ny, nz, px};
        3'd4:    frame[96*i +: 96] = {pz, ny, px};
        3'd5:    frame[96*i +: 96] = {nz, ny, nx};
        default: frame[96*i +: 96] = {px, ny, nz};
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Control and carry pipeline
  // ---------------------------------------------------------------------------

  // The carry holds the face-frame vertices of a clip record from stage 1 to
  // the output. A setup reuses it for w0, then X and Y, then the box, so that
  // both kinds of record share one set of registers.
  logic [287:0] carry [L];
  logic [31:0]  w [3];
  logic [23:0]  fix_x [3];
  logic [23:0]  fix_y [3];
  logic [63:0]  box;
  logic [143:0] edges;

  for (genvar s = 1; s < L; s++) begin : g_pipe
    always_ff @(posedge ctrl_clk[s]) begin
      face_q[s] <= face_q[s-1];
      clip_q[s] <= clip_q[s-1];
    end

    always_ff @(posedge carry_clk[s]) begin
      prim_q[s] <= prim_q[s-1];
      if (s == 1)
        carry[s] <= frame;
      else if (s == W_READY + 1 && !clip_q[s-1])
        carry[s] <= {w[0], carry[s-1][255:0]};
      else if (s == FRAME_SWAP && !clip_q[s-1])
        carry[s] <= {carry[s-1][287:144], fix_y[2], fix_x[2], fix_y[1], fix_x[1],
                     fix_y[0], fix_x[0]};
      else if (s == BOX_SWAP && !clip_q[s-1])
        carry[s] <= {carry[s-1][287:256], box, carry[s-1][191:0]};
      else if (s == L - 1 && !clip_q[s-1])
        carry[s] <= {carry[s-1][287:192], edges, carry[s-1][47:0]};
      else
        carry[s] <= carry[s-1];
    end
  end

  for (genvar s = 1; s <= CULL_STAGE; s++) begin : g_mode
    always_ff @(posedge ctrl_clk[s]) mode_q[s] <= mode_q[s-1];
  end

  // ---------------------------------------------------------------------------
  // 1/d and the face pixel coordinates
  // ---------------------------------------------------------------------------

  logic [31:0] frame_u [3];
  logic [31:0] frame_v [3];
  logic [31:0] product_x [3];
  logic [31:0] product_y [3];

  for (genvar i = 0; i < 3; i++) begin : g_vertex
    assign frame_u[i] = carry[W_READY][96*i      +: 32];
    assign frame_v[i] = carry[W_READY][96*i + 32 +: 32];

    csu_recip u_recip (
      .stage_clk (setup_clk[5:1]),
      .a         (frame[96*i + 64 +: 32]),
      .y         (w[i])
    );

    csu_fp_mul u_mul_x (
      .stage_clk (setup_clk[8:6]), .a (frame_u[i]), .b (w[i]), .clear (1'b0), .y (product_x[i])
    );

    csu_fp_mul u_mul_y (
      .stage_clk (setup_clk[8:6]), .a (frame_v[i]), .b (w[i]), .clear (1'b0), .y (product_y[i])
    );

    csu_tofix u_fix_x (
      .clk (setup_clk[9]), .a (product_x[i]), .face_exp (face_exp), .x (fix_x[i])
    );

    csu_tofix u_fix_y (
      .clk (setup_clk[9]), .a (product_y[i]), .face_exp (face_exp), .x (fix_y[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Edge vectors and bounding box
  // ---------------------------------------------------------------------------

  logic signed [23:0] delta_10 [4];    // dX1, dY1, dX2, dY2
  logic [22:0]        magnitude_10 [4];
  logic [3:0]         sign_10;

  always_ff @(posedge setup_clk[10]) begin
    for (int k = 0; k < 4; k++) begin
      logic [23:0] minuend, subtrahend, forward, backward;
      minuend    = (k % 2 == 0) ? fix_x[1 + k / 2] : fix_y[1 + k / 2];
      subtrahend = (k % 2 == 0) ? fix_x[0] : fix_y[0];
      forward    = minuend - subtrahend;
      backward   = subtrahend - minuend;
      delta_10[k]     <= forward;
      magnitude_10[k] <= forward[23] ? backward[22:0] : forward[22:0];
      sign_10[k]      <= forward[23];
    end
  end

  csu_bbox u_bbox (
    .stage_clk (setup_clk[11:10]),
    .x         (fix_x),
    .y         (fix_y),
    .face_exp  (face_exp),
    .box       (box)
  );

  // ---------------------------------------------------------------------------
  // Area and cull
  // ---------------------------------------------------------------------------

  logic signed [47:0] area, negated;
  logic               area_zero;
  logic               cull_area;

  csu_area u_area (
    .stage_clk (setup_clk[13:11]),
    .dx1       (delta_10[0]),
    .dy1       (delta_10[1]),
    .dx2       (delta_10[2]),
    .dy2       (delta_10[3]),
    .area      (area),
    .negated   (negated),
    .zero      (area_zero)
  );

  always_comb begin
    case (mode_q[CULL_STAGE])
      2'd0:    cull_area = area_zero;
      2'd1:    cull_area = area_zero | area[47];
      2'd2:    cull_area = area_zero | ~area[47];
      default: cull_area = 1'b1;
    endcase
  end

  // The area decides at CULL_STAGE, so the cull bit there comes straight from
  // the area registers and is registered after it.
  always_comb begin
    cull_now = '0;
    cull_now[CULL_STAGE] = ~clip_q[CULL_STAGE] & cull_area;
    for (int s = CULL_STAGE + 1; s < L; s++) cull_now[s] = cull_q[s];
  end

  for (genvar s = CULL_STAGE + 1; s < L; s++) begin : g_cull
    always_ff @(posedge ctrl_clk[s]) cull_q[s] <= cull_now[s-1];

    always_ff @(posedge carry_clk[s]) begin
      if (s == CULL_STAGE + 1) negative_q[s] <= ~clip_q[s-1] & area[47];
      else                     negative_q[s] <= negative_q[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // 1/area
  // ---------------------------------------------------------------------------

  logic [31:0] area_fp;
  logic [31:0] reciprocal;

  csu_area_to_fp u_area_fp (
    .stage_clk (setup_clk[15:14]),
    .area      (area),
    .negated   (negated),
    .y         (area_fp)
  );

  csu_recip u_recip_area (
    .stage_clk (setup_clk[20:16]),
    .a         (area_fp),
    .y         (reciprocal)
  );

  // ---------------------------------------------------------------------------
  // 1/w gradients
  // ---------------------------------------------------------------------------

  logic [31:0] step_x [4];     // fx1, fy1, fx2, fy2
  logic [31:0] gap [2];        // g1, g2
  logic [31:0] gap_10 [2];
  logic [31:0] gap_11 [2];

  for (genvar k = 0; k < 4; k++) begin : g_step
    csu_fix_to_fp u_step (
      .clk (setup_clk[11]), .sign (sign_10[k]), .magnitude (magnitude_10[k]), .y (step_x[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_gap
    csu_fp_add u_gap (
      .stage_clk (setup_clk[9:6]),
      .a         (w[k + 1]),
      .b         (w[0] ^ 32'h8000_0000),
      .y         (gap[k])
    );

    always_ff @(posedge setup_clk[10]) gap_10[k] <= gap[k];
    always_ff @(posedge setup_clk[11]) gap_11[k] <= gap_10[k];
  end

  // g1 * fy2, g2 * fy1, g2 * fx1, g1 * fx2
  logic [31:0] crossed [4];
  logic [31:0] numerator [2];
  logic [31:0] numerator_19 [2];
  logic [31:0] numerator_20 [2];
  logic [31:0] slope [2];      // wdx, wdy

  csu_fp_mul u_cross_0 (
    .stage_clk (setup_clk[14:12]), .a (gap_11[0]), .b (step_x[3]), .clear (1'b0), .y (crossed[0])
  );
  csu_fp_mul u_cross_1 (
    .stage_clk (setup_clk[14:12]), .a (gap_11[1]), .b (step_x[1]), .clear (1'b0), .y (crossed[1])
  );
  csu_fp_mul u_cross_2 (
    .stage_clk (setup_clk[14:12]), .a (gap_11[1]), .b (step_x[0]), .clear (1'b0), .y (crossed[2])
  );
  csu_fp_mul u_cross_3 (
    .stage_clk (setup_clk[14:12]), .a (gap_11[0]), .b (step_x[2]), .clear (1'b0), .y (crossed[3])
  );

  for (genvar k = 0; k < 2; k++) begin : g_slope
    csu_fp_add u_numerator (
      .stage_clk (setup_clk[18:15]),
      .a         (crossed[2*k]),
      .b         (crossed[2*k + 1] ^ 32'h8000_0000),
      .y         (numerator[k])
    );

    always_ff @(posedge setup_clk[19]) numerator_19[k] <= numerator[k];
    always_ff @(posedge setup_clk[20]) numerator_20[k] <= numerator_19[k];

    csu_fp_mul u_slope (
      .stage_clk (setup_clk[23:21]), .a (numerator_20[k]), .b (reciprocal), .clear (1'b0),
      .y (slope[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Depth plane and the record fields that clip records leave at zero
  // ---------------------------------------------------------------------------

  logic [31:0] depth [3];      // z0, zdx, zdy
  logic [31:0] slope_24 [2];
  logic [31:0] slope_25 [2];
  logic [31:0] slope_26 [2];

  csu_fp_mul u_depth_0 (
    .stage_clk ({carry_clk[L-1], setup_clk[L-2:L-3]}),
    .a         (near_dist),
    .b         (carry[WD_READY][287:256]),
    .clear     (clip_q[L-2]),
    .y         (depth[0])
  );

  for (genvar k = 0; k < 2; k++) begin : g_depth
    csu_fp_mul u_depth (
      .stage_clk ({carry_clk[L-1], setup_clk[L-2:L-3]}),
      .a         (near_dist),
      .b         (slope[k]),
      .clear     (clip_q[L-2]),
      .y         (depth[k + 1])
    );

    always_ff @(posedge setup_clk[L-3]) slope_24[k] <= slope[k];
    always_ff @(posedge setup_clk[L-2]) slope_25[k] <= slope_24[k];
    always_ff @(posedge carry_clk[L-1]) slope_26[k] <= clip_q[L-2] ? 32'd0 : slope_25[k];
  end

  // ---------------------------------------------------------------------------
  // Edges, from the X and Y that the carry holds
  // ---------------------------------------------------------------------------

  always_comb begin
    logic [23:0] cx [3];
    logic [23:0] cy [3];
    for (int i = 0; i < 3; i++) begin
      cx[i] = carry[L-2][48*i      +: 24];
      cy[i] = carry[L-2][48*i + 24 +: 24];
    end
    for (int i = 0; i < 3; i++) begin
      edges[48*i      +: 24] = cy[(i + 1) % 3] - cy[(i + 2) % 3];
      edges[48*i + 24 +: 24] = cx[(i + 2) % 3] - cx[(i + 1) % 3];
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_cull  <= 1'b0;
    end else begin
      out_valid <= valid[L-2] & ~cull_now[L-2];
      out_cull  <= valid[L-2] & cull_now[L-2];
    end
  end

  assign out_face   = face_q[L-1];
  assign out_record = {29'd0, negative_q[L-1], clip_q[L-1], face_q[L-1], prim_q[L-1],
                       depth[2], depth[1], depth[0], slope_26[1], slope_26[0],
                       carry[L-1]};

endmodule
