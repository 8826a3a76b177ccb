// ===========================================================================
// csu_stub.sv  Behavioural stand-in for the testbench's own tests
// ===========================================================================

// It plays the block's ports from the expected records of the cases, found
// by primitive ID, so the testbench can be run and broken without the RTL.
// +stub_fault=N corrupts one behaviour: 1 a record bit, 2 drops a record,
// 3 acknowledges one cycle late, 4 loses a flush, 5 idle close under
// back-pressure, 6 takes a triangle in reset, 7 NEAR keeps its sign.

module csu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [319:0] tri_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [511:0] rec_data,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  int fault = 0;

  // ---------------------------------------------------------------------------
  // Records by primitive ID
  // ---------------------------------------------------------------------------

  logic [511:0] recs_of [int][$];
  int           last_of_case [int];
  int           drop_of_case [int];
  int           cull_of_case [int];
  logic [511:0] buf_rec [0:4095];
  logic [319:0] buf_tri [0:4095];
  logic [31:0]  buf_info [0:15];

  initial begin : load
    string names [7];
    string dir;
    int    id;
    names = '{"workload", "single", "oneface", "mixed", "guard_small", "guard_large", "reconfig"};
    void'($value$plusargs("stub_fault=%d", fault));
    foreach (names[n]) begin
      dir = {"tests/cases/", names[n], "/"};
      $readmemh({dir, "info.hex"}, buf_info);
      $readmemh({dir, "tri.hex"}, buf_tri, 0, buf_info[0] - 1);
      for (int i = 0; i < buf_info[0]; i++) begin
        id = int'(buf_tri[i][317:288]);
        recs_of[id] = {};
      end
      id = int'(buf_tri[buf_info[0] - 1][317:288]);
      last_of_case[id] = 1;
      drop_of_case[id] = buf_info[9];
      cull_of_case[id] = buf_info[11];
      for (int f = 0; f < 6; f++)
        if (buf_info[1 + f] > 0) begin
          $readmemh({dir, $sformatf("face%0d.hex", f)}, buf_rec, 0, buf_info[1 + f] - 1);
          for (int i = 0; i < buf_info[1 + f]; i++)
            recs_of[int'(buf_rec[i][477:448])].push_back(buf_rec[i]);
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset synchronisers
  // ---------------------------------------------------------------------------

  logic [1:0] core_sync = '0;
  logic [1:0] reg_sync  = '0;
  wire        core_rst  = !core_sync[1];
  wire        reg_rst   = !reg_sync[1];

  always @(posedge clk)     core_sync <= {core_sync[0], rst_n};
  always @(posedge clk_reg) reg_sync  <= {reg_sync[0], rst_reg_n};

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Register domain
  // ---------------------------------------------------------------------------

  logic [31:0] r_ctrl, r_near, r_size, r_idle, r_mask;
  logic        r_pending;
  int          r_write_seq, r_snap_seq;
  logic        r_req, r_flush_sent;
  logic [31:0] snap_ctrl, snap_near, snap_size, snap_idle;
  logic [1:0]  ack_sync, need_sync;
  logic        q_req, q_write;
  logic [7:0]  q_addr;
  logic [31:0] q_wdata;
  logic        busy1;
  logic        ack_q;

  assign reg_ack = ack_q && !reg_rst;
  logic [31:0] copy [5];
  int          copy_timer;
  logic        c_ack, c_need;
  longint      c_count [5];

  function automatic logic [31:0] near_value(logic [31:0] v);
    if (fault == 7) return v;
    if (v[30:23] == 0) return 32'h0080_0000;
    return {1'b0, v[30:0]};
  endfunction

  always @(posedge clk_reg) begin
    ack_sync  <= {ack_sync[0], c_ack};
    need_sync <= {need_sync[0], c_need};
    if (reg_rst) begin
      r_ctrl <= 32'h1; r_near <= 32'h3DCC_CCCD; r_size <= 32'd10; r_idle <= 32'h100;
      r_mask <= 32'h3F;
      r_pending <= 1'b0; r_write_seq <= 1; r_snap_seq <= 0; r_req <= 1'b0;
      q_req <= 1'b0; busy1 <= 1'b0; ack_q <= 1'b0; reg_rdata <= '0;
      copy <= '{default: '0}; copy_timer <= 0;
    end else begin
      // access pipeline
      q_req   <= reg_req && !q_req && !busy1;
      q_write <= reg_write;
      q_addr  <= reg_addr;
      q_wdata <= reg_wdata;
      busy1   <= q_req;
      ack_q <= (fault == 3) ? busy1 : q_req;
      reg_rdata <= '0;
      if (q_req) begin
        if (q_write) begin
          case (q_addr)
            8'h01: r_ctrl <= {30'b0, q_wdata[1] | r_ctrl[1], q_wdata[0]};
            8'h02: r_near <= near_value(q_wdata);
            8'h03: r_size <= q_wdata[3:0] < 4 ? 32'd4 : q_wdata[3:0] > 12 ? 32'd12 : {28'b0, q_wdata[3:0]};
            8'h04: r_idle <= {16'b0, q_wdata[15:0]};
            8'h06: r_mask <= {26'b0, q_wdata[5:0]};
            default: ;
          endcase
          if ((q_addr >= 8'h01 && q_addr <= 8'h04) || q_addr == 8'h06) begin
            r_pending   <= 1'b1;
            r_write_seq <= r_write_seq + 1;
          end
        end else begin
          case (q_addr)
            8'h00: reg_rdata <= 32'h4353_5502;
            8'h01: reg_rdata <= r_ctrl;
            8'h02: reg_rdata <= r_near;
            8'h03: reg_rdata <= r_size;
            8'h04: reg_rdata <= r_idle;
            8'h05: reg_rdata <= {31'b0, r_pending};
            8'h06: reg_rdata <= r_mask;
            8'h08: reg_rdata <= copy[0];
            8'h09: reg_rdata <= copy[1];
            8'h0A: reg_rdata <= copy[2];
            8'h0B: reg_rdata <= copy[3];
            8'h0C: reg_rdata <= copy[4];
            default: ;
          endcase
        end
      end

      // configuration handshake
      if (r_req && ack_sync[1]) begin
        r_req <= 1'b0;
        if (r_snap_seq == r_write_seq && !q_req) r_pending <= 1'b0;
        if (r_flush_sent && !(fault == 4)) r_ctrl[1] <= 1'b0;
      end else if (!r_req && !ack_sync[1] && (r_snap_seq != r_write_seq || need_sync[1]) && !q_req) begin
        r_req <= 1'b1;
        r_snap_seq <= r_write_seq;
        r_flush_sent <= r_ctrl[1];
        snap_ctrl <= r_ctrl; snap_near <= r_near; snap_size <= r_size; snap_idle <= r_idle;
      end

      // counter copies
      copy_timer <= copy_timer + 1;
      if (copy_timer % 4 == 3)
        for (int i = 0; i < 5; i++) copy[i] <= c_count[i][31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------

  logic [1:0]  req_sync;
  logic        c_cfg_valid, c_enable, c_flush_req;
  int          c_idle_time;
  logic [29:0] tri_q [$];
  logic [511:0] open_batch [6][0:31];
  int          open_count [6];
  logic [511:0] closed_q [$];
  int          closed_len [$];
  int          reserved [6];
  int          idle_count;
  int          delay_q [$];
  longint      cyc;
  logic        dropped_one;
  logic        took;
  logic        rec_v;

  assign rec_valid = rec_v && !core_rst;

  wire pipe_empty = tri_q.size() == 0;

  function automatic void close_batches();
    for (int f = 0; f < 6; f++) begin
      for (int i = 0; i < open_count[f]; i++) closed_q.push_back(open_batch[f][i]);
      open_count[f] = 0;
    end
  endfunction

  always_comb begin
    tri_ready = !core_rst && c_cfg_valid && c_enable && !(req_sync[1] && !c_ack) && tri_q.size() < 64;
    if (fault == 6 && !rst_n) tri_ready = 1'b1;
  end

  always @(posedge clk) begin
    req_sync <= {req_sync[0], r_req};
    cyc <= cyc + 1;
    if (core_rst) begin
      c_ack <= 1'b0; c_need <= 1'b0; c_cfg_valid <= 1'b0; c_enable <= 1'b0;
      tri_q = {}; closed_q = {};
      for (int f = 0; f < 6; f++) begin open_count[f] = 0; reserved[f] = 0; end
      rec_v <= 1'b0; idle_count <= 0; c_idle_time <= 256;
      for (int i = 0; i < 5; i++) c_count[i] = 0;
      dropped_one = 1'b0;
    end else begin
      if (!c_cfg_valid && !c_ack) c_need <= 1'b1;
      if (req_sync[1] && !c_ack && pipe_empty) begin
        c_ack <= 1'b1; c_need <= 1'b0; c_cfg_valid <= 1'b1;
        c_enable <= snap_ctrl[0]; c_idle_time <= int'(snap_idle[15:0]);
        if (snap_ctrl[1]) close_batches();
      end else if (!req_sync[1]) begin
        c_ack <= 1'b0;
      end

      // input
      took = tri_valid && tri_ready;
      if (took) begin
        tri_q.push_back(tri_data[317:288]);
        c_count[0]++;
      end

      // classify and set up the head triangle when its faces have room
      if (tri_q.size() > 0) begin : head
        int  id;
        int  need [6];
        bit  room;
        logic [511:0] r;
        int  f;
        id   = int'(tri_q[0]);
        need = '{default: 0};
        room = 1'b1;
        for (int i = 0; i < recs_of[id].size(); i++) need[recs_of[id][i][480:478]]++;
        for (int f = 0; f < 6; f++) if (reserved[f] + need[f] > 64) room = 1'b0;
        if (room) begin
          void'(tri_q.pop_front());
          for (int i = 0; i < recs_of[id].size(); i++) begin
            r = recs_of[id][i];
            f = int'(r[480:478]);
            reserved[f]++;
            open_batch[f][open_count[f]] = r;
            open_count[f]++;
            if (r[481]) c_count[3]++;
            if (open_count[f] == 32) begin
              for (int j = 0; j < 32; j++) closed_q.push_back(open_batch[f][j]);
              open_count[f] = 0;
            end
          end
          if (last_of_case.exists(id)) begin
            c_count[2] += drop_of_case[id];
            c_count[4] += cull_of_case[id];
          end
        end
      end

      // idle close
      begin : idle
        bit open;
        open = 1'b0;
        for (int f = 0; f < 6; f++) if (open_count[f] > 0) open = 1'b1;
        if (took && fault != 5) idle_count <= 0;
        else if ((pipe_empty || fault == 5) && open && c_idle_time > 0) begin
          if (idle_count + 1 >= c_idle_time) begin
            close_batches();
            idle_count <= 0;
          end else idle_count <= idle_count + 1;
        end else if (!open) idle_count <= 0;
      end

      // emitter
      if (!rec_v || rec_ready) begin
        if (rec_v) c_count[1]++;
        if (closed_q.size() > 0) begin : emit
          logic [511:0] r;
          r = closed_q.pop_front();
          reserved[r[480:478]]--;
          if (fault == 2 && !dropped_one && c_count[1] == 100) begin
            dropped_one = 1'b1;
            r = closed_q.size() > 0 ? closed_q.pop_front() : r;
          end
          if (fault == 1 && c_count[1] == 50) r[7] = !r[7];
          rec_v <= 1'b1;
          rec_data  <= r;
        end else begin
          rec_v <= 1'b0;
        end
      end
    end
  end

endmodule
