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

  // Unit latencies
  localparam int RECIP = 6;
  localparam int MUL   = 3;
  localparam int ADD   = 4;
  localparam int AREA  = 3;

  // Stage at whose register each result is held, the input register being 0
  localparam int W_STAGE     = RECIP;                  // w = 1/d
  localparam int FIX_STAGE   = W_STAGE + MUL + 1;      // X and Y
  localparam int DELTA_STAGE = FIX_STAGE + 1;          // dX, dY
  localparam int STEP_STAGE  = DELTA_STAGE + 1;        // fx, fy
  localparam int GAP_STAGE   = W_STAGE + ADD;          // g1, g2
  localparam int CULL_STAGE  = DELTA_STAGE + AREA;     // area
  localparam int R_STAGE     = CULL_STAGE + 2 + RECIP; // 1/area
  localparam int CROSS_STAGE = STEP_STAGE + MUL;       // g * f
  localparam int NUM_STAGE   = CROSS_STAGE + ADD;      // wdx, wdy numerators
  localparam int WD_STAGE    = R_STAGE + MUL;          // wdx, wdy

  if (WD_STAGE + MUL != L - 1) begin : g_latency_check
    $error("CSU_LANE_LATENCY must be %0d", WD_STAGE + MUL + 1);
  end

  // ---------------------------------------------------------------------------
  // Valid bits and clock gates
  // ---------------------------------------------------------------------------

  logic [L-1:0] valid;
  logic [L-1:0] clip_q;
  logic [L-1:CULL_STAGE+1] cull_q;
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

  // Pipeline carries store the complement at every other stage, so that each
  // flop takes its data from the QN of the one before without an inverter.
  logic [L-1:0][2:0] face_q;
  logic [L-1:0][29:0] prim_q;
  logic [CULL_STAGE:0][1:0] mode_q;
  logic [L-1:CULL_STAGE+1] negative_q;
  logic [287:0] raw_0;
  logic [2:0]   face_seed_q [3];

  // The configuration is static while the lane holds work, so it is sampled
  // with every grant and read from these registers at any stage. Each user
  // has its own copy to keep the fan-out off the multiplier and shifter paths.
  logic [31:0] near_q [3];
  logic [4:0]  fix_shift_q [6];
  logic [7:0]  fix_high_q [6];
  logic [7:0]  fix_low_q [6];
  logic [15:0] half_q;

  always_ff @(posedge ctrl_clk[0]) begin
    for (int i = 0; i < 3; i++) near_q[i] <= near_dist;
    for (int i = 0; i < 6; i++) begin
      fix_shift_q[i] <= 5'(8'd144 - {4'd0, face_exp});
      fix_high_q[i]  <= 8'd141 - {4'd0, face_exp};
      fix_low_q[i]   <= 8'd118 - {4'd0, face_exp};
    end
    half_q     <= 16'd1 << (face_exp - 4'd1);
    face_q[0]  <= face;
    for (int i = 0; i < 3; i++) face_seed_q[i] <= face;
    clip_q[0]  <= clip;
    prim_q[0]  <= prim_id;
    mode_q[0]  <= cull_mode;
    raw_0      <= vertices;
  end

  // ---------------------------------------------------------------------------
  // Face frame
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] flush(input logic [31:0] value);
    return (value[30:23] == 8'd0 && value[22:0] != 23'd0) ? 32'd0 : value;
  endfunction

  logic [287:0] frame;
  logic [7:0]   seed_index [3];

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

      // The seed table is indexed from the raw d fraction by its own face
      // copy, ahead of the denormal flush, which only matters for zero.
      case (face_seed_q[i])
        3'd0, 3'd1: seed_index[i] = raw_0[96*i + 22      -: 8];
        3'd2, 3'd3: seed_index[i] = raw_0[96*i + 32 + 22 -: 8];
        default:    seed_index[i] = raw_0[96*i + 64 + 22 -: 8];
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Control and carry pipeline
  // ---------------------------------------------------------------------------

  // Complemented at every other stage, as the control carries above
  logic [W_STAGE:1][191:0] uv;             // u, v of each vertex
  logic [31:0]  w0 [W_STAGE:L-1];
  logic [143:0] xy [FIX_STAGE:L-2];          // X, Y of each vertex
  logic [191:0] uv_late;
  logic [31:0]  w0_depth, w0_late;
  logic [143:0] xy_box, xy_late;
  logic [31:0]  w [3];
  logic [23:0]  fix_x [3];
  logic [23:0]  fix_y [3];

  for (genvar s = 1; s < L; s++) begin : g_pipe
    always_ff @(posedge ctrl_clk[s]) begin
      face_q[s] <= ~face_q[s-1];
      clip_q[s] <= clip_q[s-1];
    end

    always_ff @(posedge carry_clk[s]) prim_q[s] <= ~prim_q[s-1];
  end

  always_ff @(posedge setup_clk[1]) begin
    for (int i = 0; i < 3; i++) uv[1][64*i +: 64] <= frame[96*i +: 64];
  end

  for (genvar s = 2; s <= W_STAGE; s++) begin : g_uv
    always_ff @(posedge setup_clk[s]) uv[s] <= ~uv[s-1];
  end

  assign w0[W_STAGE] = w[0];

  for (genvar s = W_STAGE + 1; s < L - 1; s++) begin : g_w0
    always_ff @(posedge setup_clk[s]) w0[s] <= ~w0[s-1];
  end

  assign uv_late  = uv[W_STAGE] ^ {192{1'((W_STAGE - 1) % 2)}};
  assign w0_depth = w0[WD_STAGE] ^ {32{1'((WD_STAGE - W_STAGE) % 2)}};
  assign w0_late  = w0[L-2] ^ {32{1'((L - 2 - W_STAGE) % 2)}};

  always_ff @(posedge carry_clk[L-1]) w0[L-1] <= clip_q[L-2] ? 32'd0 : w0_late;

  for (genvar i = 0; i < 3; i++) begin : g_xy
    assign xy[FIX_STAGE][48*i +: 48] = {fix_y[i], fix_x[i]};
  end

  for (genvar s = FIX_STAGE + 1; s <= L - 2; s++) begin : g_xy_carry
    always_ff @(posedge setup_clk[s]) xy[s] <= ~xy[s-1];
  end

  assign xy_box  = xy[L-3] ^ {144{1'((L - 3 - FIX_STAGE) % 2)}};
  assign xy_late = xy[L-2] ^ {144{1'((L - 2 - FIX_STAGE) % 2)}};

  for (genvar s = 1; s <= CULL_STAGE; s++) begin : g_mode
    always_ff @(posedge ctrl_clk[s]) mode_q[s] <= ~mode_q[s-1];
  end

  // ---------------------------------------------------------------------------
  // 1/d and the face pixel coordinates
  // ---------------------------------------------------------------------------

  logic [31:0] product_x [3];
  logic [31:0] product_y [3];
  logic [38:0] w_digits_n [3][2];

  for (genvar i = 0; i < 3; i++) begin : g_vertex
    csu_recip u_recip (
      .stage_clk  (setup_clk[W_STAGE:1]),
      .a          (frame[96*i + 64 +: 32]),
      .seed_index (seed_index[i]),
      .y          (w[i]),
      .y_digits_n (w_digits_n[i])
    );

    csu_fp_mul u_mul_x (
      .stage_clk (setup_clk[FIX_STAGE-1:W_STAGE+1]),
      .a (uv_late[64*i +: 32]), .b (w[i]), .b_digits (~w_digits_n[i][0]), .clear (1'b0),
      .y (product_x[i]), .y_digits_n ()
    );

    csu_fp_mul u_mul_y (
      .stage_clk (setup_clk[FIX_STAGE-1:W_STAGE+1]),
      .a (uv_late[64*i + 32 +: 32]), .b (w[i]), .b_digits (~w_digits_n[i][1]), .clear (1'b0),
      .y (product_y[i]), .y_digits_n ()
    );

    csu_tofix u_fix_x (
      .clk (setup_clk[FIX_STAGE]), .a (product_x[i]), .shift_base (fix_shift_q[2*i]),
      .saturate_above (fix_high_q[2*i]), .vanish_below (fix_low_q[2*i]),
      .x (fix_x[i])
    );

    csu_tofix u_fix_y (
      .clk (setup_clk[FIX_STAGE]), .a (product_y[i]), .shift_base (fix_shift_q[2*i + 1]),
      .saturate_above (fix_high_q[2*i + 1]), .vanish_below (fix_low_q[2*i + 1]),
      .x (fix_y[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Edge vectors
  // ---------------------------------------------------------------------------

  logic signed [23:0] delta_x [2];     // dX1, dX2
  logic [38:0]        digits_y [2];    // Booth digits of dY1, dY2
  logic [22:0]        magnitude [4];   // dX1, dY1, dX2, dY2
  logic [3:0]         delta_sign;

  always_ff @(posedge setup_clk[DELTA_STAGE]) begin
    for (int k = 0; k < 4; k++) begin
      logic [23:0] minuend, subtrahend, forward, backward;
      minuend    = (k % 2 == 0) ? fix_x[1 + k / 2] : fix_y[1 + k / 2];
      subtrahend = (k % 2 == 0) ? fix_x[0] : fix_y[0];
      forward    = minuend - subtrahend;
      backward   = subtrahend - minuend;
      if (k % 2 == 0) delta_x[k / 2]  <= forward;
      else            digits_y[k / 2] <= csu_lane_pkg::booth_digits(25'($signed(forward)));
      magnitude[k]  <= forward[23] ? backward[22:0] : forward[22:0];
      delta_sign[k] <= forward[23];
    end
  end

  // ---------------------------------------------------------------------------
  // Area and cull
  // ---------------------------------------------------------------------------

  logic signed [47:0] area, negated;
  logic               area_zero;
  logic               cull_area;

  csu_area u_area (
    .stage_clk (setup_clk[CULL_STAGE:DELTA_STAGE+1]),
    .dx1        (delta_x[0]),
    .dy1_digits (digits_y[0]),
    .dx2        (delta_x[1]),
    .dy2_digits (digits_y[1]),
    .area      (area),
    .negated   (negated),
    .zero      (area_zero)
  );

  always_comb begin
    case (mode_q[CULL_STAGE] ^ {2{1'(CULL_STAGE % 2)}})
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
      else                     negative_q[s] <= ~negative_q[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Carry load checks
  // ---------------------------------------------------------------------------

  // These read valid and the cull bits themselves rather than kept, so that
  // a fault in a carry gate's enable term is not repeated in its check.
  for (genvar s = CULL_STAGE + 1; s < L; s++) begin : g_carry_check
    if (s == CULL_STAGE + 1) begin : g_first
      always @(posedge carry_clk[s]) begin
        if (rst_n && !test_enable)
          assert (valid[s-1] && (clip_q[s-1] || !cull_area))
            else $error("lane carry stage %0d loaded without a kept triangle in stage %0d", s, s - 1);
      end
    end else begin : g_later
      always @(posedge carry_clk[s]) begin
        if (rst_n && !test_enable)
          assert (valid[s-1] && !cull_q[s-1])
            else $error("lane carry stage %0d loaded without a kept triangle in stage %0d", s, s - 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // 1/area
  // ---------------------------------------------------------------------------

  logic [31:0] area_fp;
  logic [31:0] reciprocal;
  logic [38:0] reciprocal_digits_n [2];

  csu_area_to_fp u_area_fp (
    .stage_clk (setup_clk[CULL_STAGE+2:CULL_STAGE+1]),
    .area      (area),
    .negated   (negated),
    .y         (area_fp)
  );

  csu_recip u_recip_area (
    .stage_clk  (setup_clk[R_STAGE:CULL_STAGE+3]),
    .a          (area_fp),
    .seed_index (area_fp[22:15]),
    .y          (reciprocal),
    .y_digits_n (reciprocal_digits_n)
  );

  // ---------------------------------------------------------------------------
  // 1/w gradients
  // ---------------------------------------------------------------------------

  logic [31:0] step [4];                                  // fx1, fy1, fx2, fy2
  logic [31:0] gap [GAP_STAGE:STEP_STAGE-1][2];           // g1, g2
  logic [31:0] crossed [4];                               // g1 fy2, g2 fy1, g2 fx1, g1 fx2
  logic [31:0] numerator [NUM_STAGE:R_STAGE][2];
  logic [31:0] slope [WD_STAGE:L-1][2];                   // wdx, wdy
  logic [38:0] slope_digits_n [2];

  for (genvar k = 0; k < 4; k++) begin : g_step
    csu_fix_to_fp u_step (
      .clk (setup_clk[STEP_STAGE]), .sign (delta_sign[k]), .magnitude (magnitude[k]),
      .y (step[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_gap
    csu_fp_add u_gap (
      .stage_clk (setup_clk[GAP_STAGE:W_STAGE+1]),
      .a         (w[k + 1]),
      .b         (w[0] ^ 32'h8000_0000),
      .y         (gap[GAP_STAGE][k])
    );

    for (genvar s = GAP_STAGE + 1; s < STEP_STAGE; s++) begin : g_delay
      always_ff @(posedge setup_clk[s]) gap[s][k] <= ~gap[s-1][k];
    end
  end

  // Each product gets its own copy of g and of its Booth digits, so that
  // neither the digit coding nor a shared fan-out sits in the first
  // multiplier stage. The digits are stored inverted for the flops' QN.
  logic [31:0] gap_copy [4];
  logic [38:0] gap_digits_n [4];

  logic [31:0] gap_late [2];

  for (genvar k = 0; k < 2; k++) begin : g_gap_late
    assign gap_late[k] = gap[STEP_STAGE-1][k] ^ {32{1'((STEP_STAGE - 1 - GAP_STAGE) % 2)}};
  end

  always_ff @(posedge setup_clk[STEP_STAGE]) begin
    gap_copy[0] <= gap_late[0];
    gap_copy[1] <= gap_late[1];
    gap_copy[2] <= gap_late[1];
    gap_copy[3] <= gap_late[0];
    gap_digits_n[0] <= ~booth_digits({2'b01, gap_late[0][22:0]});
    gap_digits_n[1] <= ~booth_digits({2'b01, gap_late[1][22:0]});
    gap_digits_n[2] <= ~booth_digits({2'b01, gap_late[1][22:0]});
    gap_digits_n[3] <= ~booth_digits({2'b01, gap_late[0][22:0]});
  end

  for (genvar k = 0; k < 4; k++) begin : g_cross
    localparam int OTHER = (k == 0) ? 3 : (k == 1) ? 1 : (k == 2) ? 0 : 2;
    csu_fp_mul u_cross (
      .stage_clk (setup_clk[CROSS_STAGE:STEP_STAGE+1]),
      .a (step[OTHER]), .b (gap_copy[k]), .b_digits (~gap_digits_n[k]), .clear (1'b0),
      .y (crossed[k]), .y_digits_n ()
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_slope
    csu_fp_add u_numerator (
      .stage_clk (setup_clk[NUM_STAGE:CROSS_STAGE+1]),
      .a         (crossed[2*k]),
      .b         (crossed[2*k + 1] ^ 32'h8000_0000),
      .y         (numerator[NUM_STAGE][k])
    );

    for (genvar s = NUM_STAGE + 1; s <= R_STAGE; s++) begin : g_delay
      always_ff @(posedge setup_clk[s]) numerator[s][k] <= ~numerator[s-1][k];
    end

    csu_fp_mul #(.DIGITS_OUT (1'b1)) u_slope (
      .stage_clk (setup_clk[WD_STAGE:R_STAGE+1]),
      .a (numerator[R_STAGE][k] ^ {32{1'((R_STAGE - NUM_STAGE) % 2)}}), .b (reciprocal),
      .b_digits (~reciprocal_digits_n[k]), .clear (1'b0),
      .y (slope[WD_STAGE][k]), .y_digits_n (slope_digits_n[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Depth plane and the record fields that clip records leave at zero
  // ---------------------------------------------------------------------------

  logic [31:0] depth [3];      // z0, zdx, zdy
  logic [31:0] w0_early;
  logic [38:0] w0_digits_n;

  // w0 digits for the depth product, coded a stage ahead, inverted for QN
  assign w0_early = w0[WD_STAGE-1] ^ {32{1'((WD_STAGE - 1 - W_STAGE) % 2)}};

  always_ff @(posedge setup_clk[WD_STAGE]) w0_digits_n <= ~booth_digits({2'b01, w0_early[22:0]});

  csu_fp_mul u_depth_0 (
    .stage_clk  ({carry_clk[L-1], setup_clk[L-2:WD_STAGE+1]}),
    .a          (near_q[0]),
    .b          (w0_depth),
    .b_digits   (~w0_digits_n),
    .clear      (clip_q[L-2]),
    .y          (depth[0]),
    .y_digits_n ()
  );

  for (genvar k = 0; k < 2; k++) begin : g_depth
    csu_fp_mul u_depth (
      .stage_clk  ({carry_clk[L-1], setup_clk[L-2:WD_STAGE+1]}),
      .a          (near_q[k + 1]),
      .b          (slope[WD_STAGE][k]),
      .b_digits   (~slope_digits_n[k]),
      .clear      (clip_q[L-2]),
      .y          (depth[k + 1]),
      .y_digits_n ()
    );

    for (genvar s = WD_STAGE + 1; s < L - 1; s++) begin : g_delay
      always_ff @(posedge setup_clk[s]) slope[s][k] <= ~slope[s-1][k];
    end

    always_ff @(posedge carry_clk[L-1]) slope[L-1][k] <= clip_q[L-2] ? 32'd0
                                                         : slope[L-2][k] ^ {32{1'((L - 2 - WD_STAGE) % 2)}};
  end

  // ---------------------------------------------------------------------------
  // First vertex, edges and bounding box from the carried X and Y
  // ---------------------------------------------------------------------------

  logic [23:0]  late_x [3];
  logic [23:0]  late_y [3];
  logic [63:0]  box;
  logic [191:0] front;          // X0, Y0 and the edges

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      late_x[i] = xy_box[48*i      +: 24];
      late_y[i] = xy_box[48*i + 24 +: 24];
    end
  end

  csu_bbox u_bbox (
    .stage_clk ({carry_clk[L-1], setup_clk[L-2]}),
    .x         (late_x),
    .y         (late_y),
    .half      (half_q),
    .clear     (clip_q[L-2]),
    .box       (box)
  );

  always_ff @(posedge carry_clk[L-1]) begin
    logic [23:0] cx [3];
    logic [23:0] cy [3];
    for (int i = 0; i < 3; i++) begin
      cx[i] = xy_late[48*i      +: 24];
      cy[i] = xy_late[48*i + 24 +: 24];
    end
    front[47:0] <= clip_q[L-2] ? 48'd0 : {cy[0], cx[0]};
    for (int i = 0; i < 3; i++) begin
      front[48 + 48*i      +: 24] <= clip_q[L-2] ? 24'd0 : cy[(i + 1) % 3] - cy[(i + 2) % 3];
      front[48 + 48*i + 24 +: 24] <= clip_q[L-2] ? 24'd0 : cx[(i + 2) % 3] - cx[(i + 1) % 3];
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

  localparam bit END_FLIP = (L - 1) % 2;

  logic [2:0]  face_out;
  logic [29:0] prim_out;
  logic        negative_out;

  assign face_out     = face_q[L-1] ^ {3{END_FLIP}};
  assign prim_out     = prim_q[L-1] ^ {30{END_FLIP}};
  assign negative_out = negative_q[L-1] ^ 1'((L - 2 - CULL_STAGE) % 2);

  assign out_face   = face_out;
  assign out_record = {29'd0, negative_out, clip_q[L-1], face_out, prim_out,
                       depth[2], depth[1], depth[0], slope[L-1][1], slope[L-1][0],
                       w0[L-1], box, front};

endmodule
