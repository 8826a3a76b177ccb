// ===========================================================================
// csu_regs.sv  Register file and handshakes on clk_reg
// ===========================================================================

module csu_regs (
  input  logic             clk_reg,
  input  logic             rst_n,
  input  logic             test_enable,

  // Register port
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // Configuration handshake, register end
  output logic             cfg_req,
  output logic             cfg_enable,
  output logic             cfg_flush,
  output logic [31:0]      cfg_near,
  output logic [3:0]       cfg_face_exp,
  output logic [15:0]      cfg_idle_time,
  output logic [5:0]       cfg_face_mask,
  input  logic             cfg_ack,
  input  logic             cfg_want,
  input  logic             cfg_stale,

  // Counter handshake, register end
  input  logic             cnt_req,
  input  logic [4:0][31:0] cnt_value,
  output logic             cnt_ack
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_NEAR       = 8'h02;
  localparam logic [7:0] ADDR_FACE_SIZE  = 8'h03;
  localparam logic [7:0] ADDR_IDLE_TIME  = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h05;
  localparam logic [7:0] ADDR_FACE_MASK  = 8'h06;
  localparam logic [7:0] ADDR_TRI_COUNT  = 8'h08;
  localparam logic [7:0] ADDR_REC_COUNT  = 8'h09;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_CLIP_COUNT = 8'h0B;
  localparam logic [7:0] ADDR_CULL_COUNT = 8'h0C;

  localparam logic [31:0] BLOCK_ID     = 32'h43535502;
  localparam logic [31:0] NEAR_RESET   = 32'h3DCCCCCD;
  localparam logic [3:0]  FACE_RESET   = 4'd10;
  localparam logic [15:0] IDLE_RESET   = 16'h0100;
  localparam logic [5:0]  MASK_RESET   = 6'h3F;

  // ---------------------------------------------------------------------------
  // Crossings in
  // ---------------------------------------------------------------------------

  logic cfg_ack_sync;
  logic cfg_want_sync;
  logic cfg_stale_sync;
  logic cnt_req_sync;

  csu_sync u_cfg_ack_sync (
    .clk (clk_reg),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  csu_sync u_cfg_want_sync (
    .clk (clk_reg),
    .d   (cfg_want),
    .q   (cfg_want_sync)
  );

  csu_sync u_cfg_stale_sync (
    .clk (clk_reg),
    .d   (cfg_stale),
    .q   (cfg_stale_sync)
  );

  csu_sync u_cnt_req_sync (
    .clk (clk_reg),
    .d   (cnt_req),
    .q   (cnt_req_sync)
  );

  // ---------------------------------------------------------------------------
  // Request and acknowledge
  // ---------------------------------------------------------------------------

  // Port registers stay on the ungated tree
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_q;

  always_ff @(posedge clk_reg) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // A request is ignored while another one waits for its acknowledge
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      request <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      request <= reg_req & !request & !ack_q;
      ack_q   <= request;
    end
  end

  assign reg_ack = ack_q;

  logic write_ctrl;
  logic write_config;
  logic write_flush;

  assign write_ctrl   = request & request_write & (request_addr == ADDR_CTRL);
  // The configuration fields are CTRL to IDLE_TIME and FACE_MASK
  assign write_config = request & request_write
                      & (((request_addr >= ADDR_CTRL) & (request_addr <= ADDR_IDLE_TIME))
                         | (request_addr == ADDR_FACE_MASK));
  assign write_flush  = write_ctrl & request_wdata[1];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic        ctrl_enable;
  logic        ctrl_flush;
  logic [31:0] near_dist;
  logic [3:0]  face_exp;
  logic [15:0] idle_time;
  logic [5:0]  face_mask;
  logic        config_clk;

  csu_clock_gate u_config_gate (
    .clk         (clk_reg),
    .enable      (write_config | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  // The near distance drops its sign, and a zero exponent becomes the smallest normal
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      near_dist   <= NEAR_RESET;
      face_exp    <= FACE_RESET;
      idle_time   <= IDLE_RESET;
      face_mask   <= MASK_RESET;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= request_wdata[0];
      end
      if (write_config & (request_addr == ADDR_NEAR)) begin
        if (request_wdata[30:23] == 8'd0) begin
          near_dist <= 32'h00800000;
        end else begin
          near_dist <= {1'b0, request_wdata[30:0]};
        end
      end
      if (write_config & (request_addr == ADDR_FACE_SIZE)) begin
        if (request_wdata[3:0] < 4'd4) begin
          face_exp <= 4'd4;
        end else if (request_wdata[3:0] > 4'd12) begin
          face_exp <= 4'd12;
        end else begin
          face_exp <= request_wdata[3:0];
        end
      end
      if (write_config & (request_addr == ADDR_IDLE_TIME)) begin
        idle_time <= request_wdata[15:0];
      end
      if (write_config & (request_addr == ADDR_FACE_MASK)) begin
        face_mask <= request_wdata[5:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration handshake
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_TAKEN,
    SEND_WAIT,
    SEND_DONE
  } send_state_t;

  send_state_t send_state;
  logic        dirty;
  logic        pending;
  logic        flush_rewritten;
  logic        take;
  logic        applied;
  logic        refused;
  logic        snapshot_clk;

  // A reset leaves the domain dirty, so the defaults go to the core, and a
  // core that has lost its configuration asks for it through cfg_want. A
  // request that the core found up when it left reset is answered with
  // cfg_stale, withdrawn and sent again with the current values.
  assign take    = (send_state == SEND_IDLE) & (dirty | cfg_want_sync) & !cfg_ack_sync & !cfg_stale_sync;
  assign applied = (send_state == SEND_WAIT) & cfg_ack_sync;
  assign refused = (send_state == SEND_WAIT) & cfg_stale_sync & !cfg_ack_sync;

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      cfg_req    <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (take) begin
            send_state <= SEND_TAKEN;
          end
        end
        SEND_TAKEN: begin
          send_state <= SEND_WAIT;
          cfg_req    <= 1'b1;
        end
        SEND_WAIT: begin
          if (cfg_ack_sync | cfg_stale_sync) begin
            send_state <= SEND_DONE;
            cfg_req    <= 1'b0;
          end
        end
        default: begin
          if (!cfg_ack_sync & !cfg_stale_sync) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // The flush bit clears only when a snapshot carrying it is applied and no
  // flush was written after that snapshot was taken
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      dirty           <= 1'b1;
      pending         <= 1'b0;
      ctrl_flush      <= 1'b0;
      flush_rewritten <= 1'b0;
    end else begin
      if (write_config | refused) begin
        dirty <= 1'b1;
      end else if (take) begin
        dirty <= 1'b0;
      end

      if (write_config) begin
        pending <= 1'b1;
      end else if (applied & !dirty) begin
        pending <= 1'b0;
      end

      if (write_flush) begin
        ctrl_flush <= 1'b1;
      end else if (applied & cfg_flush & !flush_rewritten) begin
        ctrl_flush <= 1'b0;
      end

      if (write_flush) begin
        flush_rewritten <= 1'b1;
      end else if (take) begin
        flush_rewritten <= 1'b0;
      end
    end
  end

  // Snapshot, held for the whole handshake
  csu_clock_gate u_snapshot_gate (
    .clk         (clk_reg),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    cfg_enable    <= ctrl_enable;
    cfg_flush     <= ctrl_flush;
    cfg_near      <= near_dist;
    cfg_face_exp  <= face_exp;
    cfg_idle_time <= idle_time;
    cfg_face_mask <= face_mask;
  end

  // ---------------------------------------------------------------------------
  // Counter copies
  // ---------------------------------------------------------------------------

  logic [4:0][31:0] count_copy;
  logic             copy;
  logic             copy_clk;

  assign copy = cnt_req_sync & !cnt_ack;

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      cnt_ack <= 1'b0;
    end else begin
      cnt_ack <= cnt_req_sync;
    end
  end

  csu_clock_gate u_copy_gate (
    .clk         (clk_reg),
    .enable      (copy | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      count_copy <= '0;
    end else begin
      count_copy <= cnt_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (request_addr)
      ADDR_ID:         read_value = BLOCK_ID;
      ADDR_CTRL:       read_value = {30'd0, ctrl_flush, ctrl_enable};
      ADDR_NEAR:       read_value = near_dist;
      ADDR_FACE_SIZE:  read_value = {28'd0, face_exp};
      ADDR_IDLE_TIME:  read_value = {16'd0, idle_time};
      ADDR_STATUS:     read_value = {31'd0, pending};
      ADDR_FACE_MASK:  read_value = {26'd0, face_mask};
      ADDR_TRI_COUNT:  read_value = count_copy[0];
      ADDR_REC_COUNT:  read_value = count_copy[1];
      ADDR_DROP_COUNT: read_value = count_copy[2];
      ADDR_CLIP_COUNT: read_value = count_copy[3];
      ADDR_CULL_COUNT: read_value = count_copy[4];
      default:         read_value = 32'd0;
    endcase
  end

  // Read data is zero outside a read acknowledge
  csu_clock_gate u_read_gate (
    .clk         (clk_reg),
    .enable      (request | ack_q | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (request & !request_write) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
