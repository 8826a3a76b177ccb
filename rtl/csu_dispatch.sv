// ===========================================================================
// csu_dispatch.sv  Head register and face grants to the lanes
// ===========================================================================

module csu_dispatch #(
  parameter int NUM_LANES = 1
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

  logic load;
  logic head_clk;

  assign load = advance & in_valid & (|in_reach);

  csu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Remaining faces
  // ---------------------------------------------------------------------------

  // The remaining faces are held as a list in face order, entry 0 first, so
  // that lane l always takes entry l and the grant needs no priority search.
  // Entries are valid from 0 upwards.
  logic [5:0]      queue_valid;
  logic [5:0][2:0] queue_face;
  logic [5:0][5:0] queue_select;     // the same face, one-hot
  logic [5:0]      queue_clip;

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  // A face without a credit blocks the faces after it. The credit is
  // picked with the one-hot copy of the face, an AND-OR rather than a mux.
  logic [NUM_LANES-1:0] slot_credit;
  logic [NUM_LANES-1:0] slot_ready;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_slot
    assign slot_credit[lane] = |(queue_select[lane] & credit);
    assign slot_ready[lane]  = !queue_valid[lane] | slot_credit[lane];

    if (lane == 0) begin : g_first
      assign lane_grant[lane] = queue_valid[lane] & slot_credit[lane];
    end else begin : g_next
      assign lane_grant[lane] = lane_grant[lane - 1] & queue_valid[lane] & slot_credit[lane];
    end

    assign lane_face[lane] = queue_face[lane];
    assign lane_clip[lane] = queue_clip[lane];
  end

  // An empty head advances as well
  if (NUM_LANES < 6) begin : g_advance
    assign advance = !queue_valid[NUM_LANES] & (&slot_ready);
  end else begin : g_advance_all
    assign advance = &slot_ready;
  end

  always_comb begin
    face_grant = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_grant[lane]) begin
        face_grant = face_grant | queue_select[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // List update
  // ---------------------------------------------------------------------------

  // New triangle: reached faces packed in face order. The position of each
  // face is kept as a thermometer code (at_least[f][k]: at least k reached
  // faces lie before face f), which avoids adders on this path.
  logic [6:0][6:0] at_least;
  logic [5:0]      load_valid;
  logic [5:0][2:0] load_face;
  logic [5:0][5:0] load_select;
  logic [5:0]      load_clip;

  always_comb begin
    at_least[0] = 7'b0000001;
    for (int face = 0; face < 6; face++) begin
      at_least[face + 1][0] = 1'b1;
      for (int count = 1; count < 7; count++) begin
        at_least[face + 1][count] = at_least[face][count] | (at_least[face][count - 1] & in_reach[face]);
      end
    end
  end

  always_comb begin
    load_valid  = '0;
    load_face   = '0;
    load_select = '0;
    load_clip   = '0;
    for (int entry = 0; entry < 6; entry++) begin
      for (int face = 0; face < 6; face++) begin
        if (in_reach[face] && at_least[face][entry] && !at_least[face][entry + 1]) begin
          load_valid[entry]        = 1'b1;
          load_face[entry]         = load_face[entry] | 3'(face);
          load_select[entry][face] = 1'b1;
          load_clip[entry]         = load_clip[entry] | in_clip[face];
        end
      end
    end
  end

  // Same triangle: the granted entries leave from the front
  logic [5:0]      shift_valid;
  logic [5:0][2:0] shift_face;
  logic [5:0][5:0] shift_select;
  logic [5:0]      shift_clip;

  always_comb begin
    shift_valid  = queue_valid;
    shift_face   = queue_face;
    shift_select = queue_select;
    shift_clip   = queue_clip;
    for (int step = 1; step <= NUM_LANES; step++) begin
      if (lane_grant[step - 1]) begin
        shift_valid  = {1'b0, shift_valid[5:1]};
        shift_face   = {3'd0, shift_face[5:1]};
        shift_select = {6'd0, shift_select[5:1]};
        shift_clip   = {1'b0, shift_clip[5:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (advance) begin
      queue_valid <= in_valid ? load_valid : 6'd0;
    end else begin
      queue_valid <= shift_valid;
    end
  end

  // Entry contents matter only where the entry is valid
  always_ff @(posedge clk) begin
    if (advance) begin
      queue_face   <= load_face;
      queue_select <= load_select;
      queue_clip <= load_clip;
    end else begin
      queue_face   <= shift_face;
      queue_select <= shift_select;
      queue_clip <= shift_clip;
    end
  end

  assign head_busy = queue_valid[0];

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted      <= 1'b0;
      dropped      <= 1'b0;
      clip_granted <= 2'd0;
    end else begin
      granted      <= lane_grant[0];
      dropped      <= advance & in_valid & !(|in_reach);
      clip_granted <= 2'($countones(lane_grant & lane_clip));
    end
  end

endmodule
