// ===========================================================================
// csu_bbox.sv  Pixel bounding box clamped to the face
// ===========================================================================

module csu_bbox (
  input  logic [1:0]         stage_clk,
  input  logic signed [23:0] x [3],
  input  logic signed [23:0] y [3],
  input  logic [3:0]         face_exp,
  output logic [63:0]        box
);

  // ---------------------------------------------------------------------------
  // Stage 0: extremes
  // ---------------------------------------------------------------------------

  function automatic logic signed [23:0] least(input logic signed [23:0] v [3]);
    logic lt01, lt02, lt12;
    lt01 = v[0] < v[1];
    lt02 = v[0] < v[2];
    lt12 = v[1] < v[2];
    if (lt01 & lt02)  return v[0];
    else if (!lt01 & lt12) return v[1];
    else              return v[2];
  endfunction

  function automatic logic signed [23:0] most(input logic signed [23:0] v [3]);
    logic gt01, gt02, gt12;
    gt01 = v[0] > v[1];
    gt02 = v[0] > v[2];
    gt12 = v[1] > v[2];
    if (gt01 & gt02)  return v[0];
    else if (!gt01 & gt12) return v[1];
    else              return v[2];
  endfunction

  logic signed [23:0] x_min_0, x_max_0, y_min_0, y_max_0;

  always_ff @(posedge stage_clk[0]) begin
    x_min_0 <= least(x);
    x_max_0 <= most(x);
    y_min_0 <= least(y);
    y_max_0 <= most(y);
  end

  // ---------------------------------------------------------------------------
  // Stage 1: whole pixels, clamped to +/- S/2
  // ---------------------------------------------------------------------------

  logic signed [15:0] half;

  assign half = 16'sd1 <<< (face_exp - 4'd1);

  function automatic logic signed [15:0] clamp(input logic signed [15:0] v,
                                               input logic signed [15:0] limit);
    if (v > limit)       return limit;
    else if (v < -limit) return -limit;
    else                 return v;
  endfunction

  function automatic logic signed [15:0] floor_pixel(input logic signed [23:0] v);
    return 16'(v >>> 8);
  endfunction

  function automatic logic signed [15:0] ceil_pixel(input logic signed [23:0] v);
    return 16'(v >>> 8) + 16'(v[7:0] != 8'd0);
  endfunction

  always_ff @(posedge stage_clk[1]) begin
    box[15:0]  <= clamp(floor_pixel(x_min_0), half);
    box[31:16] <= clamp(ceil_pixel(x_max_0), half);
    box[47:32] <= clamp(floor_pixel(y_min_0), half);
    box[63:48] <= clamp(ceil_pixel(y_max_0), half);
  end

endmodule
