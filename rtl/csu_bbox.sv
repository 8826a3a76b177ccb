// ===========================================================================
// csu_bbox.sv  Pixel bounding box clamped to the face
// ===========================================================================

module csu_bbox (
  input  logic [1:0]         stage_clk,
  input  logic [23:0]        x [3],
  input  logic [23:0]        y [3],
  input  logic [15:0]        half,
  input  logic               clear,
  output logic [63:0]        box
);

  // ---------------------------------------------------------------------------
  // Stage 0: extremes
  // ---------------------------------------------------------------------------

  function automatic logic [23:0] least(input logic [23:0] v [3]);
    logic lt01, lt02, lt12;
    lt01 = $signed(v[0]) < $signed(v[1]);
    lt02 = $signed(v[0]) < $signed(v[2]);
    lt12 = $signed(v[1]) < $signed(v[2]);
    if (lt01 & lt02)  return v[0];
    else if (!lt01 & lt12) return v[1];
    else              return v[2];
  endfunction

  function automatic logic [23:0] most(input logic [23:0] v [3]);
    logic gt01, gt02, gt12;
    gt01 = $signed(v[0]) > $signed(v[1]);
    gt02 = $signed(v[0]) > $signed(v[2]);
    gt12 = $signed(v[1]) > $signed(v[2]);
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
    if (clear) begin
      box <= '0;
    end else begin
      box[15:0]  <= clamp(floor_pixel(x_min_0), $signed(half));
      box[31:16] <= clamp(ceil_pixel(x_max_0), $signed(half));
      box[47:32] <= clamp(floor_pixel(y_min_0), $signed(half));
      box[63:48] <= clamp(ceil_pixel(y_max_0), $signed(half));
    end
  end

endmodule
