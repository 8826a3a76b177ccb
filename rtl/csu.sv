// ===========================================================================
// csu.sv  Copperhead-CSU cube-map triangle setup unit
// ===========================================================================

module csu #(
  parameter int NUM_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // Triangle port
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [319:0] tri_data,

  // Record port
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [511:0] rec_data,

  // Register port
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import csu_classify_pkg::*;

  if (NUM_LANES < 1 || NUM_LANES > 3) begin : g_lanes_check
    $error("NUM_LANES must be 1 to 3");
  end

  // Chains are stitched in the layout
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic core_port_rst_n;
  logic reg_rst_n;
  logic reg_port_rst_n;

  csu_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n),
    .port_rst_n  (core_port_rst_n)
  );

  csu_reset_sync u_rst_reg_sync (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (reg_rst_n),
    .port_rst_n  (reg_port_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Registers and core control
  // ---------------------------------------------------------------------------

  logic             cfg_req;
  logic             cfg_enable;
  logic             cfg_flush;
  logic [31:0]      cfg_near;
  logic [3:0]       cfg_face_exp;
  logic [15:0]      cfg_idle_time;
  logic [5:0]       cfg_face_mask;
  logic             cfg_ack;
  logic             cfg_want;
  logic             cfg_stale;
  logic             cnt_req;
  logic [4:0][31:0] cnt_value;
  logic             cnt_ack;
  logic             reg_ack_q;

  csu_regs u_regs (
    .clk_reg       (clk_reg),
    .rst_n         (reg_rst_n),
    .test_enable   (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack_q),
    .reg_rdata     (reg_rdata),
    .cfg_req       (cfg_req),
    .cfg_enable    (cfg_enable),
    .cfg_flush     (cfg_flush),
    .cfg_near      (cfg_near),
    .cfg_face_exp  (cfg_face_exp),
    .cfg_idle_time (cfg_idle_time),
    .cfg_face_mask (cfg_face_mask),
    .cfg_ack       (cfg_ack),
    .cfg_want      (cfg_want),
    .cfg_stale     (cfg_stale),
    .cnt_req       (cnt_req),
    .cnt_value     (cnt_value),
    .cnt_ack       (cnt_ack)
  );

  // No transfer completes on a port whose domain is in reset
  assign reg_ack = reg_ack_q & reg_port_rst_n;

  logic [31:0]          near_dist;
  logic [3:0]           face_exp;
  logic [5:0]           face_mask;
  logic                 accept_enable;
  logic                 close;
  logic                 buffer_empty;
  logic                 head_busy;
  logic                 granted;
  logic [5:0]           cache_busy;
  logic [5:0]           open_nonempty;
  logic                 tri_accepted;
  logic                 tri_dropped;
  logic [1:0]           clip_granted;
  logic [NUM_LANES-1:0] lane_cull;
  logic                 record_sent;

  csu_core_ctrl #(
    .NUM_LANES (NUM_LANES)
  ) u_core_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .cfg_req       (cfg_req),
    .cfg_enable    (cfg_enable),
    .cfg_flush     (cfg_flush),
    .cfg_near      (cfg_near),
    .cfg_face_exp  (cfg_face_exp),
    .cfg_idle_time (cfg_idle_time),
    .cfg_face_mask (cfg_face_mask),
    .cfg_ack       (cfg_ack),
    .cfg_want      (cfg_want),
    .cfg_stale     (cfg_stale),
    .cnt_req       (cnt_req),
    .cnt_value     (cnt_value),
    .cnt_ack       (cnt_ack),
    .near_dist     (near_dist),
    .face_exp      (face_exp),
    .face_mask     (face_mask),
    .accept_enable (accept_enable),
    .close         (close),
    .buffer_empty  (buffer_empty),
    .head_busy     (head_busy),
    .granted       (granted),
    .cache_busy    (cache_busy),
    .open_nonempty (open_nonempty),
    .tri_accepted  (tri_accepted),
    .tri_dropped   (tri_dropped),
    .clip_granted  (clip_granted),
    .lane_cull     (lane_cull),
    .record_sent   (record_sent)
  );

  // ---------------------------------------------------------------------------
  // Triangle buffer
  // ---------------------------------------------------------------------------

  logic                          tri_ready_q;
  logic                          advance;
  logic [287:0]                  operand;
  logic [CSU_CLASSIFY_DEPTH-1:0] classify_enable;
  logic                          head_in_valid;
  logic [319:0]                  head_in_data;

  csu_tri_buffer u_tri_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .tri_valid       (tri_valid),
    .tri_data        (tri_data),
    .tri_ready       (tri_ready_q),
    .accept_enable   (accept_enable),
    .advance         (advance),
    .operand         (operand),
    .classify_enable (classify_enable),
    .head_valid      (head_in_valid),
    .head_data       (head_in_data),
    .accepted        (tri_accepted),
    .empty           (buffer_empty)
  );

  assign tri_ready = tri_ready_q & core_port_rst_n;

  // Classifier results, one bit a face
  logic [5:0] face_reach;
  logic [5:0] face_clip;

  // ---------------------------------------------------------------------------
  // Dispatcher
  // ---------------------------------------------------------------------------

  logic [5:0]                credit;
  logic [5:0]                face_grant;
  logic [NUM_LANES-1:0]      lane_grant;
  logic [NUM_LANES-1:0][2:0] lane_face;
  logic [NUM_LANES-1:0]      lane_clip;
  logic [319:0]              head_data;

  csu_dispatch #(
    .NUM_LANES (NUM_LANES)
  ) u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .in_valid     (head_in_valid),
    .in_data      (head_in_data),
    .in_reach     (face_reach),
    .in_clip      (face_clip),
    .credit       (credit),
    .advance      (advance),
    .face_grant   (face_grant),
    .lane_grant   (lane_grant),
    .lane_face    (lane_face),
    .lane_clip    (lane_clip),
    .head_data    (head_data),
    .head_busy    (head_busy),
    .granted      (granted),
    .dropped      (tri_dropped),
    .clip_granted (clip_granted)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // A lane result is either a record (out_valid) or a cull (lane_cull)
  logic [NUM_LANES-1:0]        lane_valid;
  logic [NUM_LANES-1:0][2:0]   lane_out_face;
  logic [NUM_LANES-1:0][511:0] lane_record;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    csu_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .grant       (lane_grant[lane]),
      .face        (lane_face[lane]),
      .clip        (lane_clip[lane]),
      .vertices    (head_data[287:0]),
      .prim_id     (head_data[317:288]),
      .cull_mode   (head_data[319:318]),
      .near_dist   (near_dist),
      .face_exp    (face_exp),
      .out_valid   (lane_valid[lane]),
      .out_cull    (lane_cull[lane]),
      .out_face    (lane_out_face[lane]),
      .out_record  (lane_record[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Plane caches
  // ---------------------------------------------------------------------------

  logic [5:0]        em_read;
  logic [5:0]        em_read_done;
  logic [5:0][511:0] em_read_data;
  logic [5:0]        em_batch_close;
  logic [5:0][5:0]   em_batch_length;

  // The face of the last record that left each lane. It loads only with a
  // record, so it holds over bubbles and culls (specification 3.5).
  logic [NUM_LANES-1:0][2:0] lane_record_face;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_record_face
    logic record_face_clk;

    csu_clock_gate u_record_face_gate (
      .clk         (clk),
      .enable      (lane_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (record_face_clk)
    );

    always_ff @(posedge record_face_clk) lane_record_face[lane] <= lane_out_face[lane];
  end

  for (genvar face = 0; face < 6; face++) begin : g_face
    // Lane results of one grant cycle go to different faces, so at most
    // one lane selects this face in a cycle.
    //
    // The select holds over cycles that carry no record, so that the lane's
    // record bus, which holds too, does not fall to zero and rise again
    // between records: the valid bit is not a term of the select. A lane
    // selects this face while its record is here (valid) or, with no record
    // for this face in the cycle, while the last record that it sent came
    // here and it sends no other. The landing register loads only with
    // land_valid, so a lane that stays selected without a record only keeps
    // its held bits on the face's inputs. A face that is not selected
    // receives zero.
    logic                 land_valid;
    logic                 land_cull;
    logic [511:0]         land_record;
    logic [NUM_LANES-1:0] land_hit;
    logic [NUM_LANES-1:0] land_select;

    always_comb begin
      land_valid = 1'b0;
      land_cull  = 1'b0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        land_hit[lane] = lane_out_face[lane] == 3'(face);
        land_cull      = land_cull | (land_hit[lane] & lane_cull[lane]);
        land_valid     = land_valid | (land_hit[lane] & lane_valid[lane]);
      end
      land_record = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        land_select[lane] = land_valid ? land_hit[lane] & lane_valid[lane]
                                       : ~lane_valid[lane] & (lane_record_face[lane] == 3'(face));
        land_record = land_record | (lane_record[lane] & {512{land_select[lane]}});
      end
    end

    csu_classify #(
      .FACE (face)
    ) u_classify (
      .clk          (clk),
      .test_enable  (scan_en),
      .stage_enable (classify_enable),
      .vertices     (operand),
      .near_dist    (near_dist),
      .face_exp     (face_exp),
      .face_enable  (face_mask[face]),
      .reach        (face_reach[face]),
      .clip         (face_clip[face])
    );

    csu_plane_cache #(
      .FACE (face)
    ) u_cache (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .test_enable     (scan_en),
      .grant           (face_grant[face]),
      .cull            (land_cull),
      .land_valid      (land_valid),
      .land_record     (land_record),
      .close           (close),
      .credit          (credit[face]),
      .busy            (cache_busy[face]),
      .open_nonempty   (open_nonempty[face]),
      .em_read         (em_read[face]),
      .em_read_done    (em_read_done[face]),
      .em_read_data    (em_read_data[face]),
      .em_batch_close  (em_batch_close[face]),
      .em_batch_length (em_batch_length[face])
    );
  end

  // ---------------------------------------------------------------------------
  // Emitter
  // ---------------------------------------------------------------------------

  logic rec_valid_q;

  // With more than one lane a face that is being read also takes records
  // from several lanes, refuses more reads, and needs deeper queues to keep
  // the port at 95%
  localparam int QUEUE_DEPTH = (NUM_LANES == 1) ? 8 : (NUM_LANES == 2) ? 12 : 14;

  csu_emitter #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_emitter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .read         (em_read),
    .read_done    (em_read_done),
    .read_data    (em_read_data),
    .batch_close  (em_batch_close),
    .batch_length (em_batch_length),
    .rec_valid    (rec_valid_q),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .record_sent  (record_sent)
  );

  assign rec_valid = rec_valid_q & core_port_rst_n;

endmodule
