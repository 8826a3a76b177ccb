// ===========================================================================
// csu_dispatch.sv  Head register and face grants to the lanes
// ===========================================================================

module csu_dispatch #(
  parameter int NUM_LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      in_valid,
  input  logic [319:0]              in_data,
  input  logic [5:0]                in_reach,
  input  logic [5:0]                in_clip,

  input  logic [5:0]                credit,

  output logic                      advance,
  output logic [5:0]                face_grant,
  output logic [NUM_LANES-1:0]      lane_grant,
  output logic [NUM_LANES-1:0][2:0] lane_face,
  output logic [NUM_LANES-1:0]      lane_clip,
  output logic [319:0]              head_data,

  output logic                      head_busy,
  output logic                      granted,
  output logic                      dropped,
  output logic [1:0]                clip_granted
);

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  logic [5:0] remaining;
  logic [5:0] head_clip;
  logic       load;
  logic       head_clk;

  assign load = advance & in_valid & (|in_reach);

  csu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= in_data;
    head_clip <= in_clip;
  end

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  // A remaining face without a credit blocks every face after it, and each
  // lane takes one face, lowest first
  always_comb begin
    logic blocked;
    int   ahead;

    blocked = 1'b0;
    ahead   = 0;
    for (int face = 0; face < 6; face++) begin
      face_grant[face] = remaining[face] & credit[face] & !blocked & (ahead < NUM_LANES);
      if (remaining[face]) begin
        blocked = blocked | !credit[face];
        ahead   = ahead + 1;
      end
    end
  end

  always_comb begin
    int lane;

    lane       = 0;
    lane_grant = '0;
    lane_face  = '0;
    lane_clip  = '0;
    for (int face = 0; face < 6; face++) begin
      if (face_grant[face]) begin
        for (int index = 0; index < NUM_LANES; index++) begin
          if (lane == index) begin
            lane_grant[index] = 1'b1;
            lane_face[index]  = 3'(face);
            lane_clip[index]  = head_clip[face];
          end
        end
        lane = lane + 1;
      end
    end
  end

  // An empty head advances as well
  assign advance = ((remaining & ~face_grant) == 6'd0);

  // ---------------------------------------------------------------------------
  // Mask update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 6'd0;
    end else if (advance) begin
      remaining <= in_valid ? in_reach : 6'd0;
    end else begin
      remaining <= remaining & ~face_grant;
    end
  end

  assign head_busy = |remaining;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted      <= 1'b0;
      dropped      <= 1'b0;
      clip_granted <= 2'd0;
    end else begin
      granted      <= |face_grant;
      dropped      <= advance & in_valid & !(|in_reach);
      clip_granted <= 2'($countones(face_grant & head_clip));
    end
  end

endmodule
