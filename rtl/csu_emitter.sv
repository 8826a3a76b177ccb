// ===========================================================================
// csu_emitter.sv  Batch reader and record port
// ===========================================================================

module csu_emitter #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  output logic [5:0]           read,
  input  logic [5:0]           read_done,
  input  logic [5:0][511:0]    read_data,
  input  logic [5:0]           batch_close,
  input  logic [5:0][5:0]      batch_length,

  output logic                 rec_valid,
  input  logic                 rec_ready,
  output logic [511:0]         rec_data,
  output logic                 record_sent
);

  // Record bits [511:483] are zero in both record formats and are not kept.
  localparam int RECORD_BITS = 483;
  localparam int BATCH_SLOTS = 18;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);

  typedef logic [COUNT_WIDTH-1:0] count_t;
  typedef logic [INDEX_WIDTH-1:0] index_t;

  // -------------------------------------------------------------------------
  // Control state
  // -------------------------------------------------------------------------

  // Two streams take turns: the current one feeds the record port and the
  // other one reads the next closed batch ahead of it.
  typedef struct packed {
    logic                  current;
    logic [1:0]            active;
    logic [1:0][2:0]       face;
    logic [1:0]            upper;
    logic [1:0][5:0]       length;
    logic [1:0][5:0]       confirmed;
    logic [1:0][5:0]       taken;
    logic [1:0]            request;
    logic [1:0]            request_d;
    logic [1:0]            arrive;
    logic [1:0]            staged;
    logic [1:0][COUNT_WIDTH-1:0] reserved;
    logic [1:0][COUNT_WIDTH-1:0] filled;
    logic [1:0][INDEX_WIDTH-1:0] write_index;
    logic [1:0][INDEX_WIDTH-1:0] read_index;
    logic [5:0]            read;
    logic                  out_valid;
    logic                  sent;
    logic [4:0]            batch_head;
    logic [4:0]            batch_tail;
    logic [4:0]            batch_count;
  } control_t;

  control_t state;
  control_t next_state [2];

  logic [BATCH_SLOTS-1:0][2:0] batch_face;
  logic [BATCH_SLOTS-1:0][5:0] batch_size;

  function automatic index_t next_index(index_t index);
    return (32'(index) == QUEUE_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [4:0] batch_slot(logic [4:0] base, logic [2:0] offset);
    logic [5:0] sum;
    sum = 6'(base) + 6'(offset);
    return (sum >= 6'(BATCH_SLOTS)) ? 5'(sum - 6'(BATCH_SLOTS)) : sum[4:0];
  endfunction

  // -------------------------------------------------------------------------
  // Closed batches in closing order
  // -------------------------------------------------------------------------

  // Batches closing in one cycle are queued in face order.
  logic [5:0][2:0] close_rank;
  logic [2:0]      close_total;

  always_comb begin
    close_total = '0;
    for (int f = 0; f < 6; f++) begin
      close_rank[f] = close_total;
      close_total   = close_total + 3'(batch_close[f]);
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 6; f++) begin
      if (batch_close[f]) begin
        batch_face[batch_slot(state.batch_tail, close_rank[f])] <= 3'(f);
        batch_size[batch_slot(state.batch_tail, close_rank[f])] <= batch_length[f];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Next state, once for each value of rec_ready
  // -------------------------------------------------------------------------

  // An empty queue passes the staged record straight to the port register,
  // which saves one cycle of the read loop and so one queue entry.
  logic queue_empty;
  logic cand_valid;

  assign queue_empty = state.filled[state.current] == '0;
  assign cand_valid  = ~queue_empty | state.staged[state.current];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      control_t   s;
      control_t   n;
      logic       pop;
      logic       batch_end;
      logic       assign_valid;
      logic       target;
      logic [1:0] done;
      logic [1:0] refused;
      logic [1:0] issue;
      logic [1:0] wait_face;
      logic [1:0][5:0] confirmed_now;
      logic [1:0][5:0] remaining;
      logic [1:0][COUNT_WIDTH-1:0] reserved_after;
      logic [5:0] taken_now;

      s = state;
      n = state;

      // output register
      pop         = cand_valid & (~s.out_valid | r[0]);
      n.out_valid = cand_valid | (s.out_valid & ~r[0]);
      n.sent      = s.out_valid & r[0];
      taken_now   = s.taken[s.current] + 6'(pop);
      batch_end   = pop & (taken_now == s.length[s.current]);

      // read confirmations, one cycle after each request
      for (int t = 0; t < 2; t++) begin
        done[t]          = s.request_d[t] & read_done[s.face[t]];
        refused[t]       = s.request_d[t] & ~read_done[s.face[t]];
        confirmed_now[t] = s.confirmed[t] + 6'(done[t]);
      end

      // queues and read issue
      for (int t = 0; t < 2; t++) begin
        logic popped;
        logic passed;
        logic written;
        logic removed;
        popped  = pop & (s.current == 1'(t));
        passed  = popped & (s.filled[t] == '0);
        written = s.staged[t] & ~passed;
        removed = popped & ~passed;

        n.filled[t]      = s.filled[t] + count_t'(written) - count_t'(removed);
        n.write_index[t] = written ? next_index(s.write_index[t]) : s.write_index[t];
        n.read_index[t]  = removed ? next_index(s.read_index[t]) : s.read_index[t];

        reserved_after[t] = s.reserved[t] - count_t'(refused[t]) - count_t'(popped);
        remaining[t]      = s.length[t] - confirmed_now[t] - 6'(s.request[t]);

        // The next batch of the current face waits for the current reads.
        wait_face[t] = (s.current != 1'(t)) & s.active[s.current]
                     & (s.face[s.current] == s.face[t])
                     & (confirmed_now[s.current] != s.length[s.current]);

        issue[t] = s.active[t] & ~wait_face[t] & (remaining[t] != '0)
                 & (32'(reserved_after[t]) < QUEUE_DEPTH);

        n.request[t]   = issue[t];
        n.request_d[t] = s.request[t];
        n.confirmed[t] = confirmed_now[t];
        n.arrive[t]    = done[t];
        n.staged[t]    = s.arrive[t];
        n.reserved[t]  = reserved_after[t] + count_t'(issue[t]);
      end

      for (int f = 0; f < 6; f++)
        n.read[f] = (issue[0] & (s.face[0] == 3'(f))) | (issue[1] & (s.face[1] == 3'(f)));

      // end of the current batch at the output register
      n.taken[s.current] = taken_now;
      if (batch_end) begin
        n.active[s.current]    = 1'b0;
        n.taken[s.current]     = '0;
        n.confirmed[s.current] = '0;
        n.current              = ~s.current;
      end

      // next closed batch to a free stream, the current one first
      assign_valid = (s.batch_count != '0) & ~(s.active[0] & s.active[1]);
      target       = s.active[s.current] ? ~s.current : s.current;
      if (assign_valid) begin
        n.active[target]    = 1'b1;
        n.face[target]      = batch_face[s.batch_head];
        n.upper[target]     = batch_face[s.batch_head] >= 3'd3;
        n.length[target]    = batch_size[s.batch_head];
        n.confirmed[target] = '0;
        n.taken[target]     = '0;
      end

      n.batch_head  = assign_valid ? batch_slot(s.batch_head, 3'd1) : s.batch_head;
      n.batch_tail  = batch_slot(s.batch_tail, close_total);
      n.batch_count = s.batch_count + 5'(close_total) - 5'(assign_valid);

      next_state[r] = n;
    end
  end

  // rec_ready reaches every control flop through the final mux alone
  always_ff @(posedge clk) begin
    if (!rst_n) state <= '0;
    else        state <= rec_ready ? next_state[1] : next_state[0];
  end

  // -------------------------------------------------------------------------
  // Read data selection
  // -------------------------------------------------------------------------

  // Stage one picks the face within each group of three, stage two the group
  // as the record is written into its queue.
  logic [1:0][1:0][RECORD_BITS-1:0] group_data;
  logic [1:0][RECORD_BITS-1:0]      staged_data;

  for (genvar t = 0; t < 2; t++) begin : g_stream
    for (genvar g = 0; g < 2; g++) begin : g_group
      logic         group_clk;
      logic [RECORD_BITS-1:0] group_next;

      always_comb begin
        group_next = '0;
        for (int k = 0; k < 3; k++)
          group_next |= {RECORD_BITS{state.face[t] == 3'(3 * g + k)}}
                      & read_data[3 * g + k][RECORD_BITS-1:0];
      end

      csu_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (state.arrive[t] & (state.upper[t] == 1'(g))),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      logic [RECORD_BITS-1:0] group_q;

      always_ff @(posedge group_clk) group_q <= group_next;

      assign group_data[t][g] = group_q;
    end

    assign staged_data[t] = state.upper[t] ? group_data[t][1] : group_data[t][0];
  end

  // -------------------------------------------------------------------------
  // Record queues
  // -------------------------------------------------------------------------

  logic [1:0][QUEUE_DEPTH-1:0][RECORD_BITS-1:0] queue;

  for (genvar t = 0; t < 2; t++) begin : g_queue
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic entry_clk;

      csu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (state.staged[t] & (32'(state.write_index[t]) == e)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      logic [RECORD_BITS-1:0] entry_q;

      always_ff @(posedge entry_clk) entry_q <= staged_data[t];

      assign queue[t][e] = entry_q;
    end
  end

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------

  // The port register runs on the free clock, so holding is a data mux.
  logic [RECORD_BITS-1:0] cand_data;
  logic [RECORD_BITS-1:0] hold_data;
  logic [RECORD_BITS-1:0] out_data;

  assign cand_data = queue_empty ? staged_data[state.current]
                                 : queue[state.current][state.read_index[state.current]];
  assign hold_data = state.out_valid ? out_data : cand_data;

  always_ff @(posedge clk) out_data <= rec_ready ? cand_data : hold_data;

  // A copy of out_valid drives the pin alone, to keep the port path short.
  logic port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) port_valid <= 1'b0;
    else        port_valid <= rec_ready ? next_state[1].out_valid : next_state[0].out_valid;
  end

  assign read        = state.read;
  assign rec_valid   = port_valid;
  assign rec_data    = {(512 - RECORD_BITS)'(0), out_data};
  assign record_sent = state.sent;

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
      if (32'(state.batch_count) + 32'(close_total) > BATCH_SLOTS)
        $error("closed batch queue overflow");
      for (int t = 0; t < 2; t++)
        if (state.staged[t] && 32'(state.filled[t]) >= QUEUE_DEPTH)
          $error("stream %0d queue overflow", t);
    end
  end
`endif

endmodule
