`timescale 1ns/1ps

// Unit testbench of sort_engine
module sort_engine_tb;

  import shofar_pkg::*;

  // clock
  real period_ns = 1.0;
  logic clock = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clock = ~clock;
  end

  int cycle = 0;

  always @(posedge clock)
    cycle <= cycle + 1;

  // ports
  logic         reset = 1'b1;
  logic         scan_enable = 1'b0;
  logic         test_mode = 1'b0;
  logic [255:0] bucket_in_tdata = '0;
  logic         bucket_in_tvalid = 1'b0;
  logic         bucket_in_tready;
  logic         bucket_in_tlast = 1'b0;
  logic [31:0]  bucket_in_tkeep = '0;
  logic         hold_input = 1'b0;
  logic         sorted_valid;
  logic         sorted_ready = 1'b0;
  logic [127:0] sorted_record;
  logic         sorted_last;
  logic         sorted_empty;
  logic         idle;
  logic         oversize_pulse;
  logic         bucket_done_pulse;
  logic [3:0]   merge_ways;
  logic [3:0]   merge_passes;
  logic         bist_select = 1'b0;
  logic         bist_enable = 1'b0;
  logic         bist_write = 1'b0;
  logic [7:0]   bist_address = '0;
  logic         bist_data = 1'b0;
  logic         bist_compare = 1'b0;
  logic [3:0]   bist_fail;

  sort_engine dut (
    .clock             (clock),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .bucket_in_tdata   (bucket_in_tdata),
    .bucket_in_tvalid  (bucket_in_tvalid),
    .bucket_in_tready  (bucket_in_tready),
    .bucket_in_tlast   (bucket_in_tlast),
    .bucket_in_tkeep   (bucket_in_tkeep),
    .hold_input        (hold_input),
    .sorted_valid      (sorted_valid),
    .sorted_ready      (sorted_ready),
    .sorted_record     (sorted_record),
    .sorted_last       (sorted_last),
    .sorted_empty      (sorted_empty),
    .idle              (idle),
    .oversize_pulse    (oversize_pulse),
    .bucket_done_pulse (bucket_done_pulse),
    .merge_ways        (merge_ways),
    .merge_passes      (merge_passes),
    .bist_select       (bist_select),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail)
  );

  task automatic fail(input string message);
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // watchdog
  initial begin
    #(4000000.0 * period_ns);
    fail("watchdog");
  end

  // expected passes
  function automatic int pass_count(int ways);
    int span = 1;
    int passes = 0;
    while (span < BUCKET_RECORDS) begin
      span = span * ways;
      passes++;
    end
    return passes;
  endfunction

  // stimulus: beats waiting for bucket_in, and the items expected on the output
  logic [255:0] beat_data_queue [$];
  logic [31:0]  beat_keep_queue [$];
  logic         beat_last_queue [$];
  logic [127:0] expected_record [$];
  logic         expected_last [$];
  logic         expected_empty [$];
  int           expected_buckets = 0;
  int           expected_oversize = 0;
  int           serial = 0;

  localparam int PLAIN = 0;
  localparam int RAGGED = 1;
  localparam int LEADING = 2;
  localparam int RANDOM_KEYS = 0;
  localparam int RISING_KEYS = 1;
  localparam int FALLING_KEYS = 2;
  localparam int EQUAL_KEYS = 3;

  function automatic logic [127:0] make_record(int order, int position, int key_range);
    logic [127:0] record;
    record = {$urandom, $urandom, $urandom, $urandom};
    case (order)
      RISING_KEYS: record[31:0] = 32'(position * 3);
      FALLING_KEYS: record[31:0] = 32'(100000 - position * 3);
      EQUAL_KEYS: record[31:0] = 32'h1234_5678;
      default: record[31:0] = $urandom_range(key_range - 1);
    endcase
    record[127:96] = serial;
    serial++;
    return record;
  endfunction

  // A lane that is only partly kept carries a record that must be dropped.
  function automatic logic [15:0] partial_keep();
    logic [15:0] keep;
    keep = 16'($urandom);
    keep[$urandom_range(15)] = 1'b0;
    return keep;
  endfunction

  task automatic push_beat(input logic [127:0] low, input logic [127:0] high, input logic [31:0] keep);
    beat_data_queue.push_back({high, low});
    beat_keep_queue.push_back(keep);
    beat_last_queue.push_back(1'b0);
  endtask

  logic [127:0] kept [$];

  task automatic add_bucket(input int size, input int shape, input int order, input int key_range);
    logic [127:0] junk;
    logic [127:0] held;
    int           made = 0;
    int           choice;

    kept.delete();
    while (made < size) begin
      choice = shape == RAGGED ? $urandom_range(7) : 0;
      if (shape == LEADING && made == 0)
        choice = 1;
      junk = {$urandom, $urandom, $urandom, $urandom};
      if (size - made == 1 && (choice == 0 || choice > 5))
        choice = 1;
      case (choice)
        1: begin
          held = make_record(order, made, key_range);
          push_beat(held, junk, 32'h0000_FFFF);
          kept.push_back(held);
          made++;
        end
        2: begin
          held = make_record(order, made, key_range);
          push_beat(junk, held, 32'hFFFF_0000);
          kept.push_back(held);
          made++;
        end
        3: begin
          push_beat(junk, junk, 32'h0000_0000);
        end
        4: begin
          held = make_record(order, made, key_range);
          push_beat(held, junk, {partial_keep(), 16'hFFFF});
          kept.push_back(held);
          made++;
        end
        5: begin
          held = make_record(order, made, key_range);
          push_beat(junk, held, {16'hFFFF, partial_keep()});
          kept.push_back(held);
          made++;
        end
        default: begin
          held = make_record(order, made, key_range);
          kept.push_back(held);
          made++;
          junk = make_record(order, made, key_range);
          kept.push_back(junk);
          made++;
          push_beat(held, junk, 32'hFFFF_FFFF);
        end
      endcase
    end
    if (beat_last_queue.size() == 0 || beat_last_queue[beat_last_queue.size() - 1] || (shape == RAGGED && $urandom_range(3) == 0))
      push_beat('0, '0, 32'h0000_0000);
    beat_last_queue[beat_last_queue.size() - 1] = 1'b1;

    // stable sort of the kept records, by key
    if (kept.size() > BUCKET_RECORDS) begin
      expected_oversize++;
    end else begin
      for (int i = 1; i < kept.size(); i++) begin
        held = kept[i];
        choice = i;
        junk = kept[choice - 1];
        while (choice > 0 && junk[31:0] > held[31:0]) begin
          kept[choice] = junk;
          choice--;
          if (choice > 0)
            junk = kept[choice - 1];
        end
        kept[choice] = held;
      end
      if (kept.size() == 0) begin
        expected_record.push_back('0);
        expected_last.push_back(1'b1);
        expected_empty.push_back(1'b1);
      end
      for (int i = 0; i < kept.size(); i++) begin
        expected_record.push_back(kept[i]);
        expected_last.push_back(i == kept.size() - 1);
        expected_empty.push_back(1'b0);
      end
      expected_buckets++;
    end
  endtask

  // bucket_in driver
  // Every process drives on the falling edge and looks at the handshakes a
  // tenth of a period later, so what it sees is taken on the next rising edge.
  int  valid_percent = 100;
  bit  drive_enable = 1'b1;
  bit  beat_offered = 1'b0;
  bit  beat_taken = 1'b0;
  int  tready_in_reset = 0;
  int  tready_in_hold = 0;

  always @(negedge clock) begin
    if (beat_taken) begin
      void'(beat_data_queue.pop_front());
      void'(beat_keep_queue.pop_front());
      void'(beat_last_queue.pop_front());
      beat_offered = 1'b0;
    end
    if (!beat_offered && drive_enable && beat_data_queue.size() > 0 && $urandom_range(99) < valid_percent)
      beat_offered = 1'b1;
    bucket_in_tvalid <= beat_offered;
    bucket_in_tdata <= beat_offered ? beat_data_queue[0] : 256'(0);
    bucket_in_tkeep <= beat_offered ? beat_keep_queue[0] : 32'(0);
    bucket_in_tlast <= beat_offered ? beat_last_queue[0] : 1'b0;
    #(period_ns / 10.0);
    beat_taken = bucket_in_tvalid && bucket_in_tready;
    if (reset && bucket_in_tready)
      tready_in_reset++;
    if (hold_input && bucket_in_tready)
      tready_in_hold++;
  end

  // output monitor
  int  ready_percent = 100;
  int  done_count = 0;
  int  oversize_count = 0;
  int  last_cycles [$];

  logic [127:0] expected_front;

  always @(negedge clock) begin
    #(period_ns / 10.0);
    if (!reset && sorted_valid && sorted_ready) begin
      if (expected_record.size() == 0)
        fail("unexpected output");
      expected_front = expected_record[0];
      if (sorted_empty !== expected_empty[0])
        fail($sformatf("sorted_empty %b, expected %b", sorted_empty, expected_empty[0]));
      if (!sorted_empty && sorted_record !== expected_front)
        fail($sformatf("record index %0d key %h, expected index %0d key %h", sorted_record[127:96], sorted_record[31:0], expected_front[127:96], expected_front[31:0]));
      if (sorted_last !== expected_last[0])
        fail($sformatf("sorted_last %b, expected %b", sorted_last, expected_last[0]));
      if (sorted_last)
        last_cycles.push_back(cycle);
      void'(expected_record.pop_front());
      void'(expected_last.pop_front());
      void'(expected_empty.pop_front());
    end
    if (!reset && bucket_done_pulse)
      done_count++;
    if (!reset && oversize_pulse)
      oversize_count++;
  end

  always @(negedge clock) begin
    sorted_ready <= $urandom_range(99) < ready_percent;
  end

  // helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clock);
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while (beat_data_queue.size() > 0 || expected_record.size() > 0 || !idle || beat_offered) begin
      @(negedge clock);
      waited++;
      if (waited > limit)
        fail($sformatf("not drained, %0d beats and %0d records left", beat_data_queue.size(), expected_record.size()));
    end
    wait_cycles(4);
  endtask

  task automatic check_counts(input string phase);
    if (done_count != expected_buckets)
      fail($sformatf("%s: %0d buckets done, expected %0d", phase, done_count, expected_buckets));
    if (oversize_count != expected_oversize)
      fail($sformatf("%s: %0d oversize pulses, expected %0d", phase, oversize_count, expected_oversize));
  endtask

  // The caller queues the next bucket before release_reset, so its first
  // beat waits through the reset and must be taken in the first cycle after.
  task automatic apply_reset(input int length);
    @(negedge clock);
    reset <= 1'b1;
    drive_enable = 1'b0;
    wait_cycles(length);
    beat_data_queue.delete();
    beat_keep_queue.delete();
    beat_last_queue.delete();
    beat_offered = 1'b0;
    beat_taken = 1'b0;
    expected_record.delete();
    expected_last.delete();
    expected_empty.delete();
    expected_buckets = 0;
    expected_oversize = 0;
    done_count = 0;
    oversize_count = 0;
    drive_enable = 1'b1;
  endtask

  task automatic release_reset();
    wait_cycles(2);
    if (!bucket_in_tvalid)
      fail("no beat waiting through the reset");
    reset <= 1'b0;
    #(period_ns / 10.0);
    if (!bucket_in_tready)
      fail("bucket_in_tready low in the first cycle after reset");
  endtask

  // throughput with every output ready and full buckets back to back
  task automatic measure(input int order, input string name);
    int passes;
    real per_bucket;
    real per_pass;

    passes = pass_count(MERGE_WAYS);
    valid_percent = 100;
    ready_percent = 100;
    last_cycles.delete();
    for (int i = 0; i < 6; i++)
      add_bucket(BUCKET_RECORDS, PLAIN, order, 1 << 30);
    wait_drained(6 * 4000);
    per_bucket = real'(last_cycles[5] - last_cycles[2]) / 3.0;
    per_pass = per_bucket / real'(passes);
    $display("throughput, %s keys: %0.1f cycles a bucket, %0.1f a pass", name, per_bucket, per_pass);
    if (per_pass > 538.0)
      fail($sformatf("%s keys: %0.1f cycles a pass", name, per_pass));
  endtask

  // BIST access on all four macros
  task automatic bist_access(input logic write, input logic [7:0] address, input logic data, input logic compare);
    @(negedge clock);
    bist_enable <= 1'b1;
    bist_write <= write;
    bist_address <= address;
    bist_data <= data;
    bist_compare <= compare;
    @(negedge clock);
    bist_enable <= 1'b0;
    bist_write <= 1'b0;
    bist_compare <= 1'b0;
  endtask

  task automatic bist_read_expect(input logic [7:0] address, input logic data, input logic [3:0] fails);
    bist_access(1'b0, address, data, 1'b1);
    for (int delay = 1; delay <= 5; delay++) begin
      if (delay == 4 && bist_fail !== fails)
        fail($sformatf("bist_fail %b at address %0d, expected %b", bist_fail, address, fails));
      if (delay != 4 && bist_fail !== 4'b0000)
        fail($sformatf("bist_fail %b outside its cycle", bist_fail));
      @(negedge clock);
    end
  endtask

  // test sequence
  int sizes [] = '{0, 1, 2, 7, 8, 9, 63, 64, 65, 300, 511, 512, 513, 0, 37, 600, 512};

  initial begin
    wait_cycles(5);
    reset <= 1'b0;
    wait_cycles(2);

    if (merge_ways !== 4'(MERGE_WAYS) || merge_passes !== 4'(pass_count(MERGE_WAYS)))
      fail("merge_ways or merge_passes");
    if (!idle || !bucket_in_tready)
      fail("not idle and ready after reset");

    // sizes from empty to oversize, plain beats, every output ready
    foreach (sizes[i])
      add_bucket(sizes[i], PLAIN, RANDOM_KEYS, 16);
    wait_drained(200000);
    check_counts("plain");

    // ragged beats, partial keeps, gaps and back-pressure
    valid_percent = 60;
    ready_percent = 50;
    foreach (sizes[i])
      add_bucket(sizes[i], RAGGED, RANDOM_KEYS, 8);
    for (int i = 0; i < 6; i++)
      add_bucket($urandom_range(520), RAGGED, RANDOM_KEYS, 64);
    wait_drained(400000);
    check_counts("ragged");

    // a flushed partial burst ahead of full bursts
    valid_percent = 100;
    ready_percent = 90;
    add_bucket(300, LEADING, RANDOM_KEYS, 4);
    add_bucket(512, LEADING, RANDOM_KEYS, 4);
    wait_drained(20000);
    check_counts("leading");

    // hold_input stops the loader
    add_bucket(40, PLAIN, RANDOM_KEYS, 100);
    hold_input <= 1'b1;
    wait_cycles(50);
    if (expected_record.size() != 40)
      fail("records moved while held");
    hold_input <= 1'b0;
    wait_drained(20000);
    check_counts("hold");
    if (tready_in_hold != 0)
      fail("bucket_in_tready high while held");

    // throughput
    measure(RANDOM_KEYS, "random");
    measure(RISING_KEYS, "rising");
    measure(FALLING_KEYS, "falling");
    measure(EQUAL_KEYS, "equal");
    check_counts("throughput");

    // reset while loading, then while sorting
    ready_percent = 80;
    add_bucket(512, PLAIN, RANDOM_KEYS, 1000);
    add_bucket(512, PLAIN, RANDOM_KEYS, 1000);
    wait_cycles(100);
    apply_reset(1);
    add_bucket(200, PLAIN, RANDOM_KEYS, 1000);
    release_reset();
    wait_drained(20000);
    check_counts("reset while loading");
    add_bucket(512, PLAIN, RANDOM_KEYS, 1000);
    add_bucket(512, RAGGED, RANDOM_KEYS, 1000);
    wait_cycles(1200);
    apply_reset(3);
    add_bucket(5, PLAIN, RANDOM_KEYS, 1000);
    release_reset();
    wait_drained(20000);
    check_counts("reset while sorting");
    if (tready_in_reset != 0)
      fail("bucket_in_tready high in reset");

    // BIST on all four macros, then test mode
    wait_cycles(2);
    bist_select <= 1'b1;
    for (int address = 0; address < 4; address++)
      bist_access(1'b1, 8'(address), address[0], 1'b0);
    for (int address = 0; address < 4; address++)
      bist_read_expect(8'(address), address[0], 4'b0000);
    bist_read_expect(8'd2, 1'b1, 4'b1111);
    test_mode <= 1'b1;
    bist_access(1'b1, 8'd1, 1'b0, 1'b0);
    bist_read_expect(8'd3, 1'b0, 4'b1111);
    test_mode <= 1'b0;
    bist_read_expect(8'd1, 1'b1, 4'b0000);
    wait_cycles(2);
    bist_select <= 1'b0;

    // normal traffic after BIST and reset
    apply_reset(2);
    add_bucket(77, RAGGED, RANDOM_KEYS, 10);
    release_reset();
    wait_drained(20000);
    check_counts("after BIST");

    $display("BENCH PASS");
    $finish;
  end

endmodule
