// ===========================================================================
// csu_plane_cache.sv  Per-face plane cache
// ===========================================================================

module csu_plane_cache #(
  parameter int FACE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         grant,
  input  logic         cull,
  input  logic         land_valid,
  input  logic [511:0] land_record,
  input  logic         close,
  output logic         credit,
  output logic         busy,
  output logic         open_nonempty,

  input  logic         em_read,
  output logic         em_read_done,
  output logic [511:0] em_read_data,
  output logic         em_batch_close,
  output logic [5:0]   em_batch_length
);

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  // Record bits [511:483] are zero in both record formats and are not kept.
  localparam int RECORD_BITS = 483;

  logic                   land_full;
  logic [RECORD_BITS-1:0] land_record_q;

  logic         write_area;
  logic [4:0]   write_offset;
  logic         read_area;
  logic [4:0]   read_offset;
  logic         close_pending;

  // last offset (length - 1) of each closed batch not yet read out
  logic [2:0][4:0] batch_last;
  logic [1:0]      batch_push_index;
  logic [1:0]      batch_pop_index;
  logic [1:0]      batch_count;

  logic [6:0]   reserved;
  logic         credit_q;
  logic         read_done_q;
  logic         batch_close_q;
  logic [5:0]   batch_length_q;

  // -------------------------------------------------------------------------
  // Access arbitration
  // -------------------------------------------------------------------------

  // A read waits only when a record arrives on a full landing register, so
  // the macro enable itself depends on registers alone.
  logic         access;
  logic         do_read;
  logic         do_write;
  logic [5:0]   address;

  assign access   = em_read | land_full;
  assign do_read  = em_read & ~(land_full & land_valid);
  assign do_write = land_full & ~do_read;
  assign address  = do_read ? {read_area, read_offset} : {write_area, write_offset};

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------

  logic [255:0] read_a;
  logic [255:0] read_b;

  csu_sram_sp64x256 u_ram_a (
    .clk         (clk),
    .test_enable (test_enable),
    .ce_in       (access),
    .we_in       (do_write),
    .addr_in     (address),
    .wd_in       (land_record_q[255:0]),
    .rd_out      (read_a)
  );

  csu_sram_sp64x256 u_ram_b (
    .clk         (clk),
    .test_enable (test_enable),
    .ce_in       (access),
    .we_in       (do_write),
    .addr_in     (address),
    .wd_in       ({(512 - RECORD_BITS)'(0), land_record_q[RECORD_BITS-1:256]}),
    .rd_out      (read_b)
  );

  // -------------------------------------------------------------------------
  // Batch ring
  // -------------------------------------------------------------------------

  logic       read_last;
  logic       write_last;
  logic       close_request;
  logic       close_now;
  logic       close_short;
  logic       close_full;
  logic [5:0] padding;
  logic [5:0] short_return;

  assign read_last     = read_offset == batch_last[batch_pop_index];
  assign write_last    = write_offset == 5'd31;
  assign close_request = close | close_pending;
  assign close_now     = close_request & ~land_full;
  assign close_short   = close_now & (write_offset != 5'd0);
  assign close_full    = do_write & write_last;
  assign padding       = close_short ? 6'd32 - {1'b0, write_offset} : 6'd0;
  assign short_return  = (do_read & read_last) ? {1'b0, 5'd31 - read_offset} : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_full        <= 1'b0;
      write_area       <= 1'b0;
      write_offset     <= '0;
      read_area        <= 1'b0;
      read_offset      <= '0;
      close_pending    <= 1'b0;
      batch_last       <= '0;
      batch_push_index <= '0;
      batch_pop_index  <= '0;
      batch_count      <= '0;
      read_done_q      <= 1'b0;
      batch_close_q    <= 1'b0;
      batch_length_q   <= '0;
    end else begin
      land_full     <= land_valid | (land_full & ~do_write);
      close_pending <= close_request & land_full;
      read_done_q   <= do_read;
      batch_close_q <= close_full | close_short;

      // write pointer and batch close
      if (close_full || close_short) begin
        write_area                   <= ~write_area;
        write_offset                 <= '0;
        batch_last[batch_push_index] <= close_full ? 5'd31 : write_offset - 5'd1;
        batch_push_index             <= batch_push_index == 2'd2 ? 2'd0 : batch_push_index + 2'd1;
        batch_length_q               <= close_full ? 6'd32 : {1'b0, write_offset};
      end else if (do_write) begin
        write_offset <= write_offset + 5'd1;
      end

      // read pointer jumps to the next area after a batch
      if (do_read && read_last) begin
        read_area       <= ~read_area;
        read_offset     <= '0;
        batch_pop_index <= batch_pop_index == 2'd2 ? 2'd0 : batch_pop_index + 2'd1;
      end else if (do_read) begin
        read_offset <= read_offset + 5'd1;
      end

      batch_count <= batch_count + 2'((close_full | close_short) ? 1 : 0)
                                 - 2'((do_read & read_last) ? 1 : 0);
    end
  end

  // -------------------------------------------------------------------------
  // Reserved positions and credit
  // -------------------------------------------------------------------------

  // The grant comes late from the dispatcher, so it only picks between two
  // finished compares. The count without the grant can dip to -1 when a grant
  // and a cull meet, hence the sign bit.
  logic signed [7:0] reserved_held;
  logic        [6:0] reserved_next;

  assign reserved_held = $signed({1'b0, reserved}) - 8'(cull) - 8'(do_read)
                       - 8'(short_return) + 8'(padding);
  assign reserved_next = 7'(reserved_held + 8'(grant));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      credit_q <= 1'b0;
    end else begin
      reserved <= reserved_next;
      credit_q <= grant ? reserved_held < 8'sd63 : reserved_held < 8'sd64;
    end
  end

  // -------------------------------------------------------------------------
  // Landing and read data registers
  // -------------------------------------------------------------------------

  logic land_clk;
  logic data_clk;

  csu_clock_gate u_land_gate (
    .clk         (clk),
    .enable      (land_valid),
    .test_enable (test_enable),
    .gated_clk   (land_clk)
  );

  csu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done_q),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  logic [RECORD_BITS-1:0] read_record;

  always_ff @(posedge land_clk) land_record_q <= land_record[RECORD_BITS-1:0];

  always_ff @(posedge data_clk) read_record <= {read_b[RECORD_BITS-257:0], read_a};

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  assign credit          = credit_q;
  assign busy            = land_full;
  assign open_nonempty   = land_full | (write_offset != 5'd0);
  assign em_read_done    = read_done_q;
  assign em_read_data    = {(512 - RECORD_BITS)'(0), read_record};
  assign em_batch_close  = batch_close_q;
  assign em_batch_length = batch_length_q;

  // -------------------------------------------------------------------------
  // Simulation checks
  // -------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The synchronised reset starts unknown, so the checks wait until it has
  // been seen asserted once.
  bit reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (do_read && batch_count == 2'd0)
        $error("face %0d: read with no closed batch", FACE);
      if ((close_full || close_short) && batch_count == 2'd3 && !(do_read && read_last))
        $error("face %0d: fourth closed batch", FACE);
      if (reserved_next > 7'd96)
        $error("face %0d: reserved count %0d out of range", FACE, reserved_next);
      if (grant && !credit_q)
        $error("face %0d: grant without credit", FACE);
    end
  end
`endif

endmodule
