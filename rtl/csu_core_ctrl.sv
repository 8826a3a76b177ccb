// ===========================================================================
// csu_core_ctrl.sv  Core configuration, flush, idle close and counters
// ===========================================================================

module csu_core_ctrl #(
  parameter int NUM_LANES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Configuration handshake, core end
  input  logic                 cfg_req,
  input  logic                 cfg_enable,
  input  logic                 cfg_flush,
  input  logic [31:0]          cfg_near,
  input  logic [3:0]           cfg_face_exp,
  input  logic [15:0]          cfg_idle_time,
  input  logic [5:0]           cfg_face_mask,
  output logic                 cfg_ack,
  output logic                 cfg_want,
  output logic                 cfg_stale,

  // Counter handshake, core end
  output logic                 cnt_req,
  output logic [4:0][31:0]     cnt_value,
  input  logic                 cnt_ack,

  // Applied configuration
  output logic [31:0]          near_dist,
  output logic [3:0]           face_exp,
  output logic [5:0]           face_mask,
  output logic                 accept_enable,
  output logic                 close,

  // Pipeline state
  input  logic                 buffer_empty,
  input  logic                 head_busy,
  input  logic                 granted,
  input  logic [5:0]           cache_busy,
  input  logic [5:0]           open_nonempty,

  // Counted events
  input  logic                 tri_accepted,
  input  logic                 tri_dropped,
  input  logic [1:0]           clip_granted,
  input  logic [NUM_LANES-1:0] lane_cull,
  input  logic                 record_sent
);

  localparam int LANE_LATENCY = csu_lane_pkg::CSU_LANE_LATENCY;
  localparam int DRAIN_WIDTH  = $clog2(LANE_LATENCY + 2);

  // Counter order in cnt_value
  localparam int COUNT_TRI  = 0;
  localparam int COUNT_REC  = 1;
  localparam int COUNT_DROP = 2;
  localparam int COUNT_CLIP = 3;
  localparam int COUNT_CULL = 4;

  // ---------------------------------------------------------------------------
  // Crossings in
  // ---------------------------------------------------------------------------

  logic cfg_req_sync;
  logic cnt_ack_sync;

  csu_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  csu_sync u_cnt_ack_sync (
    .clk (clk),
    .d   (cnt_ack),
    .q   (cnt_ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Pipeline empty
  // ---------------------------------------------------------------------------

  // Lanes in flight: reloaded at every grant cycle, then counted down
  logic [DRAIN_WIDTH-1:0] lane_drain;
  logic                   pipeline_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_drain <= '0;
    end else if (granted) begin
      lane_drain <= DRAIN_WIDTH'(LANE_LATENCY);
    end else if (lane_drain != '0) begin
      lane_drain <= lane_drain - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipeline_empty <= 1'b0;
    end else begin
      pipeline_empty <= buffer_empty & !head_busy & !granted
                      & (lane_drain == '0) & !(|cache_busy);
    end
  end

  // The empty flag describes the cycle before, so an apply also needs the
  // input closed for two cycles: then no triangle can have slipped in
  // behind the flag.
  logic [1:0] input_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_closed <= 2'b00;
    end else begin
      input_closed <= {input_closed[0], !accept_enable};
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration handshake
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_HOLD,
    CFG_ACK
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic       cfg_copy;
  logic       cfg_apply;
  logic       req_dropped;
  logic       configured;

  // A request already high when the core leaves reset belongs to a
  // handshake from before the reset. It stays stale until it falls, and the
  // core answers it with cfg_stale instead of an acknowledge, so that the
  // register domain withdraws it only when it was really ignored. The flag
  // follows the request during reset, so it is the one control register
  // here whose reset value is not a constant.
  logic req_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_stale <= cfg_req_sync;
    end else begin
      req_stale <= req_stale & cfg_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_stale <= 1'b0;
    end else begin
      cfg_stale <= req_stale & cfg_req_sync;
    end
  end

  assign cfg_copy  = (cfg_state == CFG_IDLE) & cfg_req_sync & !req_stale;
  assign cfg_apply = (cfg_state == CFG_HOLD) & !accept_enable
                   & (&input_closed) & pipeline_empty;

  // A request that falls while the snapshot waits was withdrawn by a reset
  // of the register domain. The held snapshot is still applied, but not
  // acknowledged, so the acknowledge can never answer a later request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state   <= CFG_IDLE;
      cfg_ack     <= 1'b0;
      req_dropped <= 1'b0;
      configured  <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_copy) begin
            cfg_state   <= CFG_HOLD;
            req_dropped <= 1'b0;
          end
        end
        CFG_HOLD: begin
          if (cfg_apply) begin
            configured <= 1'b1;
            if (req_dropped | !cfg_req_sync) begin
              cfg_state <= CFG_IDLE;
            end else begin
              cfg_state <= CFG_ACK;
              cfg_ack   <= 1'b1;
            end
          end else if (!cfg_req_sync) begin
            req_dropped <= 1'b1;
          end
        end
        default: begin
          if (!cfg_req_sync) begin
            cfg_state <= CFG_IDLE;
            cfg_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // The request for a configuration starts when the reset ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_want <= 1'b0;
    end else begin
      cfg_want <= !configured;
    end
  end

  // Holding register
  logic        hold_clk;
  logic        hold_enable;
  logic        hold_flush;
  logic [31:0] hold_near;
  logic [3:0]  hold_face_exp;
  logic [15:0] hold_idle_time;
  logic [5:0]  hold_face_mask;

  csu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (cfg_copy),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_enable    <= cfg_enable;
    hold_flush     <= cfg_flush;
    hold_near      <= cfg_near;
    hold_face_exp  <= cfg_face_exp;
    hold_idle_time <= cfg_idle_time;
    hold_face_mask <= cfg_face_mask;
  end

  // ---------------------------------------------------------------------------
  // Applied configuration
  // ---------------------------------------------------------------------------

  logic        applied_enable;
  logic [15:0] idle_time;
  logic        apply_clk;

  csu_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (cfg_apply),
    .test_enable (test_enable),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    near_dist <= hold_near;
    face_exp  <= hold_face_exp;
    face_mask <= hold_face_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_enable <= 1'b0;
      idle_time      <= 16'd0;
    end else if (cfg_apply) begin
      applied_enable <= hold_enable;
      idle_time      <= hold_idle_time;
    end
  end

  // Input held from the copy until the cycle after the apply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= configured & applied_enable
                     & (cfg_state != CFG_HOLD) & !cfg_copy;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush and idle close
  // ---------------------------------------------------------------------------

  // The idle timer counts down from IDLE_TIME, so the hit is a compare
  // with a constant
  logic [15:0] idle_count;
  logic        idle_run;
  logic        idle_hit;

  assign idle_run = pipeline_empty & (|open_nonempty) & (idle_time != 16'd0);
  assign idle_hit = idle_run & (idle_count == 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
    end else if (tri_accepted | close | idle_hit | cfg_apply) begin
      idle_count <= cfg_apply ? hold_idle_time : idle_time;
    end else if (idle_run) begin
      idle_count <= idle_count - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close <= 1'b0;
    end else begin
      close <= (cfg_apply & hold_flush) | idle_hit;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [4:0][1:0]  count_step;
  logic [4:0][31:0] count;
  logic [1:0]       cull_step;
  logic             sent_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cull_step <= 2'd0;
      sent_step <= 1'b0;
    end else begin
      cull_step <= 2'($countones(lane_cull));
      sent_step <= record_sent;
    end
  end

  assign count_step[COUNT_TRI]  = {1'b0, tri_accepted};
  assign count_step[COUNT_REC]  = {1'b0, sent_step};
  assign count_step[COUNT_DROP] = {1'b0, tri_dropped};
  assign count_step[COUNT_CLIP] = clip_granted;
  assign count_step[COUNT_CULL] = cull_step;

  for (genvar index = 0; index < 5; index++) begin : g_count
    logic count_clk;

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((count_step[index] != 2'd0) | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    logic [31:0] value;

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'(count_step[index]);
      end
    end

    assign count[index] = value;
  end

  // ---------------------------------------------------------------------------
  // Counter handshake
  // ---------------------------------------------------------------------------

  // The snapshot is taken one cycle before the request rises and held
  // until the acknowledge has fallen again
  typedef enum logic [1:0] {
    CNT_IDLE,
    CNT_TAKEN,
    CNT_WAIT,
    CNT_DONE
  } cnt_state_t;

  cnt_state_t cnt_state;
  logic       cnt_take;
  logic       snapshot_clk;

  assign cnt_take = (cnt_state == CNT_IDLE) & !cnt_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_state <= CNT_IDLE;
      cnt_req   <= 1'b0;
    end else begin
      case (cnt_state)
        CNT_IDLE: begin
          if (cnt_take) begin
            cnt_state <= CNT_TAKEN;
          end
        end
        CNT_TAKEN: begin
          cnt_state <= CNT_WAIT;
          cnt_req   <= 1'b1;
        end
        CNT_WAIT: begin
          if (cnt_ack_sync) begin
            cnt_state <= CNT_DONE;
            cnt_req   <= 1'b0;
          end
        end
        default: begin
          if (!cnt_ack_sync) begin
            cnt_state <= CNT_IDLE;
          end
        end
      endcase
    end
  end

  csu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (cnt_take),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    cnt_value <= count;
  end

endmodule
