// ===========================================================================
// tb_csu_lane.sv  Setup lane testbench against the lane model's vectors
// ===========================================================================

`timescale 1ns/1ps

module tb_csu_lane;

  import csu_lane_pkg::*;

  localparam int L          = CSU_LANE_LATENCY;
  localparam int WORD_BITS  = 883;
  localparam int MAX_COUNT  = 65536;

  // ---------------------------------------------------------------------------
  // Lane under test
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         grant = 1'b0;
  logic [2:0]   face = '0;
  logic         clip = 1'b0;
  logic [287:0] vertices = '0;
  logic [29:0]  prim_id = '0;
  logic [1:0]   cull_mode = '0;
  logic [31:0]  near_dist = 32'h3DCC_CCCD;
  logic [3:0]   face_exp = 4'd10;
  logic         out_valid, out_cull;
  logic [2:0]   out_face;
  logic [511:0] out_record;

  csu_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .grant       (grant),
    .face        (face),
    .clip        (clip),
    .vertices    (vertices),
    .prim_id     (prim_id),
    .cull_mode   (cull_mode),
    .near_dist   (near_dist),
    .face_exp    (face_exp),
    .out_valid   (out_valid),
    .out_cull    (out_cull),
    .out_face    (out_face),
    .out_record  (out_record)
  );

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0] vectors [MAX_COUNT];
  string                path;

  typedef struct packed {
    logic         marker;
    logic [7:0]   gap;
    logic [3:0]   face_exp;
    logic [31:0]  near;
    logic [1:0]   cull_mode;
    logic [29:0]  prim_id;
    logic [287:0] vertices;
    logic         clip;
    logic [2:0]   face;
    logic [1:0]   kind;
    logic [511:0] record;
  } vector_t;

  // ---------------------------------------------------------------------------
  // Expected outputs, by the cycle in which they are due
  // ---------------------------------------------------------------------------

  longint  cycle = 0;
  vector_t expected [$];
  longint  due [$];
  int      passed = 0;
  int      failed = 0;
  int      shown = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic report(input string what, input vector_t v);
    failed++;
    if (shown < 10) begin
      shown++;
      $display("MISS cycle %0d face %0d clip %0d prim %h: %s", cycle, v.face, v.clip, v.prim_id, what);
      $display("  expected %h", v.record);
      $display("  got      %h", out_record);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid && out_cull) begin
        failed++;
        $display("MISS cycle %0d: out_valid and out_cull both high", cycle);
      end
      if (due.size() > 0 && due[0] == cycle) begin
        vector_t v;
        v = expected.pop_front();
        void'(due.pop_front());
        if (v.kind == 2'd1) begin
          if (!out_cull || out_valid)      report("cull expected", v);
          else if (out_face !== v.face)    report("face", v);
          else                             passed++;
        end else begin
          if (!out_valid || out_cull)      report("record expected", v);
          else if (out_face !== v.face)    report("face", v);
          else if (out_record !== v.record) report("record", v);
          else                             passed++;
        end
      end else if (out_valid || out_cull) begin
        failed++;
        $display("MISS cycle %0d: output with nothing due", cycle);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  initial begin
    int count;
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/lane/lane_vectors.hex";
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_COUNT && vectors[count][WORD_BITS-1] === 1'b1) count++;
    if (count == 0) $fatal(1, "no vectors read from %s", path);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int n = 0; n < count; n++) begin
      vector_t v;
      v = vector_t'(vectors[n]);
      if (v.near != near_dist || v.face_exp != face_exp) begin
        if (v.gap < L + 2) $fatal(1, "vector %0d changes the configuration with a short gap", n);
      end
      grant = 1'b0;
      repeat (v.gap) @(negedge clk);
      near_dist = v.near;
      face_exp  = v.face_exp;
      grant     = 1'b1;
      face      = v.face;
      clip      = v.clip;
      vertices  = v.vertices;
      prim_id   = v.prim_id;
      cull_mode = v.cull_mode;
      expected.push_back(v);
      due.push_back(cycle + L);
      @(negedge clk);
      grant     = 1'b0;
      vertices  = ~vertices;
      face      = 3'($urandom_range(0, 5));
    end
    repeat (L + 4) @(negedge clk);

    if (expected.size() != 0) failed += expected.size();
    $display("csu_lane: latency %0d, %0d vectors", L, count);
    $display("csu_lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "csu_lane: failures");
    $finish;
  end

endmodule
