// ===========================================================================
// csu_tri_buffer.sv  Triangle FIFO, operand register and delay line
// ===========================================================================

module csu_tri_buffer
  import csu_classify_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          tri_valid,
  input  logic [319:0]                  tri_data,
  output logic                          tri_ready,
  input  logic                          accept_enable,

  input  logic                          advance,
  output logic [287:0]                  operand,
  output logic [CSU_CLASSIFY_DEPTH-1:0] classify_enable,
  output logic                          head_valid,
  output logic [319:0]                  head_data,

  output logic                          accepted,
  output logic                          empty
);

  // Delay stages run beside the operand register and each classifier stage
  localparam int DELAY_STAGES = CSU_CLASSIFY_DEPTH + 1;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // The port registers stay on the ungated tree to hold the port timing
  logic         in_valid;
  logic [319:0] in_data;

  always_ff @(posedge clk) begin
    in_data <= tri_data;
  end

  // accepted is a copy of in_valid for the counters, away from the buffer's
  // own heavy loads on in_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      in_valid <= tri_valid & tri_ready;
      accepted <= tri_valid & tri_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Occupancy counts the input register and the stored entries. Reads are
  // taken off one cycle late to keep the advance out of this path, which
  // only makes the count one high for a cycle.
  logic [6:0] occupancy;
  logic [6:0] occupancy_held;
  logic [6:0] occupancy_taken;
  logic       read;
  logic       read_q;
  logic       room_after_accept;
  logic       room_after_hold;
  logic       room_next;

  // tri_valid only selects between counts prepared from registers
  assign occupancy_held  = occupancy - 7'(read_q);
  assign occupancy_taken = occupancy + 7'(!read_q);

  always_comb begin
    if (read_q) begin
      room_after_accept = (occupancy <= 7'd63);
      room_after_hold   = (occupancy <= 7'd64);
    end else begin
      room_after_accept = (occupancy <= 7'd62);
      room_after_hold   = (occupancy <= 7'd63);
    end
  end

  assign room_next = (tri_valid & tri_ready) ? room_after_accept : room_after_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 7'd0;
      read_q    <= 1'b0;
      tri_ready <= 1'b0;
    end else begin
      occupancy <= (tri_valid & tri_ready) ? occupancy_taken : occupancy_held;
      read_q    <= read;
      tri_ready <= accept_enable & room_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored;
  logic         stored_any;
  logic [319:0] read_data;

  assign read = advance & stored_any;

  // The stored count also takes its reads off a cycle late, so only the
  // nonempty flag depends on this cycle's advance. The true count is
  // stored - read_q.
  logic more_than_one;
  logic exactly_one;

  assign more_than_one = read_q ? (stored >= 7'd3) : (stored >= 7'd2);
  assign exactly_one   = read_q ? (stored == 7'd2) : (stored == 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      stored        <= 7'd0;
      stored_any    <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (in_valid & !read_q) begin
        stored <= stored + 7'd1;
      end else if (read_q & !in_valid) begin
        stored <= stored - 7'd1;
      end
      stored_any <= in_valid | more_than_one | (exactly_one & !read);
    end
  end

  // Bank b holds triangle bits [64b+63:64b]
  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    csu_sram_tp64x64 u_ram (
      .clk          (clk),
      .test_enable  (test_enable),
      .read_enable  (read),
      .read_addr    (read_pointer),
      .read_data    (read_data[64*bank +: 64]),
      .write_enable (in_valid),
      .write_addr   (write_pointer),
      .write_data   (in_data[64*bank +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  // Stage 0 is the macro read data, stage k the operand register or the
  // classifier stage k and the delay stage beside it
  logic [DELAY_STAGES:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[DELAY_STAGES-1:0], stored_any};
    end
  end

  for (genvar stage = 0; stage < CSU_CLASSIFY_DEPTH; stage++) begin : g_classify_enable
    assign classify_enable[stage] = advance & stage_valid[stage + 1];
  end

  assign head_valid = stage_valid[DELAY_STAGES];

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------

  logic operand_clk;

  csu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= read_data[287:0];
  end

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  logic [319:0] delay_data [DELAY_STAGES + 1];

  assign delay_data[0] = read_data;

  for (genvar stage = 1; stage <= DELAY_STAGES; stage++) begin : g_delay
    logic stage_clk;

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & stage_valid[stage - 1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    logic [319:0] data;

    always_ff @(posedge stage_clk) begin
      data <= delay_data[stage - 1];
    end

    assign delay_data[stage] = data;
  end

  assign head_data = delay_data[DELAY_STAGES];

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign empty = !in_valid & !stored_any & !(|stage_valid);

endmodule
