`timescale 1ns/1ps

// Unit testbench of binner
module binner_tb;

  // clock
  real period_ns = 1.0;
  logic clock = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clock = ~clock;
  end

  int cycle = 0;

  always @(posedge clock)
    cycle <= cycle + 1;

  // ports
  logic         reset = 1'b1;
  logic         scan_enable = 1'b0;
  logic         test_mode = 1'b0;
  logic [127:0] record_in_tdata = '0;
  logic         record_in_tvalid = 1'b0;
  logic         record_in_tlast = 1'b0;
  logic         record_in_tready;
  logic [255:0] stage_out_tdata;
  logic         stage_out_tvalid;
  logic         stage_out_tready = 1'b0;
  logic         stage_out_tlast;
  logic [5:0]   stage_out_tdest;
  logic [31:0]  stage_out_tkeep;
  logic         split_write = 1'b0;
  logic [5:0]   split_index = '0;
  logic [31:0]  split_write_data = '0;
  logic [31:0]  split_read_data;
  logic         flush_request = 1'b0;
  logic         hold_input = 1'b0;
  logic         flush_busy;
  logic         idle;
  logic         record_accepted;
  logic         bist_select = 1'b0;
  logic         bist_enable = 1'b0;
  logic         bist_write = 1'b0;
  logic [5:0]   bist_address = '0;
  logic         bist_data = 1'b0;
  logic         bist_compare = 1'b0;
  logic [3:0]   bist_fail;

  binner dut (
    .clock            (clock),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .record_in_tdata  (record_in_tdata),
    .record_in_tvalid (record_in_tvalid),
    .record_in_tlast  (record_in_tlast),
    .record_in_tready (record_in_tready),
    .stage_out_tdata  (stage_out_tdata),
    .stage_out_tvalid (stage_out_tvalid),
    .stage_out_tready (stage_out_tready),
    .stage_out_tlast  (stage_out_tlast),
    .stage_out_tdest  (stage_out_tdest),
    .stage_out_tkeep  (stage_out_tkeep),
    .split_write      (split_write),
    .split_index      (split_index),
    .split_write_data (split_write_data),
    .split_read_data  (split_read_data),
    .flush_request    (flush_request),
    .hold_input       (hold_input),
    .flush_busy       (flush_busy),
    .idle             (idle),
    .record_accepted  (record_accepted),
    .bist_select      (bist_select),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_compare     (bist_compare),
    .bist_fail        (bist_fail)
  );

  // errors
  int errors = 0;

  task automatic error(string text);
    errors++;
    if (errors <= 10)
      $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  // watchdog
  initial begin
    #(period_ns * 400000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // random numbers
  logic [63:0] seed = 64'h5DEE_CE66_D1CE_4E5D;

  function automatic logic [31:0] next_random();
    seed = seed * 64'd6364136223846793005 + 64'd1442695040888963407;
    return seed[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // reference model
  logic [31:0]  model_split [63];
  logic [127:0] staged [64][8];
  int           staged_count [64];
  logic [264:0] expected [$];
  int           flush_beats = 0;

  function automatic void model_reset();
    for (int i = 0; i < 63; i++)
      model_split[i] = 32'(i + 1) << 26;
    for (int b = 0; b < 64; b++)
      staged_count[b] = 0;
    expected.delete();
    flush_beats = 0;
  endfunction

  function automatic int bucket_of(logic [31:0] key);
    int count = 0;
    for (int i = 0; i < 63; i++)
      if (key >= model_split[i])
        count++;
    return count;
  endfunction

  // expected beat: {flush, last, upper kept, bucket, data}
  function automatic void send(int bucket, bit from_flush);
    int count = staged_count[bucket];
    int beats = (count + 1) / 2;
    for (int beat = 0; beat < beats; beat++) begin
      logic [255:0] data;
      bit upper;
      data[127:0] = staged[bucket][2 * beat];
      upper = 2 * beat + 1 < count;
      data[255:128] = upper ? staged[bucket][2 * beat + 1] : 128'd0;
      expected.push_back({from_flush, beat == beats - 1, upper, 6'(bucket), data});
      if (from_flush)
        flush_beats++;
    end
    staged_count[bucket] = 0;
  endfunction

  function automatic void model_bin(logic [127:0] record);
    int bucket = bucket_of(record[31:0]);
    staged[bucket][staged_count[bucket]] = record;
    staged_count[bucket]++;
    if (staged_count[bucket] == 8)
      send(bucket, 1'b0);
  endfunction

  function automatic void model_flush();
    for (int b = 0; b < 64; b++)
      if (staged_count[b] != 0)
        send(b, 1'b1);
  endfunction

  function automatic int staged_total();
    int total = 0;
    for (int b = 0; b < 64; b++)
      total += staged_count[b];
    return total;
  endfunction

  // record source
  logic [128:0] source [$];
  int           gap_percent = 0;
  int           accepted_total = 0;
  int           accepted_pulses = 0;
  logic [31:0]  record_number = 0;
  bit           measure = 0;
  int           measure_cycles = 0;
  int           measure_records = 0;

  function automatic logic [127:0] make_record(logic [31:0] key);
    record_number++;
    return {record_number, next_random(), next_random(), key};
  endfunction

  function automatic void push_uniform(int count, bit last);
    for (int i = 0; i < count; i++)
      source.push_back({last && i == count - 1, make_record(next_random())});
  endfunction

  // runs of records in one bucket, with the reset split points
  function automatic void push_runs(int count, int longest, bit last);
    int made = 0;
    while (made < count) begin
      int bucket = below(64);
      int length = 1 + below(longest);
      for (int i = 0; i < length && made < count; i++) begin
        made++;
        source.push_back({last && made == count, make_record({6'(bucket), 26'(next_random())})});
      end
    end
  endfunction

  // n records into bucket b, with the reset split points
  function automatic void push_bucket(int bucket, int count, bit last);
    for (int i = 0; i < count; i++)
      source.push_back({last && i == count - 1, make_record({6'(bucket), 26'(next_random())})});
  endfunction

  always @(posedge clock) begin
    bit offered;
    offered = record_in_tvalid && !reset;
    if (record_in_tvalid && record_in_tready) begin
      if (reset)
        error("record accepted in reset");
      if (hold_input)
        error("record accepted while the input is held");
      if (flush_beats != 0)
        error("record accepted before the flush ended");
      model_bin(record_in_tdata[127:0]);
      if (record_in_tlast)
        model_flush();
      accepted_total++;
      if (measure)
        measure_records++;
      void'(source.pop_front());
      offered = 0;
    end
    if (flush_request && !reset && !flush_busy)
      model_flush();
    if (measure && record_in_tvalid && stage_out_tready)
      measure_cycles++;
    if (record_accepted)
      accepted_pulses++;
    if (!offered) begin
      if (source.size() > 0 && below(100) >= gap_percent) begin
        logic [128:0] head;
        head = source[0];
        record_in_tvalid <= 1'b1;
        record_in_tdata <= head[127:0];
        record_in_tlast <= head[128];
      end else begin
        record_in_tvalid <= 1'b0;
        record_in_tlast <= 1'b0;
      end
    end
  end

  // stage_out sink
  int           ready_percent = 100;
  bit           held = 0;
  logic [255:0] held_data;
  logic [38:0]  held_framing;
  int           beats_seen = 0;
  int           reset_cycles = 0;

  always @(posedge clock) begin
    if (reset) begin
      reset_cycles++;
      if (reset_cycles > 1 && stage_out_tvalid)
        error("stage_out_tvalid high in reset");
      if (record_in_tready)
        error("record_in_tready high in reset");
      held = 0;
    end else begin
      reset_cycles = 0;
      if (held && (!stage_out_tvalid || stage_out_tdata != held_data
                   || {stage_out_tlast, stage_out_tdest, stage_out_tkeep} != held_framing))
        error("stage_out changed a beat before it was taken");
      held = stage_out_tvalid && !stage_out_tready;
      held_data = stage_out_tdata;
      held_framing = {stage_out_tlast, stage_out_tdest, stage_out_tkeep};
      if (stage_out_tvalid && stage_out_tready)
        check_beat();
    end
    stage_out_tready <= below(100) < ready_percent;
  end

  task automatic check_beat();
    logic [264:0] item;
    logic [31:0] keep;
    beats_seen++;
    if (expected.size() == 0) begin
      error($sformatf("unexpected beat, bucket %0d", stage_out_tdest));
      return;
    end
    item = expected.pop_front();
    if (item[264])
      flush_beats--;
    keep = item[262] ? 32'hFFFF_FFFF : 32'h0000_FFFF;
    if (stage_out_tlast != item[263] || stage_out_tdest != item[261:256] || stage_out_tkeep != keep)
      error($sformatf("beat framing: bucket %0d last %0d keep %h, expected bucket %0d last %0d keep %h",
                      stage_out_tdest, stage_out_tlast, stage_out_tkeep, item[261:256], item[263], keep));
    if (stage_out_tdata[127:0] != item[127:0] || (item[262] && stage_out_tdata[255:128] != item[255:128]))
      error($sformatf("beat data of bucket %0d", item[261:256]));
  endtask

  // The sequence below drives its inputs on the falling edge, to stay clear
  // of the rising edge of the gated clock inside the binner.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clock);
  endtask

  task automatic wait_source_empty();
    while (source.size() > 0 || record_in_tvalid)
      @(negedge clock);
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    while ((expected.size() > 0 || flush_busy || stage_out_tvalid) && waited < limit) begin
      @(negedge clock);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("stage_out did not drain, %0d beats missing", expected.size()));
  endtask

  task automatic apply_reset(int length);
    reset = 1'b1;
    wait_cycles(length);
    source.delete();
    wait_cycles(1);
    model_reset();
    reset = 1'b0;
    @(negedge clock);
  endtask

  task automatic request_flush();
    flush_request = 1'b1;
    @(negedge clock);
    flush_request = 1'b0;
    if (!flush_busy)
      error("flush_busy low after a flush request");
  endtask

  task automatic write_split(int index, logic [31:0] value);
    split_write = 1'b1;
    split_index = 6'(index);
    split_write_data = value;
    @(negedge clock);
    split_write = 1'b0;
    if (index < 63)
      model_split[index] = value;
  endtask

  task automatic check_split(int index);
    logic [31:0] value;
    split_index = 6'(index);
    @(negedge clock);
    value = index < 63 ? model_split[index] : 32'd0;
    if (split_read_data !== value)
      error($sformatf("split %0d reads %h, expected %h", index, split_read_data, value));
  endtask

  // BIST access on all four macros
  task automatic bist_access(bit write, int address, bit data, bit compare);
    bist_enable = 1'b1;
    bist_write = write;
    bist_address = 6'(address);
    bist_data = data;
    bist_compare = compare;
    @(negedge clock);
    bist_enable = 1'b0;
    bist_write = 1'b0;
    bist_compare = 1'b0;
  endtask

  task automatic check_bist_read(int address, bit data, logic [3:0] fail);
    bist_access(1'b0, address, data, 1'b1);
    for (int i = 1; i <= 5; i++) begin
      if (i == 4 && bist_fail !== fail)
        error($sformatf("bist_fail %b four cycles after a read, expected %b", bist_fail, fail));
      if (i != 4 && bist_fail !== 4'd0)
        error($sformatf("bist_fail %b %0d cycles after a read", bist_fail, i));
      @(negedge clock);
    end
  endtask

  // runs
  int accepted_before;

  initial begin
    model_reset();
    wait_cycles(4);
    reset = 1'b0;
    @(negedge clock);

    // known outputs and idle after reset, split points at their reset values
    if ($isunknown({record_in_tready, stage_out_tvalid, stage_out_tlast, stage_out_tdest, stage_out_tkeep,
                    flush_busy, idle, record_accepted, bist_fail}))
      error("a control output is unknown after reset");
    if (!idle)
      error("not idle after reset");
    check_split(0);
    check_split(31);
    check_split(62);
    check_split(63);

    // uniform keys with gaps and output stalls, flushed by tlast
    gap_percent = 20;
    ready_percent = 60;
    push_uniform(3000, 1);
    wait_source_empty();
    wait_drained(20000);
    if (!idle)
      error("not idle after a flush");

    // runs in one bucket and a flush from the register while records flow
    gap_percent = 0;
    ready_percent = 100;
    push_runs(3000, 20, 0);
    wait_cycles(2000);
    request_flush();
    wait_source_empty();
    request_flush();
    wait_drained(20000);

    // every partial size, and tlast on the record that fills a bucket
    ready_percent = 80;
    for (int n = 1; n <= 7; n++)
      push_bucket(10 * n - 7, n, 0);
    push_bucket(62, 7, 0);
    push_bucket(62, 1, 1);
    wait_source_empty();
    wait_drained(2000);

    // a reset during a flush, then the same job again
    for (int n = 1; n <= 7; n++)
      push_bucket(9 * n, n, 0);
    push_bucket(0, 3, 1);
    ready_percent = 5;
    wait_source_empty();
    wait_cycles(20);
    if (!flush_busy)
      error("flush_busy low during a flush");
    apply_reset(2);
    ready_percent = 100;
    for (int n = 1; n <= 7; n++)
      push_bucket(9 * n, n, 0);
    push_bucket(0, 3, 1);
    wait_source_empty();
    wait_drained(2000);

    // long output stalls against runs of one bucket
    ready_percent = 10;
    push_runs(1500, 40, 1);
    wait_source_empty();
    wait_drained(60000);

    // a flush with nothing staged
    ready_percent = 100;
    request_flush();
    wait_drained(1000);

    // ingest rate with uniform keys and the output always ready
    gap_percent = 0;
    push_uniform(6000, 1);
    measure = 1;
    wait_source_empty();
    measure = 0;
    wait_drained(20000);
    $display("ingest %0d records in %0d cycles, %0.2f%%", measure_records, measure_cycles,
             100.0 * measure_records / measure_cycles);
    if (measure_records * 100 < measure_cycles * 98)
      error("ingest below 98 records in 100 cycles");

    // narrow low buckets, so most keys land in bucket 63
    for (int i = 0; i < 63; i++)
      write_split(i, 32'(i) << 20);
    for (int i = 0; i < 64; i++)
      check_split(i);
    ready_percent = 70;
    push_uniform(1000, 0);
    for (int i = 0; i < 500; i++)
      source.push_back({1'b0, make_record(32'(below(64)) << 20 | 32'(below(1 << 20)))});
    source.push_back({1'b1, make_record(32'h0000_0001)});
    wait_source_empty();
    wait_drained(20000);

    // a reset in mid-traffic, with the next record offered in the first cycle
    ready_percent = 50;
    push_uniform(2000, 0);
    wait_cycles(700);
    reset = 1'b1;
    wait_cycles(3);
    model_reset();
    source.delete();
    push_uniform(1, 0);
    wait_cycles(2);
    reset = 1'b0;
    accepted_before = accepted_total;
    @(negedge clock);
    if (accepted_total != accepted_before + 1)
      error("the record offered in the first cycle after reset was not taken");
    check_split(5);
    push_uniform(1500, 1);
    wait_source_empty();
    wait_drained(20000);

    // A reset while the clock gate is closed still clears the fill counters.
    ready_percent = 100;
    push_uniform(40, 0);
    wait_source_empty();
    wait_cycles(30);
    if (idle)
      error("idle with records staged");
    apply_reset(3);
    request_flush();
    wait_drained(1000);

    // memory BIST on an idle binner
    hold_input = 1'b1;
    push_uniform(4, 0);
    wait_cycles(2);
    bist_select = 1'b1;
    wait_cycles(1);
    bist_access(1'b1, 9, 1'b0, 1'b0);
    bist_access(1'b1, 10, 1'b1, 1'b0);
    check_bist_read(9, 1'b0, 4'b0000);
    check_bist_read(10, 1'b1, 4'b0000);
    check_bist_read(9, 1'b1, 4'b1111);
    wait_cycles(2);
    bist_select = 1'b0;
    wait_cycles(2);
    hold_input = 1'b0;
    apply_reset(3);

    // traffic after BIST and reset
    push_uniform(500, 1);
    wait_source_empty();
    wait_drained(20000);

    if (accepted_pulses != accepted_total)
      error($sformatf("%0d record_accepted pulses for %0d records", accepted_pulses, accepted_total));
    if (!idle)
      error("not idle at the end");
    $display("%0d records, %0d beats", accepted_total, beats_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
