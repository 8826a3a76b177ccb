// ===========================================================================
// tb_cache_emitter.sv  Testbench of the six plane caches and the emitter
// ===========================================================================

`timescale 1ns / 1ps

module tb_cache_emitter #(
  parameter int QUEUE_DEPTH = 8
);

  // -------------------------------------------------------------------------
  // Options
  // -------------------------------------------------------------------------

  // mode: random (protocol checks), even (rate, six faces), share (one face
  // takes the share given in percent, the rest spread evenly)
  string mode;
  int    seed;
  int    cycles;
  int    lanes;
  int    share;
  int    cull_percent;
  int    ready_percent;
  int    flush_percent;
  int    rate_min_tenths;
  int    rate_max_tenths;
  int    trace;
  int    latency;
  string inject;
  int    trace_from;
  longint cycle_count = 0;
  int     drain_cycles;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  logic [5:0]        grant;
  logic [5:0]        cull;
  logic [5:0]        land_valid;
  logic [511:0]      land_record [6];
  logic [5:0]        close;
  logic [5:0]        credit;
  logic [5:0]        busy;
  logic [5:0]        open_nonempty;

  logic [5:0]        read;
  logic [5:0]        read_done;
  logic [5:0][511:0] read_data;
  logic [5:0]        batch_close;
  logic [5:0][5:0]   batch_length;

  logic              rec_valid;
  logic              rec_ready;
  logic [511:0]      rec_data;
  logic              record_sent;

  always #1 clk = ~clk;

  for (genvar f = 0; f < 6; f++) begin : g_face
    csu_plane_cache #(.FACE(f)) u_cache (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (1'b0),
      .grant           (grant[f]),
      .cull            (cull[f]),
      .land_valid      (land_valid[f]),
      .land_record     (land_record[f]),
      .close           (close[f]),
      .credit          (credit[f]),
      .busy            (busy[f]),
      .open_nonempty   (open_nonempty[f]),
      .em_read         (read[f]),
      .em_read_done    (read_done[f]),
      .em_read_data    (read_data[f]),
      .em_batch_close  (batch_close[f]),
      .em_batch_length (batch_length[f])
    );
  end

  csu_emitter #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_emitter (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .read         (read),
    .read_done    (read_done),
    .read_data    (read_data),
    .batch_close  (batch_close),
    .batch_length (batch_length),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .record_sent  (record_sent)
  );

  // cache internals seen by the ring and credit checks
  logic [5:0]      cache_read;
  logic [5:0]      cache_write;
  logic [5:0][5:0] cache_address;
  logic [5:0]      cache_close;
  logic [5:0][5:0] cache_padding;

  for (genvar f = 0; f < 6; f++) begin : g_probe
    assign cache_read[f]    = g_face[f].u_cache.access & g_face[f].u_cache.do_read;
    assign cache_write[f]   = g_face[f].u_cache.access & g_face[f].u_cache.do_write;
    assign cache_address[f] = g_face[f].u_cache.address;
    assign cache_close[f]   = g_face[f].u_cache.close_short | g_face[f].u_cache.close_full;
    assign cache_padding[f] = g_face[f].u_cache.padding;
  end

  // -------------------------------------------------------------------------
  // Checking state
  // -------------------------------------------------------------------------

  int errors = 0;

  // Per-face rings stand in for arrays of queues, which the simulator does
  // not update correctly when indexed inside a task.
  logic [511:0] arrived [6][256];      // records landed, not yet in a batch
  int           arrived_head [6];
  int           arrived_tail [6];
  logic [511:0] expected [$];          // records of closed batches, in order
  int           short_expected [6];    // open batch size at the close pulse, -1 if none
  int           closed_lengths [6][4]; // closed batches not yet read out
  int           closed_head [6];
  int           closed_tail [6];
  int           batch_reads [6];
  int           model_reserved [6];
  int           physical [6];          // granted, not culled, not yet read
  bit           unread [6][64];
  bit [5:0]     credit_expected;
  bit           credit_known = 1'b0;

  longint       sequence_number = 0;
  longint       records_landed  = 0;
  longint       records_sent    = 0;
  longint       window_cycles   = 0;
  longint       window_sent     = 0;
  longint       idle_no_batch   = 0;
  longint       idle_starved    = 0;
  longint       reads_refused   = 0;
  bit           measuring       = 1'b0;

  logic         last_valid;
  logic         last_ready;
  logic [511:0] last_data;
  logic         expect_sent;

  function automatic int unbatched();
    int total = 0;
    for (int f = 0; f < 6; f++) total += arrived_tail[f] - arrived_head[f];
    return total;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  // -------------------------------------------------------------------------
  // Stimulus: dispatcher model with zero lane latency
  // -------------------------------------------------------------------------

  logic [5:0] head_mask = '0;
  bit         offering  = 1'b1;
  bit         flushing  = 1'b0;

  function automatic logic [5:0] new_mask();
    logic [5:0] mask;
    int         face_a;
    int         face_b;
    if (mode == "random") begin
      mask = 6'($urandom_range(1, 63));
      if ($urandom_range(0, 99) < 60) mask = 6'(1) << $urandom_range(0, 5);
    end else if (mode == "share") begin
      face_a = ($urandom_range(0, 99) < share) ? 0 : $urandom_range(1, 5);
      mask   = 6'(1) << face_a;
    end else begin
      // even: 1.2 faces a triangle, all faces alike
      face_a = $urandom_range(0, 5);
      mask   = 6'(1) << face_a;
      if ($urandom_range(0, 9) < 2) begin
        face_b = (face_a + $urandom_range(1, 5)) % 6;
        mask   = mask | (6'(1) << face_b);
      end
    end
    return mask;
  endfunction

  function automatic logic [511:0] new_record(int face);
    logic [511:0] record;
    for (int w = 0; w < 16; w++) record[32 * w +: 32] = $urandom;
    record[31:0]  = 32'(sequence_number);
    record[34:32] = 3'(face);
    record[511:483] = '0;
    sequence_number++;
    return record;
  endfunction

  // lane delay line, one slot a cycle
  bit           lane_valid  [64][6];
  bit           lane_cull   [64][6];
  logic [511:0] lane_record [64][6];
  int           lane_busy   = 0;
  longint       drive_cycle = 0;

  // what the lanes meant to deliver; differs from the ports only under +inject
  bit           sent_valid  [6];
  logic [511:0] sent_record [6];
  bit           injected    = 1'b0;

  task automatic drive();
    int lanes_left;
    int slot;
    grant      = '0;
    cull       = '0;
    land_valid = '0;
    close      = '0;
    drive_cycle++;
    for (int f = 0; f < 6; f++) sent_valid[f] = 1'b0;

    if (mode == "random") rec_ready = $urandom_range(0, 99) < ready_percent;
    else                  rec_ready = 1'b1;

    // flush: no new triangles, then one close pulse once nothing is in flight
    if (flushing && head_mask == '0 && lane_busy == 0 && busy == '0) begin
      close    = '1;
      flushing = 1'b0;
      for (int f = 0; f < 6; f++)
        short_expected[f] = (arrived_tail[f] == arrived_head[f]) ? -1 : arrived_tail[f] - arrived_head[f];
      return;
    end

    if (head_mask == '0 && offering && !flushing) begin
      if (mode != "random" || $urandom_range(0, 99) < 85) head_mask = new_mask();
    end

    lanes_left = lanes;
    slot       = int'((drive_cycle + longint'(latency)) % 64);
    for (int f = 0; f < 6; f++) begin
      if (head_mask[f] && lanes_left > 0) begin
        if (!credit[f] && inject != "nocredit") break;
        grant[f]     = 1'b1;
        head_mask[f] = 1'b0;
        lanes_left--;
        lane_busy++;
        lane_valid[slot][f] = 1'b1;
        lane_cull[slot][f]  = $urandom_range(0, 99) < cull_percent;
        if (!lane_cull[slot][f]) lane_record[slot][f] = new_record(f);
      end
    end

    slot = int'(drive_cycle % 64);
    for (int f = 0; f < 6; f++) begin
      if (lane_valid[slot][f]) begin
        cull[f]       = lane_cull[slot][f];
        land_valid[f] = !lane_cull[slot][f];
        if (!lane_cull[slot][f]) land_record[f] = lane_record[slot][f];
        sent_valid[f]  = land_valid[f];
        sent_record[f] = land_record[f];
        if (land_valid[f] && !injected && drive_cycle > 1000) begin
          if (inject == "corrupt") begin
            land_record[f][300] = ~land_record[f][300];
            injected = 1'b1;
          end else if (inject == "drop") begin
            land_valid[f] = 1'b0;
            injected      = 1'b1;
          end
        end
        lane_valid[slot][f] = 1'b0;
        lane_busy--;
      end
    end

    if (mode == "random" && !flushing && offering && $urandom_range(0, 999) < flush_percent)
      flushing = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Checks at each clock edge
  // -------------------------------------------------------------------------

  task automatic check();
    cycle_count++;
    if (trace > 0 && cycle_count >= trace_from) begin
      trace--;
      $display("%0t grant=%b land=%b credit=%b busy=%b read=%b done=%b close=%b valid=%b ready=%b data=%0d",
               $time, grant, land_valid, credit, busy, read, read_done, batch_close,
               rec_valid, rec_ready, rec_data[31:0]);
    end

    // credit is registered: compare with the model of the last cycle
    if (credit_known && credit != credit_expected)
      fail($sformatf("credit %b, expected %b", credit, credit_expected));

    for (int f = 0; f < 6; f++) begin
      int short_return = 0;

      // ring: no write over an unread record, no read of an empty position
      if (cache_write[f]) begin
        if (unread[f][cache_address[f]])
          fail($sformatf("face %0d: write over unread position %0d", f, cache_address[f]));
        unread[f][cache_address[f]] = 1'b1;
      end
      if (cache_read[f]) begin
        if (!unread[f][cache_address[f]])
          fail($sformatf("face %0d: read of empty position %0d", f, cache_address[f]));
        unread[f][cache_address[f]] = 1'b0;
        if (closed_head[f] == closed_tail[f]) begin
          fail($sformatf("face %0d: read with no closed batch", f));
        end else begin
          batch_reads[f]++;
          if (batch_reads[f] == closed_lengths[f][closed_head[f] % 4]) begin
            short_return = 32 - closed_lengths[f][closed_head[f] % 4];
            closed_head[f]++;
            batch_reads[f] = 0;
          end
        end
      end

      // reserved positions after this cycle, as spec 3.4 counts them
      model_reserved[f] += int'(grant[f]) - int'(cull[f]) - int'(cache_read[f]) - short_return;
      if (cache_close[f]) model_reserved[f] += int'(cache_padding[f]);
      credit_expected[f] = model_reserved[f] < 64;

      physical[f] += int'(grant[f]) - int'(cull[f]) - int'(cache_read[f]);
      if (physical[f] > 64) fail($sformatf("face %0d: %0d positions reserved", f, physical[f]));

      if (sent_valid[f]) begin
        arrived[f][arrived_tail[f] % 256] = sent_record[f];
        arrived_tail[f]++;
        records_landed++;
      end
    end
    credit_known = 1'b1;

    // batch closes: full batches or exactly the records before a close pulse
    for (int f = 0; f < 6; f++) begin
      if (batch_close[f]) begin
        int length = int'(batch_length[f]);
        if (length < 1 || length > 32) begin
          fail($sformatf("face %0d: batch length %0d", f, length));
        end else begin
          if (length < 32 && short_expected[f] != length)
            fail($sformatf("face %0d: short batch of %0d, expected %0d", f, length, short_expected[f]));
          if (length == 32 && short_expected[f] >= 32) short_expected[f] -= 32;
          else                                         short_expected[f] = -1;
          if (length > arrived_tail[f] - arrived_head[f]) begin
            fail($sformatf("face %0d: batch of %0d with %0d records landed", f, length,
                           arrived_tail[f] - arrived_head[f]));
          end else begin
            for (int k = 0; k < length; k++) begin
              expected.push_back(arrived[f][arrived_head[f] % 256]);
              arrived_head[f]++;
            end
          end
          if (closed_tail[f] - closed_head[f] == 3) fail($sformatf("face %0d: fourth closed batch", f));
          closed_lengths[f][closed_tail[f] % 4] = length;
          closed_tail[f]++;
        end
      end
    end

    // record port
    if (expect_sent != record_sent) fail("record_sent does not follow the transfer");
    expect_sent = rec_valid & rec_ready;

    if (last_valid && !last_ready && (!rec_valid || rec_data != last_data))
      fail("record not held while rec_ready was low");
    last_valid = rec_valid;
    last_ready = rec_ready;
    last_data  = rec_data;

    if (rec_valid && rec_ready) begin
      records_sent++;
      if (expected.size() == 0) begin
        fail($sformatf("record %0d sent that no closed batch holds", rec_data[31:0]));
      end else begin
        logic [511:0] head = expected.pop_front();
        if (rec_data != head)
          fail($sformatf("record %0d (face %0d) sent, expected %0d (face %0d)",
                         rec_data[31:0], rec_data[34:32], head[31:0], head[34:32]));
      end
    end

    if (measuring) begin
      window_cycles++;
      if (rec_valid && rec_ready) window_sent++;
      for (int f = 0; f < 6; f++)
        if (read[f] && !cache_read[f]) reads_refused++;
      if (!rec_valid) begin
        if (!u_emitter.state.active[u_emitter.state.current]) idle_no_batch++;
        else                                                  idle_starved++;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("mode=%s", mode))             mode = "random";
    if (!$value$plusargs("seed=%d", seed))             seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))         cycles = 20000;
    if (!$value$plusargs("lanes=%d", lanes))           lanes = 2;
    if (!$value$plusargs("share=%d", share))           share = 100;
    if (!$value$plusargs("cull=%d", cull_percent))     cull_percent = (mode == "random") ? 20 : 0;
    if (!$value$plusargs("ready=%d", ready_percent))   ready_percent = 70;
    if (!$value$plusargs("flush=%d", flush_percent))   flush_percent = 3;
    if (!$value$plusargs("rate_min=%d", rate_min_tenths)) rate_min_tenths = 0;
    if (!$value$plusargs("rate_max=%d", rate_max_tenths)) rate_max_tenths = 1000;
    if (!$value$plusargs("trace=%d", trace))           trace = 0;
    if (!$value$plusargs("latency=%d", latency))       latency = 27;
    if (!$value$plusargs("inject=%s", inject))         inject = "none";
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
    void'($urandom(seed));

    for (int f = 0; f < 6; f++) begin
      short_expected[f] = -1;
      land_record[f]    = '0;
    end
    grant = '0; cull = '0; land_valid = '0; close = '0; rec_ready = 1'b0;
    last_valid = 1'b0; last_ready = 1'b0; last_data = '0; expect_sent = 1'b0;

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    fork
      forever begin
        @(posedge clk);
        check();
      end
    join_none

    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (c == cycles / 5) measuring = 1'b1;
      drive();
    end

    measuring = 1'b0;

    // drain: stop offering, flush, take every record
    offering = 1'b0;
    flushing = 1'b1;
    mode     = "drain";
    drain_cycles = 0;
    while (drain_cycles < 4000 && (flushing || expected.size() != 0 || rec_valid || unbatched() != 0 || lane_busy != 0
                                   || busy != '0 || head_mask != '0 || read != '0)) begin
      @(negedge clk);
      drive();
      drain_cycles++;
    end
    if (drain_cycles == 4000) fail("drain did not finish in 4000 cycles");
    @(negedge clk);
    drive();
    repeat (20) begin
      @(negedge clk);
      drive();
    end

    for (int f = 0; f < 6; f++)
      if (arrived_tail[f] != arrived_head[f])
        fail($sformatf("face %0d: %0d records never closed", f, arrived_tail[f] - arrived_head[f]));
    if (expected.size() != 0) begin
      fail($sformatf("%0d records never sent", expected.size()));
      $display("emitter current=%0d active=%b face=%p length=%p confirmed=%p taken=%p reserved=%p filled=%p request=%b batches=%0d",
               u_emitter.state.current, u_emitter.state.active, u_emitter.state.face, u_emitter.state.length,
               u_emitter.state.confirmed, u_emitter.state.taken, u_emitter.state.reserved, u_emitter.state.filled,
               u_emitter.state.request, u_emitter.state.batch_count);
    end
    if (records_sent != records_landed)
      fail($sformatf("%0d records landed, %0d sent", records_landed, records_sent));

    $display("RESULT mode=%s seed=%0d cycles=%0d landed=%0d sent=%0d", mode, seed, cycles,
             records_landed, records_sent);
    if (window_cycles == 0 && (rate_min_tenths > 0 || rate_max_tenths < 1000))
      fail("no cycles measured for the rate check");
    if (window_cycles > 0) begin
      int tenths;
      tenths = int'((window_sent * 1000) / window_cycles);
      $display("RATE %0d.%0d%% of %0d cycles carried a record", tenths / 10, tenths % 10, window_cycles);
      $display("IDLE %0d cycles with no closed batch, %0d with the current batch not yet read, %0d reads refused",
               idle_no_batch, idle_starved, reads_refused);
      if (tenths < rate_min_tenths)
        fail($sformatf("rate %0d.%0d%% below %0d.%0d%%", tenths / 10, tenths % 10,
                       rate_min_tenths / 10, rate_min_tenths % 10));
      if (tenths > rate_max_tenths)
        fail($sformatf("rate %0d.%0d%% above %0d.%0d%%", tenths / 10, tenths % 10,
                       rate_max_tenths / 10, rate_max_tenths % 10));
    end
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
