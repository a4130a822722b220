// Self-checking top-level testbench of shofar_smd
module shofar_smd_tb;
  import shofar_model::*;

  localparam bit [3:0] NODE_ID = 4'h5;
  localparam bit [3:0] BENCH_ID = 4'h0;

  typedef struct packed {
    bit [255:0] data;
    bit [31:0] keep;
    bit last;
  } bucket_beat_t;

  typedef struct packed {
    bit [127:0] record;
    bit last;
  } record_item_t;

  typedef struct packed {
    bit [31:0] header;
    bit [31:0] data;
  } packet_t;

  typedef struct packed {
    bit [31:0] header;
    bit [31:0] data;
    longint cycle;
  } timed_packet_t;

  // clocks and resets
  real core_period = 1.0;
  real ring_period = 10.0;
  real ring_phase = 0.37;
  real test_period = 2.5;
  bit core_enable = 0;
  bit ring_enable = 0;
  bit test_enable = 0;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic test_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  // design ports
  logic [127:0] record_in_tdata = '0;
  logic record_in_tvalid = 0;
  logic record_in_tlast = 0;
  logic record_in_tready;
  logic [255:0] stage_out_tdata;
  logic stage_out_tvalid;
  logic stage_out_tready = 0;
  logic stage_out_tlast;
  logic [5:0] stage_out_tdest;
  logic [31:0] stage_out_tkeep;
  logic [255:0] bucket_in_tdata = '0;
  logic bucket_in_tvalid = 0;
  logic bucket_in_tready;
  logic bucket_in_tlast = 0;
  logic [31:0] bucket_in_tkeep = '0;
  logic [127:0] sorted_out_tdata;
  logic sorted_out_tvalid;
  logic sorted_out_tready = 0;
  logic sorted_out_tlast;
  logic [31:0] duplicate_out_tdata;
  logic duplicate_out_tvalid;
  logic duplicate_out_tready = 0;
  logic duplicate_out_tlast;
  logic [3:0] duplicate_out_tkeep;
  logic [511:0] channel_in_data = '0;
  logic [15:0] channel_in_side = '0;
  logic [511:0] channel_out_data;
  logic [15:0] channel_out_side;
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [3:0] ring_node_id = NODE_ID;
  logic test_mode = 0;
  logic scan_enable = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  shofar_smd dut (.*);

  // bench state
  string test_name = "workload";
  string then_name = "";
  int unsigned seed = 1;
  int errors = 0;
  random_source rng;
  binner_model binner;
  bucket_model buckets;
  record_item_t record_queue [$];
  bucket_beat_t bucket_queue [$];
  bucket_beat_t dma_store [BUCKETS][$];
  packet_t ring_send_queue [$];
  timed_packet_t forward_expected [$];
  packet_t responses [$];
  bit [31:0] next_index = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  bit core_checking = 0;
  bit ring_checking = 0;
  bit source_hold = 1;
  bit ring_hold = 1;
  bit flush_armed = 0;
  bit oversize_seen = 0;
  int unsigned records_accepted = 0;
  int reset_edges = 0;
  int record_gap_percent = 0;
  int bucket_gap_percent = 0;
  int ring_gap_percent = 0;
  int ready_percent [3] = '{100, 100, 100};
  int ready_run [3] = '{1, 1, 1};

  // one-bucket run timing
  bit watch_run = 0;
  int run_beats = 0;
  realtime run_accept_times [$];
  realtime run_burst_times [$];

  // BIST window: handshakes there are logged, not modelled
  bit bist_window = 0;
  realtime bist_accept_times [$];

  // measurements
  bit measure_ingest = 0;
  bit ingest_started = 0;
  int unsigned ingest_cycles = 0;
  int unsigned ingest_records = 0;
  bit measure_buckets = 0;
  longint bucket_end_cycles [$];
  int sorted_seen = 0;
  int records_total = 0;
  int stage_total = 0;
  int duplicate_total = 0;
  int response_total = 0;
  int channel_latency = -1;
  bit channel_latency_bad = 0;

  // Errors
  task automatic error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 40) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endtask

  // Clocks
  initial begin
    wait (core_enable);
    forever
      #(core_period / 2) core_clk = !core_clk;
  end

  initial begin
    wait (ring_enable);
    #(ring_phase);
    forever
      #(ring_period / 2) ring_clk = !ring_clk;
  end

  initial begin
    wait (test_enable);
    forever
      #(test_period / 2) test_clk = !test_clk;
  end

  // Output ready patterns
  int ready_left [3] = '{0, 0, 0};
  bit ready_state [3] = '{1, 1, 1};

  always @(posedge core_clk) begin
    for (int output_number = 0; output_number < 3; output_number++) begin
      if (ready_left[output_number] > 0) begin
        ready_left[output_number]--;
      end else begin
        ready_state[output_number] = rng.chance(ready_percent[output_number]);
        ready_left[output_number] = rng.below(ready_run[output_number]);
      end
    end
    stage_out_tready <= ready_state[0];
    sorted_out_tready <= ready_state[1];
    duplicate_out_tready <= ready_state[2];
  end

  // Pass-through
  logic [527:0] channel_history [5];
  int channel_edges = 0;

  always @(posedge core_clk) begin
    logic [527:0] seen;
    int matched;
    core_cycle++;
    for (int depth = 4; depth > 0; depth--)
      channel_history[depth] = channel_history[depth - 1];
    channel_history[0] = {channel_in_side, channel_in_data};
    seen = {channel_out_side, channel_out_data};
    channel_edges++;
    if (channel_edges > 5) begin
      matched = -1;
      for (int depth = 0; depth < 5; depth++)
        if (seen == channel_history[depth] && matched < 0)
          matched = depth;
      if (matched != 2 && !channel_latency_bad) begin
        error($sformatf("channel_out does not show channel_in of two edges before (matches depth %0d)", matched));
        channel_latency_bad = 1;
      end
      if (channel_latency < 0 || matched != 2)
        channel_latency = matched;
    end

    // About half of the 528 bits toggle every cycle.
    for (int word = 0; word < 16; word++)
      channel_in_data[32 * word +: 32] <= channel_in_data[32 * word +: 32] ^ rng.next();
    channel_in_side <= channel_in_side ^ 16'(rng.next());
  end

  // Reset behaviour of the stream ports
  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 3) begin
      if (record_in_tready)
        error("record_in_tready high in core reset");
      if (bucket_in_tready)
        error("bucket_in_tready high in core reset");
      if (stage_out_tvalid)
        error("stage_out_tvalid high in core reset");
      if (sorted_out_tvalid)
        error("sorted_out_tvalid high in core reset");
      if (duplicate_out_tvalid)
        error("duplicate_out_tvalid high in core reset");
    end
  end

  // Stream ports from the fall of core_rst_n. The block is in reset from the
  // fall itself, so every edge is checked, the first one included.
  bit fall_watch = 0;
  int fall_edges = 0;
  string fall_trial = "";

  always @(posedge core_clk) begin
    if (fall_watch) begin
      fall_edges++;
      reset_ports_low($sformatf("%s, at edge %0d after core_rst_n fell", fall_trial, fall_edges), 1);
    end
  end

  task automatic reset_ports_low(string when, bit at_edge);
    string high = "";
    if (record_in_tready)
      high = {high, " record_in_tready"};
    if (bucket_in_tready)
      high = {high, " bucket_in_tready"};
    if (stage_out_tvalid)
      high = {high, " stage_out_tvalid"};
    if (sorted_out_tvalid)
      high = {high, " sorted_out_tvalid"};
    if (duplicate_out_tvalid)
      high = {high, " duplicate_out_tvalid"};
    if (high != "")
      error($sformatf("%s: high in core reset:%s", when, high));

    // handshakes
    if (at_edge && record_in_tvalid && record_in_tready)
      error($sformatf("%s: record_in beat taken in core reset", when));
    if (at_edge && bucket_in_tvalid && bucket_in_tready)
      error($sformatf("%s: bucket_in beat taken in core reset", when));
    if (at_edge && stage_out_tvalid && stage_out_tready)
      error($sformatf("%s: stage_out beat taken in core reset", when));
    if (at_edge && sorted_out_tvalid && sorted_out_tready)
      error($sformatf("%s: sorted_out beat taken in core reset", when));
    if (at_edge && duplicate_out_tvalid && duplicate_out_tready)
      error($sformatf("%s: duplicate_out beat taken in core reset", when));
  endtask

  // Records in, and the binner output
  logic stage_held = 0;
  logic [255:0] stage_held_data;
  logic [31:0] stage_held_keep;
  logic [5:0] stage_held_dest;
  logic stage_held_last;

  always @(posedge core_clk) begin
    bit offered;
    offered = record_in_tvalid;

    // ingest rate, from the first record taken
    if (core_rst_n && measure_ingest && record_in_tvalid && stage_out_tready) begin
      if (record_in_tready)
        ingest_started = 1;
      if (ingest_started) begin
        ingest_cycles++;
        if (record_in_tready)
          ingest_records++;
      end
    end

    // record accepted
    if (core_rst_n && record_in_tvalid && record_in_tready) begin
      if (bist_window) begin
        bist_accept_times.push_back($realtime);
      end else begin
        if (binner.flush_beats_waiting() != 0)
          error("record accepted before the flush ended");
        binner.bin(record_in_tdata);
        records_total++;
        if (watch_run)
          run_accept_times.push_back($realtime);
        if (record_in_tlast)
          binner.flush();
        records_accepted++;
      end
      if (record_queue.size() > 0)
        void'(record_queue.pop_front());
      offered = 0;
    end

    // stage_out beat
    if (core_checking && core_rst_n && stage_held) begin
      if (!stage_out_tvalid || stage_out_tdata != stage_held_data || stage_out_tkeep != stage_held_keep
          || stage_out_tdest != stage_held_dest || stage_out_tlast != stage_held_last)
        error("stage_out changed a beat before it was taken");
    end
    stage_held = core_rst_n && stage_out_tvalid && !stage_out_tready;
    stage_held_data = stage_out_tdata;
    stage_held_keep = stage_out_tkeep;
    stage_held_dest = stage_out_tdest;
    stage_held_last = stage_out_tlast;
    if (core_checking && core_rst_n && stage_out_tvalid && stage_out_tready)
      stage_beat();

    // next record
    if (!offered) begin
      if (!source_hold && record_queue.size() > 0 && !rng.chance(record_gap_percent)) begin
        record_in_tvalid <= 1;
        record_in_tdata <= record_queue[0].record;
        record_in_tlast <= record_queue[0].last;
      end else begin
        record_in_tvalid <= 0;
        record_in_tlast <= 0;
      end
    end
    if (source_hold)
      record_in_tvalid <= 0;
  end

  task automatic stage_beat();
    stage_beat_t expected;
    bucket_beat_t stored;

    // A flush from CONTROL is placed where its first partial burst shows.
    if (binner.expected.size() == 0 && flush_armed) begin
      binner.flush();
      flush_armed = 0;
    end
    if (binner.expected.size() == 0) begin
      error($sformatf("stage_out beat not expected: tdest %0d tkeep %h tlast %0d", stage_out_tdest, stage_out_tkeep, stage_out_tlast));
      return;
    end
    expected = binner.expected.pop_front();
    stage_total++;
    if (watch_run) begin
      if (run_beats % 4 == 0)
        run_burst_times.push_back($realtime);
      run_beats++;
    end
    if (stage_out_tkeep != expected.keep || stage_out_tdest != expected.dest || stage_out_tlast != expected.last)
      error($sformatf("stage_out framing: tdest %0d tkeep %h tlast %0d, expected tdest %0d tkeep %h tlast %0d",
                      stage_out_tdest, stage_out_tkeep, stage_out_tlast, expected.dest, expected.keep, expected.last));
    for (int byte_number = 0; byte_number < 32; byte_number++)
      if (expected.keep[byte_number] && stage_out_tdata[8 * byte_number +: 8] != expected.data[8 * byte_number +: 8]) begin
        error($sformatf("stage_out data of bucket %0d: %h, expected %h", expected.dest, stage_out_tdata, expected.data));
        break;
      end

    // DMA model keeps every beat of the bucket as it came
    stored.data = stage_out_tdata;
    stored.keep = stage_out_tkeep;
    stored.last = 0;
    dma_store[stage_out_tdest].push_back(stored);
  endtask

  // Buckets in
  always @(posedge core_clk) begin
    bit offered;
    offered = bucket_in_tvalid;
    if (core_rst_n && bucket_in_tvalid && bucket_in_tready) begin
      if (bist_window) begin
        bist_accept_times.push_back($realtime);
      end else begin
        buckets.beat(bucket_in_tdata, bucket_in_tkeep, bucket_in_tlast);
        if (bucket_in_tlast && buckets.oversize != 0)
          oversize_seen = 1;
      end
      if (bucket_queue.size() > 0)
        void'(bucket_queue.pop_front());
      offered = 0;
    end
    if (!offered) begin
      if (!source_hold && bucket_queue.size() > 0 && !rng.chance(bucket_gap_percent)) begin
        bucket_in_tvalid <= 1;
        bucket_in_tdata <= bucket_queue[0].data;
        bucket_in_tkeep <= bucket_queue[0].keep;
        bucket_in_tlast <= bucket_queue[0].last;
      end else begin
        bucket_in_tvalid <= 0;
        bucket_in_tlast <= 0;
      end
    end
    if (source_hold)
      bucket_in_tvalid <= 0;
  end

  // Sorted records out
  logic sorted_held = 0;
  logic [128:0] sorted_held_beat;

  always @(posedge core_clk) begin
    sorted_beat_t expected;
    if (core_checking && core_rst_n && sorted_held && (!sorted_out_tvalid || {sorted_out_tdata, sorted_out_tlast} != sorted_held_beat))
      error("sorted_out changed a beat before it was taken");
    sorted_held = core_rst_n && sorted_out_tvalid && !sorted_out_tready;
    sorted_held_beat = {sorted_out_tdata, sorted_out_tlast};
    if (core_checking && core_rst_n && sorted_out_tvalid && sorted_out_tready) begin
      sorted_seen++;
      if (buckets.sorted_expected.size() == 0) begin
        error($sformatf("sorted_out beat not expected: key %h index %h", sorted_out_tdata[31:0], sorted_out_tdata[127:96]));
      end else begin
        expected = buckets.sorted_expected.pop_front();
        if (sorted_out_tdata != expected.data || sorted_out_tlast != expected.last)
          error($sformatf("sorted_out: key %h index %h tlast %0d, expected key %h index %h tlast %0d",
                          sorted_out_tdata[31:0], sorted_out_tdata[127:96], sorted_out_tlast,
                          expected.data[31:0], expected.data[127:96], expected.last));
      end
      if (sorted_out_tlast && measure_buckets)
        bucket_end_cycles.push_back(core_cycle);
    end
  end

  // Duplicate indices out
  logic duplicate_held = 0;
  logic [36:0] duplicate_held_beat;

  always @(posedge core_clk) begin
    duplicate_beat_t expected;
    logic [36:0] beat;
    beat = {duplicate_out_tdata, duplicate_out_tkeep, duplicate_out_tlast};
    if (core_checking && core_rst_n && duplicate_held && (!duplicate_out_tvalid || beat != duplicate_held_beat))
      error("duplicate_out changed a beat before it was taken");
    duplicate_held = core_rst_n && duplicate_out_tvalid && !duplicate_out_tready;
    duplicate_held_beat = beat;
    if (core_checking && core_rst_n && duplicate_out_tvalid && duplicate_out_tready) begin
      duplicate_total++;
      if (buckets.duplicate_expected.size() == 0) begin
        error($sformatf("duplicate_out beat not expected: %h tkeep %h tlast %0d", duplicate_out_tdata, duplicate_out_tkeep, duplicate_out_tlast));
      end else begin
        expected = buckets.duplicate_expected.pop_front();
        if (beat != {expected.data, expected.keep, expected.last})
          error($sformatf("duplicate_out: %h tkeep %h tlast %0d, expected %h tkeep %h tlast %0d",
                          duplicate_out_tdata, duplicate_out_tkeep, duplicate_out_tlast,
                          expected.data, expected.keep, expected.last));
      end
    end
  end

  // Ring driver and monitor
  bit ring_second_word = 0;
  bit [31:0] ring_pending_data;
  bit ring_out_second = 0;
  bit ring_out_in_reset = 0;
  bit [31:0] ring_out_header;
  longint ring_out_cycle;

  always @(posedge ring_clk) begin
    packet_t packet;
    timed_packet_t forwarded;
    ring_cycle++;

    // packets out, forwarded ones also through a ring reset
    if (ring_checking) begin
      if (ring_out_valid) begin
        if (!ring_out_second) begin
          ring_out_header = ring_out_data;
          ring_out_cycle = ring_cycle;
          ring_out_second = 1;
          ring_out_in_reset = !ring_rst_n;
        end else begin
          ring_out_second = 0;
          ring_packet_out(ring_out_header, ring_out_data, ring_out_cycle, ring_out_in_reset || !ring_rst_n);
        end
      end else if (ring_out_second) begin
        if (ring_rst_n && !ring_out_in_reset)
          error("ring_out packet cut after its header");
        ring_out_second = 0;
      end
    end else begin
      ring_out_second = 0;
    end

    // packets in
    if (ring_second_word) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_pending_data;
      ring_second_word = 0;
    end else if (!ring_hold && ring_send_queue.size() > 0 && !rng.chance(ring_gap_percent)) begin
      packet = ring_send_queue.pop_front();
      ring_in_valid <= 1;
      ring_in_data <= packet.header;
      ring_pending_data = packet.data;
      ring_second_word = 1;
      if (packet.header[31:28] != NODE_ID) begin
        forwarded.header = packet.header;
        forwarded.data = packet.data;
        forwarded.cycle = ring_cycle + 1;
        forward_expected.push_back(forwarded);
      end
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= rng.next();
    end
  end

  // Responses that leave during a ring reset are not judged, because the
  // reset clears the waiting ones at an edge the bench does not see.
  task automatic ring_packet_out(bit [31:0] header, bit [31:0] data, longint cycle, bit in_reset);
    timed_packet_t expected;
    packet_t response;
    if (header[27:24] == NODE_ID && header[23] == 1) begin
      if (in_reset)
        return;
      response.header = header;
      response.data = data;
      responses.push_back(response);
      response_total++;
      return;
    end
    if (forward_expected.size() == 0) begin
      error($sformatf("ring_out packet not expected: %h %h", header, data));
      return;
    end
    expected = forward_expected.pop_front();
    if (header != expected.header || data != expected.data)
      error($sformatf("forwarded packet %h %h, expected %h %h", header, data, expected.header, expected.data));
    if (cycle != expected.cycle + 2)
      error($sformatf("packet forwarded after %0d ring cycles", cycle - expected.cycle));
  endtask

  // Ring access, one at a time
  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data, output bit [2:0] status, output bit [31:0] read_data);
    packet_t request;
    packet_t response;
    int waited = 0;
    if (responses.size() != 0) begin
      error($sformatf("ring response without a request: %h", responses[0].header));
      responses.delete();
    end
    request.header = ring_header(NODE_ID, BENCH_ID, write ? KIND_WRITE : KIND_READ, 3'd0, address);
    request.data = write ? data : 32'd0;
    ring_send_queue.push_back(request);
    while (responses.size() == 0 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    status = 3'd7;
    read_data = 0;
    if (responses.size() == 0) begin
      error($sformatf("no ring response to %s of address %h", write ? "write" : "read", address));
      return;
    end
    response = responses.pop_front();
    check_response(response, write, address);
    status = response.header[21:19];
    read_data = response.data;
  endtask

  task automatic check_response(packet_t response, bit write, bit [7:0] address);
    if (response.header[31:28] != BENCH_ID || response.header[23:22] != (write ? KIND_WRITE_RESPONSE : KIND_READ_RESPONSE)
        || response.header[18:0] != {11'd0, address})
      error($sformatf("ring response header %h for %s of address %h", response.header, write ? "write" : "read", address));
    if ((write || response.header[21:19] != RING_OK) && response.data != 0)
      error($sformatf("ring response data %h should be 0 (header %h)", response.data, response.header));
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] read_data);
    bit [2:0] status;
    ring_access(0, address, 0, status, read_data);
    if (status != RING_OK)
      error($sformatf("read of %h answered status %0d", address, status));
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit [2:0] status;
    bit [31:0] unused;
    ring_access(1, address, data, status, unused);
    if (status != RING_OK)
      error($sformatf("write of %h answered status %0d", address, status));
    if (status == RING_OK && address >= ADDRESS_SPLIT && address < ADDRESS_SPLIT + SPLIT_POINTS)
      binner.split[address - ADDRESS_SPLIT] = data;
  endtask

  task automatic ring_expect(bit write, bit [7:0] address, bit [31:0] data, bit [2:0] wanted);
    bit [2:0] status;
    bit [31:0] unused;
    ring_access(write, address, data, status, unused);
    if (status != wanted)
      error($sformatf("%s of %h answered status %0d, expected %0d", write ? "write" : "read", address, status, wanted));
  endtask

  task automatic read_expect(bit [7:0] address, bit [31:0] wanted, string what);
    bit [31:0] value;
    ring_read(address, value);
    if (value != wanted)
      error($sformatf("%s reads %h, expected %h", what, value, wanted));
  endtask

  task automatic control(bit [3:0] bits);
    if (bits[CONTROL_FLUSH])
      flush_armed = 1;
    if (bits[CONTROL_CLEAR_TABLE]) begin
      if (!buckets.empty())
        error("bench issued a table clear with records in flight");
      buckets.marker.clear();
    end
    ring_write(ADDRESS_CONTROL, {28'd0, bits});
    if (bits[CONTROL_CLEAR_OVERSIZE])
      oversize_seen = 0;
  endtask

  // Resets
  task automatic reset_models();
    binner.reset();
    buckets.reset();
    flush_armed = 0;
    oversize_seen = 0;
    records_accepted = 0;
    record_queue.delete();
    bucket_queue.delete();
    stage_held = 0;
    sorted_held = 0;
    duplicate_held = 0;
  endtask

  // Asserts the core reset a little after an edge, and releases it a little
  // after the edge at which the sources offer their next beats.
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    source_hold = 1;
    core_rst_n = 0;
    reset_models();
    repeat (cycles - 1)
      @(posedge core_clk);
    #(core_period * 0.1);
    source_hold = 0;
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1;
  endtask

  task automatic ring_reset_assert();
    #(ring_period * 0.4);
    ring_rst_n = 0;
    responses.delete();
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(ring_period * 0.05);
    ring_hold = 0;
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1;
    responses.delete();
  endtask

  task automatic startup();
    core_rst_n = 0;
    ring_rst_n = 0;
    core_enable = 1;
    ring_enable = 1;
    repeat (4)
      @(posedge ring_clk);
    ring_reset_release();
    ring_checking = 1;
    core_reset(8);
    core_checking = 1;
    wait_cycles(150);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles)
      @(posedge ring_clk);
  endtask

  // Records and buckets
  function automatic bit [31:0] bucket_low(int bucket);
    return bucket == 0 ? 32'd0 : binner.split[bucket - 1];
  endfunction

  function automatic bit [31:0] key_in_bucket(int bucket);
    bit [32:0] low = bucket_low(bucket);
    bit [32:0] high = bucket == BUCKETS - 1 ? 33'h1_0000_0000 : {1'b0, binner.split[bucket]};
    bit [63:0] span = 64'(high - low);
    return 32'(64'(low) + {rng.next(), rng.next()} % span);
  endfunction

  function automatic record_t random_record(bit [31:0] key);
    bit [13:0] offset = 14'(rng.below(128)) - 14'd64;
    record_t record = make_record(key, offset, rng.next(), rng.next() & 1, rng.next() & 1, 16'(rng.next()), next_index);
    next_index++;
    return record;
  endfunction

  // Records of a few pair groups per bucket, so duplicates are common.
  function automatic record_t group_record(int bucket, int groups);
    int group = rng.below(groups);
    bit [31:0] position = bucket_low(bucket) + 32'd1000 + 32'(group) * 32'd64;
    bit [31:0] key = position + rng.below(8);
    record_t record = make_record(key, 14'(position - key), position + 32'd3000 + 32'(group),
                                  group & 1, (group >> 1) & 1, 16'(rng.below(64)), next_index);
    next_index++;
    return record;
  endfunction

  function automatic record_t junk_record();
    return {rng.next(), rng.next(), rng.next(), rng.next()};
  endfunction

  task automatic push_record(record_t record, bit last);
    record_item_t item;
    item.record = record;
    item.last = last;
    record_queue.push_back(item);
  endtask

  task automatic push_uniform(int count, bit last);
    for (int i = 0; i < count; i++)
      push_record(random_record(rng.next()), last && i == count - 1);
  endtask

  task automatic push_groups(int count, int bucket_list [$], int groups, bit last);
    for (int i = 0; i < count; i++)
      push_record(group_record(bucket_list[rng.below(bucket_list.size())], groups), last && i == count - 1);
  endtask

  task automatic push_beat(bit [255:0] data, bit [31:0] keep, bit last);
    bucket_beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    bucket_queue.push_back(beat);
  endtask

  // Style 0 packs two records a beat. Style 1 mixes beats of one, none and
  // half-kept records.
  task automatic push_bucket(record_t records [$], int style);
    int next = 0;
    if (records.size() == 0) begin
      push_beat({junk_record(), junk_record()}, 32'h0, 1);
      return;
    end
    while (next < records.size()) begin
      bit final_pair = next + 2 >= records.size();
      int choice = style == 0 ? 0 : rng.below(7);
      case (choice)
        1: begin
          push_beat({junk_record(), records[next]}, 32'h0000_FFFF, next + 1 == records.size());
          next += 1;
        end
        2: begin
          push_beat({records[next], junk_record()}, 32'hFFFF_0000, next + 1 == records.size());
          next += 1;
        end
        3: push_beat({junk_record(), junk_record()}, 32'h0, 0);
        4: begin
          push_beat({records[next], junk_record()}, {16'hFFFF, 16'(rng.next()) & 16'h7FFF}, next + 1 == records.size());
          next += 1;
        end
        5: begin
          push_beat({junk_record(), records[next]}, {16'(rng.next()) | 16'h0001, 16'hFFFF} & 32'hFFFE_FFFF, next + 1 == records.size());
          next += 1;
        end
        default: begin
          if (final_pair && next + 1 == records.size()) begin
            push_beat({junk_record(), records[next]}, 32'h0000_FFFF, 1);
            next += 1;
          end else begin
            push_beat({records[next + 1], records[next]}, 32'hFFFF_FFFF, final_pair);
            next += 2;
          end
        end
      endcase
    end
  endtask

  task automatic dma_return(int bucket);
    if (dma_store[bucket].size() == 0) begin
      push_beat('0, 32'h0, 1);
      return;
    end
    for (int i = 0; i < dma_store[bucket].size(); i++)
      push_beat(dma_store[bucket][i].data, dma_store[bucket][i].keep, i == dma_store[bucket].size() - 1);
    dma_store[bucket].delete();
  endtask

  task automatic dma_forget();
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      dma_store[bucket].delete();
  endtask

  function automatic bit stage_busy();
    return record_queue.size() != 0 || record_in_tvalid || binner.expected.size() != 0;
  endfunction

  function automatic bit sort_busy();
    return bucket_queue.size() != 0 || bucket_in_tvalid || !buckets.empty();
  endfunction

  task automatic drain_stage(int limit);
    int waited = 0;
    while (stage_busy() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (stage_busy())
      error($sformatf("binner did not drain: %0d records waiting, %0d stage beats missing", record_queue.size(), binner.expected.size()));
    wait_cycles(10);
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while ((stage_busy() || sort_busy()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (stage_busy() || sort_busy())
      error($sformatf("outputs did not drain: stage %0d, bucket beats %0d, sorted %0d, duplicate %0d missing",
                      binner.expected.size(), bucket_queue.size(), buckets.sorted_expected.size(), buckets.duplicate_expected.size()));
    wait_cycles(30);
  endtask

  task automatic all_ready();
    ready_percent = '{100, 100, 100};
    ready_run = '{1, 1, 1};
  endtask

  task automatic check_counters();
    read_expect(ADDRESS_RECORDS, records_accepted, "RECORDS");
    read_expect(ADDRESS_BUCKETS, buckets.buckets, "BUCKETS");
    read_expect(ADDRESS_DUPLICATES, buckets.marker.duplicates, "DUPLICATES");
    read_expect(ADDRESS_REPLACEMENTS, buckets.marker.replacements, "REPLACEMENTS");
    read_expect(ADDRESS_OVERSIZE, buckets.oversize, "OVERSIZE");
  endtask

  task automatic wait_idle();
    bit [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      ring_read(ADDRESS_STATUS, status);
      if (status[STATUS_IDLE])
        return;
      wait_ring(5);
    end
    error("STATUS never showed idle");
  endtask

  // A run of one bucket with stage_out ready never waits, because every burst
  // is read at issue. Each first beat leaves ten cycles after its eighth record.
  task automatic one_bucket_run(int bucket, int bursts);
    int gap;
    int lag;

    watch_run = 1;
    run_beats = 0;
    run_accept_times.delete();
    run_burst_times.delete();
    for (int i = 0; i < 8 * bursts; i++)
      push_record(random_record(key_in_bucket(bucket)), 0);
    drain_stage(2000);
    watch_run = 0;
    dma_forget();

    if (run_accept_times.size() != 8 * bursts || run_burst_times.size() != bursts) begin
      error($sformatf("one-bucket run: %0d records taken, %0d bursts", run_accept_times.size(), run_burst_times.size()));
      return;
    end
    for (int i = 1; i < run_accept_times.size(); i++) begin
      gap = int'((run_accept_times[i] - run_accept_times[i - 1]) / core_period);
      if (gap != 1)
        error($sformatf("one-bucket run: record %0d taken %0d cycles after the one before", i, gap));
    end
    for (int burst = 0; burst < bursts; burst++) begin
      lag = int'((run_burst_times[burst] - run_accept_times[8 * burst + 7]) / core_period);
      if (lag != 10)
        error($sformatf("one-bucket run: burst %0d left %0d cycles after its eighth record, expected 10", burst, lag));
    end
  endtask

  // Runs
  task automatic run_workload();
    int sort_buckets [6] = '{5, 17, 29, 38, 50, 61};
    record_t job [$];
    bit [31:0] params;
    real mean;
    real ingest_pct;
    realtime peak_start;
    realtime peak_end;

    ring_read(ADDRESS_PARAMS, params);
    one_bucket_run(40, 6);

    // First job fills six buckets to exactly 512 records.
    foreach (sort_buckets[slot])
      for (int i = 0; i < 512; i++)
        job.push_back(rng.chance(25) ? group_record(sort_buckets[slot], 24) : random_record(key_in_bucket(sort_buckets[slot])));
    for (int i = job.size() - 1; i > 0; i--) begin
      int other = rng.below(i + 1);
      record_t swap = job[i];
      job[i] = job[other];
      job[other] = swap;
    end
    foreach (job[i])
      push_record(job[i], i == job.size() - 1);
    drain_stage(20000);

    // Sort them while a second job of uniform keys is binned. Ingest counts
    // from its first record, because the flush of the first job ends with
    // record_in_tready low even when it has nothing to send.
    measure_buckets = 1;
    foreach (sort_buckets[slot])
      dma_return(sort_buckets[slot]);
    // Binning and sorting overlap from here until the binner drains, which is
    // the window of the functional peak load.
    measure_ingest = 1;
    peak_start = $realtime;
    push_uniform(6000, 1);
    drain_stage(20000);
    peak_end = $realtime;
    measure_ingest = 0;
    drain(40000);
    measure_buckets = 0;

    if (bucket_end_cycles.size() != 6) begin
      error($sformatf("%0d buckets finished, expected 6", bucket_end_cycles.size()));
      mean = 0;
    end else begin
      mean = real'(bucket_end_cycles[5] - bucket_end_cycles[1]) / 4.0;
    end
    $display("FIGURE bucket_cycles %0d", int'(mean));
    $display("FIGURE merge_passes %0d", params[7:4]);
    ingest_pct = ingest_cycles == 0 ? 0.0 : 100.0 * ingest_records / ingest_cycles;
    if (ingest_pct < 98.0)
      error($sformatf("ingest %0.1f%% is below the 98%% that the interface requires", ingest_pct));
    $display("FIGURE ingest_pct %0.1f", ingest_pct);
    $display("FIGURE channel_latency %0d", channel_latency);
    $display("FIGURE peak_start_ns %0d", int'(peak_start));
    $display("FIGURE peak_end_ns %0d", int'(peak_end));
  endtask

  task automatic run_backpressure();
    int group_buckets [$] = '{3, 11, 12, 40, 41, 63};
    int second_buckets [$] = '{7, 8};

    // Long stalls on stage_out while records stream in
    ready_percent = '{50, 100, 100};
    ready_run = '{120, 1, 1};
    push_groups(700, group_buckets, 12, 0);
    push_uniform(100, 1);
    drain_stage(40000);

    // Random and long stalls on both outputs while the next job is binned
    ready_percent = '{70, 60, 40};
    ready_run = '{3, 90, 40};
    foreach (group_buckets[i])
      dma_return(group_buckets[i]);
    push_groups(300, second_buckets, 6, 1);
    drain_stage(40000);
    ready_percent = '{100, 30, 70};
    ready_run = '{1, 4, 150};
    dma_return(7);
    dma_return(8);
    drain(60000);

    // Short stalls on stage_out, with runs of records for the same bucket
    ready_percent = '{60, 100, 100};
    ready_run = '{2, 1, 1};
    for (int i = 0; i < 600; i++)
      push_record(random_record(key_in_bucket(second_buckets[rng.below(2)] + 20 * rng.below(2))), 0);
    ready_percent = '{85, 100, 100};
    ready_run = '{1, 1, 1};
    push_uniform(600, 1);
    drain_stage(20000);
    all_ready();
    dma_forget();
  endtask

  task automatic run_bucket_sizes();
    int sizes [8] = '{0, 1, 7, 9, 300, 511, 512, 513};
    record_t records [$];
    bit [31:0] status;

    // Buckets of each size, keys with many ties
    foreach (sizes[s]) begin
      records.delete();
      for (int i = 0; i < sizes[s]; i++)
        records.push_back(random_record(rng.below(sizes[s] / 2 + 1)));
      push_bucket(records, 0);
    end
    drain(40000);
    read_expect(ADDRESS_OVERSIZE, 1, "OVERSIZE after a 513-record bucket");
    ring_read(ADDRESS_STATUS, status);
    if (!status[STATUS_OVERSIZE])
      error("STATUS[6] clear after an oversize bucket");

    // A refused write does nothing, so bit 3 with a BIST start while
    // records are staged leaves STATUS[6] set.
    for (int i = 0; i < 3; i++)
      push_record(random_record(key_in_bucket(20)), 0);
    drain_stage(2000);
    ring_expect(1, ADDRESS_CONTROL, 32'hC, RING_REFUSED);
    ring_read(ADDRESS_STATUS, status);
    if (!status[STATUS_OVERSIZE] || status[STATUS_BIST_RUNNING])
      error($sformatf("STATUS %h after a refused write", status));
    control(4'b1000);
    ring_read(ADDRESS_STATUS, status);
    if (status[STATUS_OVERSIZE])
      error("STATUS[6] still set after CONTROL[3]");

    // Beats that keep one record, none, or half a record
    for (int round = 0; round < 3; round++) begin
      records.delete();
      for (int i = 0; i < 40 + 20 * round; i++)
        records.push_back(random_record(rng.below(30)));
      push_bucket(records, 1);
    end

    // One-record beats at the start, the middle and the end
    records.delete();
    for (int i = 0; i < 5; i++)
      records.push_back(random_record(rng.below(4)));
    push_beat({junk_record(), records[0]}, 32'h0000_FFFF, 0);
    push_beat({records[2], records[1]}, 32'hFFFF_FFFF, 0);
    push_beat({records[3], junk_record()}, 32'hFFFF_0000, 0);
    push_beat({junk_record(), junk_record()}, 32'h0000_0000, 0);
    push_beat({junk_record(), records[4]}, 32'h0000_FFFF, 1);

    // A flushed partial burst followed by full bursts of the same bucket
    control(4'b0001);
    drain_stage(2000);
    if (flush_armed)
      error("CONTROL flush sent nothing");
    for (int i = 0; i < 16; i++)
      push_record(random_record(key_in_bucket(20)), 0);
    drain_stage(2000);
    if (dma_store[20].size() != 10)
      error($sformatf("bucket 20 holds %0d beats, expected 10", dma_store[20].size()));
    dma_return(20);
    drain(40000);
    read_expect(ADDRESS_BUCKETS, buckets.buckets, "BUCKETS");
    read_expect(ADDRESS_OVERSIZE, 1, "OVERSIZE");
  endtask

  task automatic run_flush();
    bit [31:0] status;
    record_t mixed [$];

    // Flush by tlast, with records offered right behind it
    push_uniform(200, 1);
    push_uniform(300, 0);

    // Flush by CONTROL while records flow, once the first flush has ended
    for (int waited = 0; waited < 5000 && records_accepted < 230; waited++)
      @(posedge core_clk);
    control(4'b0001);
    drain_stage(5000);
    if (flush_armed)
      error("CONTROL flush sent nothing");

    // Buckets of one to seven records
    for (int round = 0; round < 7; round++)
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        if (bucket % 8 > round)
          mixed.push_back(random_record(key_in_bucket(bucket)));
    for (int i = mixed.size() - 1; i > 0; i--) begin
      int other = rng.below(i + 1);
      record_t swap = mixed[i];
      mixed[i] = mixed[other];
      mixed[other] = swap;
    end
    foreach (mixed[i])
      push_record(mixed[i], i == mixed.size() - 1);
    drain_stage(5000);
    if (binner.staged_records() != 0)
      error("model kept records after a flush");

    // A flush with one record, then a CONTROL flush with nothing staged
    push_record(random_record(rng.next()), 1);
    drain_stage(2000);
    control(4'b0001);
    wait_cycles(300);
    flush_armed = 0;
    ring_read(ADDRESS_STATUS, status);
    if (status[STATUS_FLUSH])
      error("STATUS[1] set after the flush ended");

    // Buckets that hold flushed partial bursts go back to be sorted
    dma_return(9);
    dma_return(15);
    dma_return(47);
    dma_forget();
    drain(20000);
  endtask

  task automatic run_duplicates();
    int labels [12] = '{0, 0, 1, 0, 2, 0, 4, 3, 0, 4, 4, 0};
    record_t records [$];
    record_t group [5];
    bit [31:0] position;

    // Leftmost mate: p < q, p > q, p == q by orientation and by read number
    records.delete();
    position = 32'h0123_4000;
    records.push_back(make_record(position, 14'd0, position + 100, 0, 1, 16'd10, 32'h100));
    records.push_back(make_record(position + 1, 14'h3FFF, position + 100, 0, 1, 16'd12, 32'h102));
    records.push_back(make_record(position + 100, 14'd0, position, 1, 0, 16'd50, 32'h101));
    records.push_back(make_record(position + 200, 14'd0, position + 200, 0, 1, 16'd20, 32'h111));
    records.push_back(make_record(position + 200, 14'd0, position + 200, 1, 0, 16'd30, 32'h110));
    records.push_back(make_record(position + 203, 14'h3FFD, position + 200, 0, 1, 16'd25, 32'h113));
    records.push_back(make_record(position + 300, 14'd0, position + 300, 1, 1, 16'd5, 32'h120));
    records.push_back(make_record(position + 300, 14'd0, position + 300, 1, 1, 16'd6, 32'h121));
    records.push_back(make_record(position + 300, 14'd0, position + 300, 1, 1, 16'd7, 32'h122));
    records.push_back(make_record(position + 300, 14'd0, position + 300, 0, 0, 16'd7, 32'h124));
    push_bucket(records, 0);

    // Higher, lower and equal quality on one group, then a tag alias
    records.delete();
    position = 32'h0200_0005;
    records.push_back(make_record(position, 14'd0, 32'h0100_0009, 0, 0, 16'd10, 32'h200));
    records.push_back(make_record(position, 14'd0, 32'h0100_0009, 0, 0, 16'd20, 32'h202));
    records.push_back(make_record(position, 14'd0, 32'h0100_0009, 0, 0, 16'd20, 32'h204));
    records.push_back(make_record(position, 14'd0, 32'h0100_0009, 0, 0, 16'd5, 32'h206));
    records.push_back(make_record(position + 1, 14'h3FFF, 32'h0100_0009, 0, 0, 16'd21, 32'h208));
    push_bucket(records, 0);
    records.delete();
    // Flipping bit 0 and bit 22 of p keeps the 22-bit fold.
    records.push_back(make_record(position ^ 32'h0040_0001, 14'd0, 32'h0100_0009, 0, 0, 16'd40, 32'h20A));
    records.push_back(make_record(position ^ 32'h0040_0001, 14'd0, 32'h0100_0009, 0, 0, 16'd1, 32'h20C));
    push_bucket(records, 0);

    // Five groups on one set: the fifth replaces the first filled
    records.delete();
    position = 32'h0300_0005;
    for (int g = 0; g < 5; g++) begin
      group[g] = make_record(position + 32'(g), 14'(-g), 32'h0100_0009 + (g << 19), 0, 0, 16'd50, 32'h300 + 2 * g);
      records.push_back(group[g]);
    end
    push_bucket(records, 0);
    records.delete();
    records.push_back(make_record(position + 8, 14'h3FF8, 32'h0100_0009, 0, 0, 16'd60, 32'h310));
    records.push_back(make_record(position + 9, 14'h3FF7, 32'h0100_0009 + (2 << 19), 0, 0, 16'd60, 32'h312));
    push_bucket(records, 0);

    // Group 0 returns after one, two and three records. Groups 1 to 3 share
    // its set and group 4 is on another set.
    records.delete();
    position = 32'h0400_0000;
    foreach (labels[i]) begin
      bit [31:0] mate = 32'h0500_0000 + (labels[i] << 19);
      if (labels[i] == 4)
        mate = 32'h0500_1000;
      records.push_back(make_record(position + 32'(i), 14'(-i), mate, 0, 0, 16'(rng.below(8)), 32'h400 + 2 * i));
    end
    push_bucket(records, 0);

    // No loser, then an empty bucket
    records.delete();
    for (int i = 0; i < 6; i++)
      records.push_back(make_record(32'h0600_0000 + 32'(i), 14'd0, 32'h0700_0000 + 32'(i * 4096), 0, 0, 16'd3, 32'h600 + 2 * i));
    push_bucket(records, 0);
    records.delete();
    push_bucket(records, 0);
    drain(40000);
    check_counters();

    // A clear between jobs forgets every group
    control(4'b0010);
    wait_cycles(200);
    records.delete();
    records.push_back(make_record(32'h0200_0005, 14'd0, 32'h0100_0009, 0, 0, 16'd99, 32'h700));
    records.push_back(make_record(32'h0200_0005, 14'd0, 32'h0100_0009, 0, 0, 16'd1, 32'h702));
    push_bucket(records, 0);
    drain(10000);
    check_counters();
  endtask

  task automatic run_core_reset();
    int job_buckets [$] = '{2, 30, 31};
    bucket_beat_t job [$];
    record_t records [$];
    bit [2:0] status;
    bit [31:0] value;

    // Mid-traffic reset, with the DMA stream side reset too
    push_groups(360, job_buckets, 10, 1);
    drain_stage(5000);
    foreach (job_buckets[i])
      dma_return(job_buckets[i]);
    job = bucket_queue;
    push_uniform(400, 0);
    for (int waited = 0; waited < 20000 && sorted_seen < 40; waited++)
      @(posedge core_clk);
    core_reset(6);

    // The same job again gives the duplicates of a fresh run
    bucket_queue = job;
    push_uniform(50, 1);
    drain(40000);
    dma_forget();
    check_counters();

    // Reset while idle with buckets partly filled: the next flush sends nothing old
    push_uniform(40, 0);
    drain_stage(2000);
    wait_cycles(100);
    core_reset(4);
    wait_cycles(150);
    control(4'b0001);
    wait_cycles(300);
    flush_armed = 0;
    push_uniform(5, 1);
    drain_stage(2000);

    // Reset in mid-bucket on bucket_in
    records.delete();
    for (int i = 0; i < 200; i++)
      records.push_back(random_record(rng.below(1000)));
    push_bucket(records, 0);
    wait_cycles(40);
    core_reset(3);
    records.delete();
    for (int i = 0; i < 21; i++)
      records.push_back(random_record(rng.below(10)));
    push_bucket(records, 0);
    push_uniform(30, 1);
    drain(20000);
    dma_forget();

    // A 1 ns pulse between ring edges, with a read in service
    push_uniform(12, 0);
    drain_stage(2000);
    begin
      packet_t request;
      request.header = ring_header(NODE_ID, BENCH_ID, KIND_READ, 3'd0, ADDRESS_RECORDS);
      request.data = 0;
      ring_send_queue.push_back(request);
    end
    wait_ring(3);
    #(ring_period * 0.2);
    core_rst_n = 0;
    reset_models();
    #(1.0);
    core_rst_n = 1;
    source_hold = 0;
    wait_ring(40);
    if (responses.size() != 1) begin
      error($sformatf("%0d responses to the read across the reset pulse", responses.size()));
    end else begin
      check_response(responses[0], 0, ADDRESS_RECORDS);
      status = responses[0].header[21:19];
      if (status != RING_OK && status != RING_CORE_RESET)
        error($sformatf("read across the reset pulse answered %0d", status));
    end
    responses.delete();
    wait_cycles(150);
    read_expect(ADDRESS_RECORDS, 0, "RECORDS after the reset pulse");
    control(4'b0001);
    wait_cycles(300);
    flush_armed = 0;

    // Accesses on every stream port in the first cycle after release
    records.delete();
    for (int i = 0; i < 9; i++)
      records.push_back(random_record(rng.below(100)));
    @(posedge core_clk);
    #(core_period * 0.3);
    source_hold = 1;
    core_rst_n = 0;
    reset_models();
    wait_cycles(5);
    push_bucket(records, 0);
    push_record(random_record(rng.next()), 1);
    #(core_period * 0.1);
    source_hold = 0;
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1;
    drain(20000);
    dma_forget();
    ring_read(ADDRESS_RECORDS, value);
    if (value != records_accepted)
      error($sformatf("RECORDS reads %0d after reset, expected %0d", value, records_accepted));
  endtask

  localparam int READY_LOW = 0;
  localparam int READY_FLOWING = 1;
  localparam int READY_AT_FALL = 2;

  // A core reset that falls between two edges while stage_out offers a burst.
  // With READY_LOW beat 0 is held, with READY_FLOWING the burst is cut at beat
  // extra + 1, and with READY_AT_FALL every tready is high from the cycle in
  // which the reset falls. A pulse ends before the next edge.
  task automatic run_reset_offer();
    real phases [10] = '{0.10, 0.35, 0.60, 0.85, 0.97, 0.20, 0.50, 0.75, 0.45, 0.90};
    int extras [10] = '{0, 1, 2, 3, 1, 1, 2, 3, 2, 0};
    bit pulses [10] = '{0, 0, 0, 0, 1, 1, 1, 1, 0, 1};
    int readies [10] = '{READY_LOW, READY_FLOWING, READY_AT_FALL, READY_LOW, READY_AT_FALL,
                         READY_LOW, READY_FLOWING, READY_AT_FALL, READY_AT_FALL, READY_LOW};
    bit sorting [10] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1};

    foreach (phases[trial]) begin
      reset_during_offer(trial, phases[trial], extras[trial], pulses[trial], readies[trial], sorting[trial]);

      // Sweep, then one burst binned and sorted
      all_ready();
      wait_cycles(150);
      wait_idle();
      for (int i = 0; i < 8; i++)
        push_record(random_record(key_in_bucket(5)), 0);
      drain_stage(2000);
      dma_return(5);
      drain(10000);
      check_counters();
    end
  endtask

  task automatic reset_during_offer(int trial, real phase, int extra, bit pulse, int ready, bit sorting);
    record_t records [$];
    int waited;

    ready_percent = '{0, 0, 0};
    ready_run = '{1, 1, 1};
    wait_cycles(3);

    // Sorted record and duplicate index held together
    if (sorting) begin
      bit [31:0] position = 32'h0900_0000 + 32'(trial) * 32'h1000;
      records.push_back(make_record(position, 14'd0, position + 32'd5000, 0, 0, 16'd10, next_index));
      records.push_back(make_record(position + 1, 14'h3FFF, position + 32'd5000, 0, 0, 16'd20, next_index + 2));
      next_index += 4;
      for (int i = 0; i < 14; i++)
        records.push_back(random_record(position + 32'd100 + 32'(i)));
      push_bucket(records, 0);
      for (waited = 0; waited < 8000 && !sorted_out_tvalid; waited++)
        @(posedge core_clk);
      ready_percent[1] = 100;
      for (waited = 0; waited < 100 && !duplicate_out_tvalid; waited++)
        @(posedge core_clk);
      ready_percent[1] = 0;
      wait_cycles(3);
    end

    // One full bucket on stage_out, then records and a bucket still streaming
    // in when the reset falls, so both treadys are high before it
    if (ready == READY_FLOWING)
      ready_percent[0] = 100;
    for (int i = 0; i < 8; i++)
      push_record(random_record(key_in_bucket(5)), 0);
    push_uniform(40, 0);
    records.delete();
    for (int i = 0; i < 100; i++)
      records.push_back(random_record(rng.next()));
    push_bucket(records, 0);
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!stage_out_tvalid && waited < 200);
    if (ready == READY_AT_FALL) begin
      repeat (extra - 1)
        @(posedge core_clk);
      #(core_period * 0.1);
      ready_percent = '{100, 100, 100};
      @(posedge core_clk);
    end else begin
      repeat (extra)
        @(posedge core_clk);
    end
    #(core_period * phase);

    fall_trial = $sformatf("trial %0d (%0.2f of a cycle after the edge, %0d more cycles, %0s)",
                           trial, phase, extra, pulse ? "pulse" : "held 300 ns");
    if (!stage_out_tvalid || sorting && !(sorted_out_tvalid && duplicate_out_tvalid))
      error($sformatf("%s: beats not offered when the reset falls (stage_out %0d, sorted_out %0d, duplicate_out %0d)",
                      fall_trial, stage_out_tvalid, sorted_out_tvalid, duplicate_out_tvalid));
    if (!(record_in_tvalid && record_in_tready && bucket_in_tvalid && bucket_in_tready))
      error($sformatf("%s: inputs not flowing when the reset falls (record_in %0d/%0d, bucket_in %0d/%0d)",
                      fall_trial, record_in_tvalid, record_in_tready, bucket_in_tvalid, bucket_in_tready));
    if (ready != READY_LOW && !stage_out_tready)
      error($sformatf("%s: stage_out_tready low when the reset falls", fall_trial));

    // Fall between edges, checked at once and at every edge
    source_hold = 1;
    core_rst_n = 0;
    fall_edges = 0;
    fall_watch = 1;
    reset_models();
    dma_forget();
    #(core_period * 0.004);
    reset_ports_low($sformatf("%s, just after core_rst_n fell", fall_trial), 0);
    if (pulse) begin
      #(core_period * ((1.0 - phase) * 0.5 - 0.004));
    end else begin
      #(300.0);
      @(posedge core_clk);
      #(core_period * 0.3);
    end
    core_rst_n = 1;
    @(posedge core_clk);
    #(core_period * 0.1);
    fall_watch = 0;
    source_hold = 0;
    if (fall_edges < 1)
      error($sformatf("%s: no edge was checked", fall_trial));
  endtask

  task automatic run_ring_reset();
    int job_buckets [$] = '{6, 7, 44};
    packet_t request;
    bit [31:0] value;

    // Ring reset in mid-traffic, with packets in flight
    push_groups(300, job_buckets, 8, 1);
    drain_stage(4000);
    foreach (job_buckets[i])
      dma_return(job_buckets[i]);
    push_uniform(300, 1);
    for (int i = 0; i < 3; i++) begin
      request.header = ring_header(4'h3, 4'hA, KIND_WRITE, 3'd0, 8'(i));
      request.data = rng.next();
      ring_send_queue.push_back(request);
    end
    request.header = ring_header(NODE_ID, BENCH_ID, KIND_READ, 3'd0, ADDRESS_RECORDS);
    request.data = 0;
    ring_send_queue.push_back(request);
    wait_ring(8);
    @(posedge ring_clk);
    ring_reset_assert();

    // Packets for other nodes go on through the reset, a request is dropped
    for (int i = 0; i < 2; i++) begin
      request.header = ring_header(4'h7, 4'hB, KIND_READ_RESPONSE, 3'd0, 8'(i));
      request.data = rng.next();
      ring_send_queue.push_back(request);
    end
    request.header = ring_header(NODE_ID, BENCH_ID, KIND_READ, 3'd0, ADDRESS_RECORDS);
    request.data = 0;
    ring_send_queue.push_back(request);
    wait_ring(8);
    if (forward_expected.size() != 0)
      error($sformatf("%0d packets not forwarded through the ring reset", forward_expected.size()));

    // A request in the first ring cycle after release
    request.header = ring_header(NODE_ID, BENCH_ID, KIND_READ, 3'd0, ADDRESS_IDENT);
    request.data = 0;
    ring_send_queue.push_back(request);
    ring_hold = 1;
    ring_reset_release();
    wait_ring(30);
    if (responses.size() != 1) begin
      error($sformatf("%0d responses after the ring reset, expected 1", responses.size()));
    end else begin
      check_response(responses[0], 0, ADDRESS_IDENT);
      if (responses[0].header[21:19] != RING_OK || responses[0].data != IDENT_VALUE)
        error($sformatf("first request after ring reset answered %h %h", responses[0].header, responses[0].data));
    end
    responses.delete();

    // Sorting carried on
    drain(30000);
    dma_forget();
    check_counters();

    // Ring reset while a request is served: no response afterwards
    request.header = ring_header(NODE_ID, BENCH_ID, KIND_READ, 3'd0, ADDRESS_STATUS);
    ring_send_queue.push_back(request);
    wait_ring(3);
    ring_reset_assert();
    wait_ring(2);
    ring_reset_release();
    wait_ring(20);
    if (responses.size() != 0)
      error("response to a request cut by a ring reset");
    responses.delete();
    read_expect(ADDRESS_IDENT, IDENT_VALUE, "IDENT");
  endtask

  task automatic run_ring_handshake();
    bit [7:0] unused [6] = '{8'h0A, 8'h0F, 8'h3F, 8'h7F, 8'h80, 8'hFF};
    packet_t request;
    bit [31:0] value;
    bit [31:0] status;
    bit [2:0] answer;

    // A core reset at each step of a BIST start, a write and a read
    for (int step = 0; step < 8; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bit [31:0] written = 32'hA5A5_0000 + 32'(step);
        if (kind == 2)
          ring_write(ADDRESS_SPLIT + 8'd9, written);
        case (kind)
          0: request.header = ring_header(NODE_ID, BENCH_ID, KIND_WRITE, 3'd0, ADDRESS_CONTROL);
          1: request.header = ring_header(NODE_ID, BENCH_ID, KIND_WRITE, 3'd0, ADDRESS_SPLIT + 8'd7);
          default: request.header = ring_header(NODE_ID, BENCH_ID, KIND_READ, 3'd0, ADDRESS_SPLIT + 8'd9);
        endcase
        request.data = kind == 0 ? 32'd4 : kind == 1 ? 32'h1234_5678 : 32'd0;
        @(posedge ring_clk);
        #(ring_period * 0.05);
        ring_send_queue.push_back(request);
        @(posedge ring_clk);
        repeat (step)
          @(posedge ring_clk);
        #(ring_period * 0.5 + core_period * 0.37 * step);
        core_rst_n = 0;
        source_hold = 1;
        reset_models();
        #(ring_period * 2 + core_period * 0.5);
        core_rst_n = 1;
        source_hold = 0;
        wait_ring(30);
        if (responses.size() != 1) begin
          error($sformatf("step %0d kind %0d: %0d responses", step, kind, responses.size()));
          responses.delete();
          continue;
        end
        check_response(responses[0], kind != 2, request.header[7:0]);
        answer = responses[0].header[21:19];
        value = responses[0].data;
        responses.delete();
        if (answer != RING_OK && answer != RING_CORE_RESET)
          error($sformatf("step %0d kind %0d answered %0d", step, kind, answer));
        if (kind == 2 && answer == RING_OK && value != written)
          error($sformatf("step %0d read %h, expected %h from before the reset", step, value, written));
        wait_cycles(150);
        ring_read(ADDRESS_STATUS, status);
        if (status[STATUS_BIST_RUNNING] || status[STATUS_BIST_DONE])
          error($sformatf("step %0d: BIST started after a core reset", step));
        read_expect(ADDRESS_SPLIT + 8'd7, 32'd8 << 26, "SPLIT[7] after a core reset");
      end
    end

    // A second request behind the first is BUSY, the first completes
    request.header = ring_header(NODE_ID, BENCH_ID, KIND_WRITE, 3'd0, ADDRESS_SPLIT + 8'd3);
    request.data = 32'h0FFF_0000;
    ring_send_queue.push_back(request);
    request.header = ring_header(NODE_ID, BENCH_ID, KIND_WRITE, 3'd0, ADDRESS_SPLIT + 8'd4);
    request.data = 32'h0EEE_0000;
    ring_send_queue.push_back(request);
    wait_ring(40);
    if (responses.size() != 2) begin
      error($sformatf("%0d responses to two requests", responses.size()));
    end else begin
      int busy = responses[0].header[7:0] == ADDRESS_SPLIT + 8'd4 ? 0 : 1;
      check_response(responses[busy], 1, ADDRESS_SPLIT + 8'd4);
      check_response(responses[1 - busy], 1, ADDRESS_SPLIT + 8'd3);
      if (responses[busy].header[21:19] != RING_BUSY)
        error($sformatf("second request answered %0d, expected BUSY", responses[busy].header[21:19]));
      if (responses[1 - busy].header[21:19] != RING_OK)
        error($sformatf("first request answered %0d, expected OK", responses[1 - busy].header[21:19]));
    end
    responses.delete();
    read_expect(ADDRESS_SPLIT + 8'd3, 32'h0FFF_0000, "SPLIT[3] written by the first request");
    read_expect(ADDRESS_SPLIT + 8'd4, 32'd5 << 26, "SPLIT[4] behind a BUSY answer");
    ring_write(ADDRESS_SPLIT + 8'd3, 32'd4 << 26);

    // Unused addresses and read-only registers
    foreach (unused[i]) begin
      ring_expect(0, unused[i], 0, RING_BAD_ADDRESS);
      ring_expect(1, unused[i], 32'hFFFF_FFFF, RING_BAD_ADDRESS);
    end
    for (int address = 0; address <= 9; address++)
      if (address != ADDRESS_CONTROL)
        ring_expect(1, 8'(address), 32'hFFFF_FFFF, RING_BAD_ADDRESS);
    read_expect(ADDRESS_IDENT, IDENT_VALUE, "IDENT after a write");

    // Forwarding, also while this node answers
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 5; i++) begin
        bit [3:0] destination = 4'(rng.below(16));
        if (destination == NODE_ID)
          destination = 4'h9;
        request.header = ring_header(destination, 4'(rng.below(5)), 2'(rng.below(4)), 3'(rng.below(5)), 8'(rng.next()));
        request.data = rng.next();
        ring_send_queue.push_back(request);
        if (i == 1 + round % 3) begin
          request.header = ring_header(NODE_ID, BENCH_ID, KIND_READ, 3'd0, ADDRESS_IDENT);
          request.data = 0;
          ring_send_queue.push_back(request);
        end
      end
      // A response addressed to this node is removed from the ring.
      request.header = ring_header(NODE_ID, 4'h3, KIND_READ_RESPONSE, 3'd0, 8'h01);
      request.data = 32'hDEAD_0001;
      ring_send_queue.push_back(request);
      ring_gap_percent = round < 3 ? 0 : 40;
      wait_ring(40);
      if (responses.size() != 1 || responses[0].header[21:19] != RING_OK || responses[0].data != IDENT_VALUE)
        error($sformatf("round %0d: %0d responses among forwarded packets", round, responses.size()));
      responses.delete();
      if (forward_expected.size() != 0)
        error($sformatf("round %0d: %0d packets not forwarded", round, forward_expected.size()));
      forward_expected.delete();
    end
    ring_gap_percent = 0;
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] map [SPLIT_POINTS];
    int group_buckets [$] = '{0, 10, 33, 62, 63};

    // Reset values
    read_expect(ADDRESS_IDENT, IDENT_VALUE, "IDENT");
    ring_read(ADDRESS_PARAMS, value);
    if (value[3:0] < 4 || value[3:0] > 8 || value[7:4] != passes_for(value[3:0]) || value[15:8] != 8'd64 || value[31:16] != 0)
      error($sformatf("PARAMS reads %h", value));
    read_expect(ADDRESS_CONTROL, 0, "CONTROL");
    read_expect(ADDRESS_STATUS, 32'd1, "STATUS when idle");
    read_expect(ADDRESS_BIST_RESULT, 0, "BIST_RESULT");
    check_counters();
    for (int i = 0; i < SPLIT_POINTS; i++)
      read_expect(ADDRESS_SPLIT + 8'(i), (i + 1) << 26, $sformatf("SPLIT[%0d]", i));

    // Keys on both sides of the reset split points
    for (int i = 0; i < SPLIT_POINTS; i++) begin
      push_record(random_record(((i + 1) << 26) - 1), 0);
      push_record(random_record((i + 1) << 26), 0);
    end
    push_record(random_record(32'hFFFF_FFFF), 1);
    drain_stage(4000);
    dma_forget();

    // A non-uniform map: narrow buckets low, wide ones high
    for (int i = 0; i < SPLIT_POINTS; i++)
      map[i] = 32'((i + 1) * (i + 1)) * 32'd1_000_000;
    for (int i = 0; i < SPLIT_POINTS; i++)
      ring_write(ADDRESS_SPLIT + 8'(i), map[i]);
    for (int i = 0; i < SPLIT_POINTS; i++)
      read_expect(ADDRESS_SPLIT + 8'(i), map[i], $sformatf("SPLIT[%0d]", i));

    // Records binned by the new map, with keys next to every split point
    for (int i = 0; i < SPLIT_POINTS; i++) begin
      push_record(random_record(map[i] - 1), 0);
      push_record(random_record(map[i]), 0);
      push_record(random_record(map[i] + 1), 0);
      push_record(random_record({map[i][31:16], 16'(rng.next())}), 0);
      push_record(random_record({map[i][31:8], 8'(rng.next())}), 0);
    end
    push_uniform(500, 0);
    for (int i = 0; i < 200; i++)
      push_record(random_record(rng.below(32'd200_000)), 0);
    push_groups(200, group_buckets, 5, 1);
    drain_stage(6000);
    for (int i = 0; i < 4; i++)
      dma_return(group_buckets[i]);
    dma_forget();
    drain(20000);

    // An unordered map, where a key's hits are no longer a run from split 0
    for (int i = 0; i < SPLIT_POINTS; i++) begin
      map[i] = rng.next();
      ring_write(ADDRESS_SPLIT + 8'(i), map[i]);
    end
    push_uniform(600, 1);
    drain_stage(8000);
    dma_forget();
    bin_out_of_order();

    check_counters();
    read_expect(ADDRESS_STATUS, 32'd1, "STATUS when idle");
  endtask

  // Split points out of order inside the groups of seven that the bucket map
  // counts together (Shofar-SMD binner, section Bucket map). In each map the
  // points of every group rise in one of the orders below, and the groups are
  // merged in a random order, so a key's hits in a group are no thermometer
  // code. Keys at and just below each point give every count from 0 to 63.
  // The three orders also give every input pattern to each of a group's four
  // full adders.
  task automatic bin_out_of_order();
    int orders [3][7] = '{'{1, 2, 0, 4, 5, 3, 6}, '{2, 0, 1, 5, 3, 4, 6}, '{3, 6, 4, 0, 1, 2, 5}};
    bit [31:0] rising [SPLIT_POINTS];
    bit [7:0] patterns [9][2];

    foreach (patterns[group, half])
      patterns[group][half] = 0;

    foreach (orders[order]) begin
      int placed [9] = '{default: 0};

      // Map written while idle
      wait_idle();
      for (int rank = 0; rank < SPLIT_POINTS; rank++) begin
        int group;
        int point;
        do
          group = rng.below(9);
        while (placed[group] == 7);
        point = 7 * group + orders[order][placed[group]];
        placed[group]++;
        rising[rank] = ((rank + 1) << 26) | (rng.next() & 32'h00FF_FFFF);
        ring_write(ADDRESS_SPLIT + 8'(point), rising[rank]);
      end

      // Keys just below and at each point
      for (int rank = 0; rank < SPLIT_POINTS; rank++) begin
        for (int at = 0; at < 2; at++) begin
          bit [31:0] key = rising[rank] - 32'd1 + 32'(at);
          int count = rank + at;
          if (binner.bucket_of(key) != count)
            error($sformatf("model bins key %h into bucket %0d, but %0d split points are at or below it",
                            key, binner.bucket_of(key), count));
          foreach (patterns[group, half]) begin
            bit [2:0] hits;
            for (int i = 0; i < 3; i++)
              hits[i] = key >= binner.split[7 * group + 3 * half + i];
            patterns[group][half][hits] = 1;
          end
          push_record(random_record(key), rank == SPLIT_POINTS - 1 && at == 1);
        end
      end
      drain_stage(4000);
      dma_forget();
    end

    // Every group must have seen all eight patterns on points 0 to 2 and on
    // points 3 to 5, hits 1 and 2 without hit 0 among them.
    foreach (patterns[group, half])
      if (patterns[group][half] != 8'hFF)
        error($sformatf("split points %0d to %0d saw hit patterns %b only",
                        7 * group + 3 * half, 7 * group + 3 * half + 2, patterns[group][half]));

    // Reset map back
    wait_idle();
    for (int i = 0; i < SPLIT_POINTS; i++)
      ring_write(ADDRESS_SPLIT + 8'(i), (i + 1) << 26);
    for (int i = 0; i < SPLIT_POINTS; i++)
      read_expect(ADDRESS_SPLIT + 8'(i), (i + 1) << 26, $sformatf("SPLIT[%0d] after the reset map is restored", i));
  endtask

  task automatic run_bist();
    bit [31:0] status;
    bit [31:0] result;
    bit done = 0;
    int returned = 0;

    // Refused while records are staged
    push_uniform(20, 0);
    drain_stage(2000);
    ring_expect(1, ADDRESS_CONTROL, 32'd4, RING_REFUSED);
    ring_read(ADDRESS_STATUS, status);
    if (status[STATUS_IDLE] || status[STATUS_BIST_RUNNING])
      error($sformatf("STATUS %h with records staged", status));

    // Empty the block, then start
    control(4'b0001);
    drain_stage(3000);
    for (int bucket = 0; bucket < BUCKETS && returned < 2; bucket++)
      if (dma_store[bucket].size() != 0) begin
        dma_return(bucket);
        returned++;
      end
    dma_forget();
    drain(20000);
    wait_idle();

    // A BIST start with a flush or a clear is refused whole
    ring_expect(1, ADDRESS_CONTROL, 32'd5, RING_REFUSED);
    ring_expect(1, ADDRESS_CONTROL, 32'd6, RING_REFUSED);
    read_expect(ADDRESS_STATUS, 32'd1, "STATUS after refused BIST starts");

    ring_expect(1, ADDRESS_CONTROL, 32'd4, RING_OK);
    bist_window = 1;
    push_uniform(3, 0);
    push_beat('0, 32'h0, 1);
    ring_read(ADDRESS_STATUS, status);
    if (!status[STATUS_BIST_RUNNING] || status[STATUS_IDLE])
      error($sformatf("STATUS %h just after BIST start", status));
    ring_expect(1, ADDRESS_CONTROL, 32'd1, RING_REFUSED);
    ring_expect(1, ADDRESS_CONTROL, 32'd2, RING_REFUSED);
    read_expect(ADDRESS_BIST_RESULT, 0, "BIST_RESULT while running");

    // Poll until done
    for (int poll = 0; poll < 200 && !done; poll++) begin
      ring_read(ADDRESS_STATUS, status);
      done = status[STATUS_BIST_DONE];
      if (!done)
        wait_ring(10);
    end
    if (!done)
      error("BIST never finished");
    if (status[STATUS_BIST_FAILED] || status[STATUS_BIST_RUNNING])
      error($sformatf("STATUS %h after BIST", status));
    read_expect(ADDRESS_BIST_RESULT, 32'h0001_0000, "BIST_RESULT");
    wait_cycles(200);
    foreach (bist_accept_times[i])
      error($sformatf("beat accepted at %0.1f ns after a BIST start", bist_accept_times[i]));

    // Core reset, then normal traffic
    core_reset(5);
    bist_window = 0;
    bist_accept_times.delete();
    traffic_after_bist();
  endtask

  task automatic traffic_after_bist();
    int pair [$] = '{4, 5};
    wait_cycles(150);
    read_expect(ADDRESS_BIST_RESULT, 0, "BIST_RESULT after core reset");
    push_groups(200, pair, 6, 1);
    drain_stage(3000);
    dma_return(4);
    dma_return(5);
    drain(20000);
    check_counters();
  endtask

  // March C- makes ten accesses a word, so the 256-word sort buffers keep a
  // run going for at least 2,560 cycles after its start.
  localparam int MARCH_CYCLES = 2560;

  // Two runs without a core reset between them, each by the host procedure
  // (wait for idle, start, poll STATUS until done, read BIST_RESULT).
  task automatic run_bist_twice();
    bit [31:0] result;

    bist_by_host(1, 0, result);
    if (result != 32'h0001_0000)
      error($sformatf("BIST_RESULT %h after the first run", result));
    bist_by_host(2, result, result);
    if (result != 32'h0001_0000)
      error($sformatf("BIST_RESULT %h after the second run", result));

    core_reset(5);
    traffic_after_bist();
  endtask

  task automatic bist_by_host(int run, bit [31:0] previous, output bit [31:0] result);
    bit [31:0] status;
    longint started;
    longint cycles;
    int polls = 0;
    bit done = 0;

    wait_idle();
    started = core_cycle;
    ring_expect(1, ADDRESS_CONTROL, 32'd4, RING_OK);

    // Every poll before the end shows the run going and no result
    while (!done && polls < 200) begin
      ring_read(ADDRESS_STATUS, status);
      polls++;
      cycles = core_cycle - started;
      done = status[STATUS_BIST_DONE];
      if (done && cycles < MARCH_CYCLES)
        error($sformatf("run %0d: STATUS %h at poll %0d, %0d cycles after the start, shows done before the run can have ended",
                        run, status, polls, cycles));
      if (!done && (!status[STATUS_BIST_RUNNING] || status[STATUS_BIST_FAILED] || status[STATUS_IDLE]))
        error($sformatf("run %0d: STATUS %h at poll %0d, %0d cycles after the start", run, status, polls, cycles));
      if (!done && polls == 1)
        read_expect(ADDRESS_BIST_RESULT, previous, $sformatf("BIST_RESULT early in run %0d", run));
      if (!done)
        wait_ring(10);
    end
    if (!done)
      error($sformatf("run %0d: BIST never finished", run));
    if (status[STATUS_BIST_RUNNING] || status[STATUS_BIST_FAILED])
      error($sformatf("run %0d: STATUS %h when done, %0d cycles after the start", run, status, cycles));
    if (cycles > MARCH_CYCLES + 1000)
      error($sformatf("run %0d: done seen %0d cycles after the start", run, cycles));
    ring_read(ADDRESS_BIST_RESULT, result);
    $display("BIST run %0d: done at poll %0d, %0d cycles after the start, BIST_RESULT %h", run, polls, cycles, result);
  endtask

  task automatic run_shift_load();
    core_enable = 0;
    ring_enable = 0;
    test_mode = 1;
    scan_enable = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    test_enable = 1;
    repeat (8)
      @(posedge test_clk);
    #(test_period * 0.3);
    core_rst_n = 1;
    ring_rst_n = 1;
    repeat (4)
      @(posedge test_clk);
    scan_enable <= 1;
    repeat (3000) begin
      @(posedge test_clk);
      scan_in <= 16'(rng.next());
    end
    @(posedge test_clk);
    scan_enable <= 0;
    repeat (4)
      @(posedge test_clk);
  endtask

  task automatic run_random();
    int action;
    for (int step = 0; step < 30; step++) begin
      ready_percent = '{40 + rng.below(61), 40 + rng.below(61), 40 + rng.below(61)};
      ready_run = '{1 + rng.below(30), 1 + rng.below(30), 1 + rng.below(30)};
      record_gap_percent = rng.below(30);
      bucket_gap_percent = rng.below(30);
      action = rng.below(6);
      case (action)
        0: push_uniform(50 + rng.below(200), rng.chance(60));
        1: begin
          int pair [$];
          pair.push_back(rng.below(64));
          pair.push_back(rng.below(64));
          push_groups(50 + rng.below(150), pair, 1 + rng.below(12), rng.chance(60));
        end
        2: begin
          push_uniform(20 + rng.below(100), 0);
          wait_cycles(rng.below(80));
          control(4'b0001);
          drain_stage(10000);
          flush_armed = 0;
        end
        3: begin
          record_t records [$];
          int count = rng.below(120);
          int bucket = rng.below(64);
          for (int i = 0; i < count; i++)
            records.push_back(rng.chance(60) ? group_record(bucket, 4) : random_record(rng.below(64)));
          push_bucket(records, rng.below(2));
        end
        4: begin
          int returned = 0;
          int first = rng.below(64);
          drain_stage(10000);
          for (int i = 0; i < BUCKETS && returned < 3; i++)
            if (dma_store[(first + i) % BUCKETS].size() != 0) begin
              dma_return((first + i) % BUCKETS);
              returned++;
            end
        end
        default: begin
          drain(30000);
          control(4'b0010);
          wait_cycles(150);
        end
      endcase
      wait_cycles(rng.below(300));
    end
    push_uniform(10, 1);
    drain_stage(10000);
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      if (dma_store[bucket].size() > 2)
        dma_return(bucket);
    drain(40000);
    all_ready();
    drain(10000);
    dma_forget();
    check_counters();
  endtask

  task automatic run_named(string name);
    case (name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "bucket_sizes": run_bucket_sizes();
      "flush": run_flush();
      "duplicates": run_duplicates();
      "core_reset": run_core_reset();
      "reset_offer": run_reset_offer();
      "ring_reset": run_ring_reset();
      "ring_handshake": run_ring_handshake();
      "registers": run_registers();
      "bist": run_bist();
      "bist_twice": run_bist_twice();
      "random": run_random();
      default: error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog
  initial begin
    #(400_000.0);
    error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real period;
    string runs [$];
    binner = new();
    buckets = new();
    void'($value$plusargs("test=%s", test_name));
    runs.push_back(test_name);
    if ($value$plusargs("then=%s", then_name))
      runs.push_back(then_name);
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    rng = new({32'(seed), 32'(test_name.len() * 7919 + test_name.getc(0) * 131 + test_name.getc(test_name.len() - 1))});

    // Every run places ring_clk at another phase to core_clk.
    ring_phase = 0.13 + real'(rng.below(1000)) * 0.00977;
    if (test_name == "random")
      ring_period = 10.03;
    $display("run %s%s, seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns at %0.3f ns",
             test_name, then_name == "" ? "" : {" then ", then_name}, seed, core_period, ring_period, ring_phase);

    if (test_name == "shift_load") begin
      run_shift_load();
    end else begin
      startup();
      // A task is inlined at every call, so the runs share one call site.
      foreach (runs[i])
        run_named(runs[i]);
      drain(20000);
      if (responses.size() != 0)
        error("ring responses left over");
    end

    $display("checked %0d records in, %0d stage beats, %0d sorted records, %0d duplicate beats, %0d ring responses",
             records_total, stage_total, sorted_seen, duplicate_total, response_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
