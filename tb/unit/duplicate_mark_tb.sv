`timescale 1ns/1ps

// Unit testbench of duplicate_mark and record_output
module duplicate_mark_tb;

  // clock and ports
  logic clock = 1'b0;

  always #0.5 clock = ~clock;

  logic         reset;
  logic         scan_enable;
  logic         test_mode;
  logic         sorted_valid;
  logic         sorted_ready;
  logic [127:0] sorted_record;
  logic         sorted_last;
  logic         sorted_empty;
  logic         record_valid;
  logic         record_ready;
  logic [127:0] record_data;
  logic         record_last;
  logic         index_valid;
  logic         index_ready;
  logic [31:0]  index_data;
  logic [3:0]   index_keep;
  logic         index_last;
  logic         clear_request;
  logic         clearing;
  logic         replace_pulse;
  logic         duplicate_pulse;
  logic         idle;
  logic         bist_select;
  logic         bist_enable;
  logic         bist_write;
  logic [6:0]   bist_address;
  logic         bist_data;
  logic         bist_compare;
  logic [3:0]   bist_fail;
  logic [127:0] sorted_out_tdata;
  logic         sorted_out_tvalid;
  logic         sorted_out_tready;
  logic         sorted_out_tlast;
  logic [31:0]  duplicate_out_tdata;
  logic         duplicate_out_tvalid;
  logic         duplicate_out_tready;
  logic         duplicate_out_tlast;
  logic [3:0]   duplicate_out_tkeep;

  duplicate_mark u_mark (
    .clock           (clock),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .sorted_valid    (sorted_valid),
    .sorted_ready    (sorted_ready),
    .sorted_record   (sorted_record),
    .sorted_last     (sorted_last),
    .sorted_empty    (sorted_empty),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_data     (record_data),
    .record_last     (record_last),
    .index_valid     (index_valid),
    .index_ready     (index_ready),
    .index_data      (index_data),
    .index_keep      (index_keep),
    .index_last      (index_last),
    .clear_request   (clear_request),
    .clearing        (clearing),
    .replace_pulse   (replace_pulse),
    .duplicate_pulse (duplicate_pulse),
    .idle            (idle),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_fail       (bist_fail)
  );

  record_output u_output (
    .clock                (clock),
    .reset                (reset),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_data          (record_data),
    .record_last          (record_last),
    .index_valid          (index_valid),
    .index_ready          (index_ready),
    .index_data           (index_data),
    .index_keep           (index_keep),
    .index_last           (index_last),
    .sorted_out_tdata     (sorted_out_tdata),
    .sorted_out_tvalid    (sorted_out_tvalid),
    .sorted_out_tready    (sorted_out_tready),
    .sorted_out_tlast     (sorted_out_tlast),
    .duplicate_out_tdata  (duplicate_out_tdata),
    .duplicate_out_tvalid (duplicate_out_tvalid),
    .duplicate_out_tready (duplicate_out_tready),
    .duplicate_out_tlast  (duplicate_out_tlast),
    .duplicate_out_tkeep  (duplicate_out_tkeep)
  );

  // reporting
  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // reference model
  bit        table_valid [128][4];
  bit [14:0] table_tag [128][4];
  bit [15:0] table_quality [128][4];
  bit [31:0] table_index [128][4];
  bit [1:0]  table_fill [128];
  int        replacements_expected = 0;
  int        duplicates_expected = 0;
  bit [128:0] expected_records [$];
  bit [36:0]  expected_indices [$];

  function automatic bit [31:0] own_position(bit [127:0] record);
    return record[31:0] + {{18{record[45]}}, record[45:32]};
  endfunction

  function automatic bit is_leftmost(bit [127:0] record);
    bit [31:0] p = own_position(record);
    bit [31:0] q = record[77:46];
    if (p != q)
      return p < q;
    if (record[78] != record[79])
      return !record[78];
    return !record[96];
  endfunction

  function automatic bit [21:0] fold(bit [127:0] record);
    bit [65:0] signature = {record[79], record[78], record[77:46], own_position(record)};
    return signature[21:0] ^ signature[43:22] ^ signature[65:44];
  endfunction

  function automatic void model_clear();
    for (int set = 0; set < 128; set++) begin
      table_fill[set] = 2'd0;
      for (int way = 0; way < 4; way++)
        table_valid[set][way] = 1'b0;
    end
  endfunction

  function automatic void model_accept(bit [127:0] record, bit last, bit empty);
    bit [21:0] folded;
    int set;
    int way;
    bit found;
    bit [15:0] quality;
    bit [31:0] index;
    if (!empty) begin
      expected_records.push_back({last, record});
      if (is_leftmost(record)) begin
        folded = fold(record);
        set = folded[6:0];
        quality = record[95:80];
        index = record[127:96];
        found = 1'b0;
        for (way = 0; way < 4; way++) begin
          if (!found && table_valid[set][way] && table_tag[set][way] == folded[21:7]) begin
            found = 1'b1;
            duplicates_expected++;
            if (quality > table_quality[set][way]) begin
              expected_indices.push_back({table_index[set][way], 4'hF, 1'b0});
              table_quality[set][way] = quality;
              table_index[set][way] = index;
            end else begin
              expected_indices.push_back({index, 4'hF, 1'b0});
            end
          end
        end
        if (!found) begin
          way = table_fill[set];
          if (table_valid[set][way])
            replacements_expected++;
          table_valid[set][way] = 1'b1;
          table_tag[set][way] = folded[21:7];
          table_quality[set][way] = quality;
          table_index[set][way] = index;
          table_fill[set] = table_fill[set] + 2'd1;
        end
      end
    end
    if (last)
      expected_indices.push_back({32'd0, 4'h0, 1'b1});
  endfunction

  // stimulus
  bit [129:0] stimulus [$];
  int gap_percent = 0;
  int ready_percent = 100;
  bit hold_outputs = 1'b0;
  bit hold_duplicates = 1'b0;
  bit clear_now = 1'b0;
  int accepted = 0;
  int throughput_items = 0;
  int first_accept_cycle = 0;
  int last_accept_cycle = 0;
  int replacements_seen = 0;
  int duplicates_seen = 0;
  int ready_low_after_reset = 0;
  int bist_failures = 0;
  int reset_cycles = 0;
  bit [31:0] emitted [$];
  bit bist_data_held;
  bit counting_sweep = 1'b0;

  function automatic bit [127:0] make_record(bit [31:0] p, bit [31:0] q, bit own_reverse, bit mate_reverse, bit [15:0] quality, bit [31:0] index);
    bit [13:0] offset = 14'($urandom);
    bit [31:0] key = p - {{18{offset[13]}}, offset};
    return {index, quality, mate_reverse, own_reverse, q, offset, key};
  endfunction

  function automatic void push_record(bit [127:0] record, bit last);
    stimulus.push_back({1'b0, last, record});
  endfunction

  function automatic void push_empty_bucket();
    stimulus.push_back({1'b1, 1'b1, 128'd0});
  endfunction

  // A job of buckets drawn from a few groups. Groups share sets so that ways
  // are replaced, and some are aliases that fold to one set and tag.
  function automatic void push_job(int buckets, int longest, int groups, int seed_sets);
    bit [31:0] group_p [256];
    bit [31:0] group_q [256];
    bit        group_own [256];
    bit        group_mate [256];
    int count;
    int group;
    bit [31:0] p;
    bit [31:0] q;
    bit [6:0] target;
    for (int g = 0; g < groups; g++) begin
      group_q[g] = $urandom;
      group_p[g] = $urandom;
      group_own[g] = $urandom_range(0, 1);
      group_mate[g] = $urandom_range(0, 1);
      case ($urandom_range(0, 5))
        0: group_p[g] = group_q[g];
        1: group_p[g] = group_q[g] + 32'd1;
        2: group_p[g] = group_q[g] - 32'd1;
        default: ;
      endcase
      if (g % 3 != 0) begin
        target = 7'($urandom_range(0, seed_sets - 1));
        group_p[g][6:0] = target ^ group_p[g][28:22] ^ group_q[g][18:12];
      end
      if (g % 5 == 4) begin
        group_p[g] = group_p[g - 1];
        group_q[g] = group_q[g - 1];
        group_own[g] = !group_own[g - 1];
      end
      if (g % 7 == 6) begin
        group_p[g] = group_p[g - 1] ^ 32'h0040_0001;
        group_q[g] = group_q[g - 1];
        group_own[g] = group_own[g - 1];
        group_mate[g] = group_mate[g - 1];
      end
    end
    for (int b = 0; b < buckets; b++) begin
      count = $urandom_range(0, longest);
      if ($urandom_range(0, 9) == 0)
        count = 0;
      if (count == 0)
        push_empty_bucket();
      for (int r = 0; r < count; r++) begin
        group = $urandom_range(0, groups - 1);
        p = group_p[group];
        q = group_q[group];
        // Swapping the positions gives the other mate of the pair.
        if ($urandom_range(0, 3) == 0)
          push_record(make_record(q, p, group_mate[group], group_own[group], 16'($urandom_range(0, 9)), $urandom), r == count - 1);
        else
          push_record(make_record(p, q, group_own[group], group_mate[group], 16'($urandom_range(0, 9)), $urandom), r == count - 1);
      end
    end
  endfunction

  // engine: drive after each edge, sample just before the next one
  bit         source_taken = 1'b1;
  bit [127:0] last_sorted_tdata;
  bit [31:0]  last_duplicate_tdata;
  bit         sorted_waiting = 1'b0;
  bit         duplicate_waiting = 1'b0;

  initial begin : engine
    bit [129:0] item;
    forever begin
      @(posedge clock);
      #0.1;
      cycle++;

      // source
      if (reset) begin
        sorted_valid = 1'b0;
        source_taken = 1'b1;
      end else if (source_taken || !sorted_valid) begin
        if (stimulus.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
          item = stimulus.pop_front();
          sorted_valid = 1'b1;
          sorted_empty = item[129];
          sorted_last = item[128];
          sorted_record = item[129] ? 128'bx : item[127:0];
        end else begin
          sorted_valid = 1'b0;
          sorted_record = 128'bx;
        end
        source_taken = 1'b0;
      end

      // sinks and commands
      sorted_out_tready = !hold_outputs && $urandom_range(0, 99) < ready_percent;
      duplicate_out_tready = !hold_outputs && !hold_duplicates && $urandom_range(0, 99) < ready_percent;
      clear_request = clear_now;
      clear_now = 1'b0;

      #0.7;
      sample();
    end
  end

  task automatic sample();
    // no transfer and no ready while in reset
    if (reset) begin
      // sorted_ready is internal and falls at the first edge of the reset
      if (reset_cycles != 0 && sorted_ready !== 1'b0)
        fail("sorted_ready high in reset");
      reset_cycles++;
      if (sorted_out_tvalid !== 1'b0 || duplicate_out_tvalid !== 1'b0)
        fail("tvalid high in reset");
      expected_records.delete();
      expected_indices.delete();
      model_clear();
      sorted_waiting = 1'b0;
      duplicate_waiting = 1'b0;
      replacements_expected = 0;
      duplicates_expected = 0;
      replacements_seen = 0;
      duplicates_seen = 0;
      ready_low_after_reset = 0;
      counting_sweep = 1'b1;
      return;
    end

    reset_cycles = 0;

    // the sweep after reset holds the input
    if (counting_sweep) begin
      if (sorted_ready === 1'b1) begin
        counting_sweep = 1'b0;
        if (ready_low_after_reset != 128)
          fail($sformatf("input held %0d cycles after reset, not 128", ready_low_after_reset));
      end else begin
        ready_low_after_reset++;
        if (clearing !== 1'b1 || idle !== 1'b0)
          fail("clearing low or idle high during the sweep");
      end
    end

    // control outputs are never unknown
    if ((^{sorted_ready, sorted_out_tvalid, duplicate_out_tvalid, clearing, idle, replace_pulse, duplicate_pulse, bist_fail}) === 1'bx)
      fail($sformatf("unknown control output %b", {sorted_ready, sorted_out_tvalid, duplicate_out_tvalid, clearing, idle, replace_pulse, duplicate_pulse, bist_fail}));

    // input
    if (sorted_valid && sorted_ready) begin
      model_accept(sorted_record, sorted_last, sorted_empty);
      source_taken = 1'b1;
      if (accepted == 0)
        first_accept_cycle = cycle;
      accepted++;
      last_accept_cycle = cycle;
    end
    if (clear_request)
      model_clear();

    // sorted_out
    if (sorted_waiting && (sorted_out_tvalid !== 1'b1 || sorted_out_tdata !== last_sorted_tdata))
      fail("sorted_out beat withdrawn or changed");
    if (sorted_out_tvalid === 1'b1) begin
      sorted_waiting = !sorted_out_tready;
      last_sorted_tdata = sorted_out_tdata;
    end
    if (sorted_out_tvalid && sorted_out_tready) begin
      if (expected_records.size() == 0)
        fail("unexpected record on sorted_out");
      else if ({sorted_out_tlast, sorted_out_tdata} !== expected_records[0])
        fail($sformatf("sorted_out %h last %b, expected %h", sorted_out_tdata, sorted_out_tlast, expected_records[0]));
      if (expected_records.size() != 0)
        void'(expected_records.pop_front());
    end

    // duplicate_out
    if (duplicate_waiting && (duplicate_out_tvalid !== 1'b1 || duplicate_out_tdata !== last_duplicate_tdata))
      fail("duplicate_out beat withdrawn or changed");
    if (duplicate_out_tvalid === 1'b1) begin
      duplicate_waiting = !duplicate_out_tready;
      last_duplicate_tdata = duplicate_out_tdata;
    end
    if (duplicate_out_tvalid && duplicate_out_tready) begin
      if (expected_indices.size() == 0)
        fail("unexpected beat on duplicate_out");
      else if ({duplicate_out_tdata, duplicate_out_tkeep, duplicate_out_tlast} !== expected_indices[0])
        fail($sformatf("duplicate_out %h keep %h last %b, expected %h", duplicate_out_tdata, duplicate_out_tkeep, duplicate_out_tlast, expected_indices[0]));
      if (expected_indices.size() != 0)
        void'(expected_indices.pop_front());
      if (duplicate_out_tkeep == 4'hF)
        emitted.push_back(duplicate_out_tdata);
    end

    // status pulses
    if (replace_pulse)
      replacements_seen++;
    if (duplicate_pulse)
      duplicates_seen++;
  endtask

  // scenario helpers
  function automatic string emitted_list();
    string text;
    text = "";
    for (int i = 0; i < emitted.size(); i++) begin
      if (i == 0)
        text = $sformatf("%0d", emitted[i]);
      else
        text = $sformatf("%s %0d", text, emitted[i]);
    end
    return text;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clock);
  endtask

  task automatic apply_reset(int length);
    @(posedge clock);
    #0.05;
    reset = 1'b1;
    wait_cycles(length);
    #0.05;
    reset = 1'b0;
  endtask

  task automatic drain(string phase);
    int waited = 0;
    while ((stimulus.size() != 0 || expected_records.size() != 0 || expected_indices.size() != 0 || !idle) && waited < 20000) begin
      @(posedge clock);
      waited++;
    end
    wait_cycles(8);
    if (stimulus.size() != 0 || expected_records.size() != 0 || expected_indices.size() != 0)
      fail($sformatf("%s: %0d records and %0d index beats never left", phase, expected_records.size(), expected_indices.size()));
    if (idle !== 1'b1)
      fail($sformatf("%s: not idle after draining", phase));
    if (replacements_seen != replacements_expected || duplicates_seen != duplicates_expected)
      fail($sformatf("%s: %0d replacements and %0d duplicates counted, expected %0d and %0d", phase, replacements_seen, duplicates_seen, replacements_expected, duplicates_expected));
    $display("%s: %0d items accepted, %0d duplicates and %0d replacements since reset", phase, accepted, duplicates_seen, replacements_seen);
    throughput_items = accepted;
    accepted = 0;
  endtask

  task automatic bist_request(bit enable, bit write, bit [6:0] address, bit data, bit compare);
    @(posedge clock);
    #0.2;
    bist_enable = enable;
    bist_write = write;
    bist_address = address;
    bist_data = data;
    bist_compare = compare;
  endtask

  // BIST check: a read in cycle t reports in cycle t+4. In test mode the
  // output register shows the input registers of the cycle after the read.
  bit [63:0] bist_memory [128];
  bit [3:0]  fail_expected [16];
  bit        fail_pending [16];
  bit        fail_in_test [16];
  bit [63:0] input_copy [16];

  always @(posedge clock) begin
    #0.8;
    fail_pending[cycle % 16] = 1'b0;
    input_copy[cycle % 16] = {64{bist_data}} ^ {48'd0, bist_address, bist_address, bist_enable & !bist_write, bist_enable & bist_write};
    if (fail_pending[(cycle - 1) % 16] && fail_in_test[(cycle - 1) % 16])
      fail_expected[(cycle - 1) % 16] = (input_copy[cycle % 16] != {64{bist_data_held}}) ? 4'hF : 4'h0;
    if (bist_select && bist_enable && bist_write && !test_mode)
      bist_memory[bist_address] = {64{bist_data}};
    if (bist_select && bist_enable && !bist_write && bist_compare) begin
      fail_pending[cycle % 16] = 1'b1;
      fail_in_test[cycle % 16] = test_mode;
      fail_expected[cycle % 16] = (bist_memory[bist_address] != {64{bist_data}}) ? 4'hF : 4'h0;
      bist_data_held = bist_data;
    end
    if (!reset && cycle > 4) begin
      if (fail_pending[(cycle - 4) % 16]) begin
        if (bist_fail !== fail_expected[(cycle - 4) % 16])
          fail($sformatf("bist_fail %h, expected %h", bist_fail, fail_expected[(cycle - 4) % 16]));
        if (fail_expected[(cycle - 4) % 16] != 4'h0)
          bist_failures++;
      end else if (bist_fail !== 4'h0) begin
        fail($sformatf("bist_fail %h without a compare", bist_fail));
      end
    end
  end

  // scenario

  initial begin : scenario
    reset = 1'b1;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    sorted_valid = 1'b0;
    sorted_last = 1'b0;
    sorted_empty = 1'b0;
    sorted_out_tready = 1'b0;
    duplicate_out_tready = 1'b0;
    clear_request = 1'b0;
    bist_select = 1'b0;
    bist_enable = 1'b0;
    bist_write = 1'b0;
    bist_address = 7'd0;
    bist_data = 1'b0;
    bist_compare = 1'b0;
    wait_cycles(4);
    #0.05;
    reset = 1'b0;

    // hand-checked cases
    // A pair at 1000/5000: the second copy has the higher quality, so the
    // first copy's index leaves. The mate (p > q) is never looked up. Two
    // records at p == q with equal orientation are split by index bit 0.
    push_record(make_record(1000, 5000, 0, 1, 16'd10, 32'd100), 1'b0);
    push_record(make_record(5000, 1000, 1, 0, 16'd10, 32'd101), 1'b0);
    push_record(make_record(1000, 5000, 0, 1, 16'd20, 32'd200), 1'b0);
    push_record(make_record(1000, 5000, 0, 1, 16'd20, 32'd300), 1'b0);
    push_record(make_record(7000, 7000, 1, 1, 16'd5, 32'd400), 1'b0);
    push_record(make_record(7000, 7000, 1, 1, 16'd9, 32'd401), 1'b0);
    push_record(make_record(7000, 7000, 1, 1, 16'd9, 32'd402), 1'b1);
    push_empty_bucket();
    // orientations are part of the signature
    push_record(make_record(2000, 6000, 0, 0, 16'd5, 32'd700), 1'b0);
    push_record(make_record(2000, 6000, 0, 1, 16'd6, 32'd702), 1'b0);
    push_record(make_record(2000, 6000, 1, 0, 16'd7, 32'd704), 1'b0);
    push_record(make_record(2000, 6000, 1, 1, 16'd8, 32'd706), 1'b1);
    drain("hand-checked");
    if (emitted_list() != "100 300 400")
      fail({"hand-checked case: indices 100 300 400 expected, seen ", emitted_list()});

    // aliasing: p differs in bits 0 and 22, which fold onto each other
    push_record(make_record(32'h1234_5678, 32'h2234_5678, 0, 0, 16'd3, 32'd500), 1'b0);
    push_record(make_record(32'h1274_5679, 32'h2234_5678, 0, 0, 16'd3, 32'd502), 1'b1);
    drain("aliasing");
    if (emitted_list() != "100 300 400 502")
      fail({"aliasing case: the alias 502 must be marked, seen ", emitted_list()});

    // back-to-back and spaced records on a few sets, no gaps
    gap_percent = 0;
    ready_percent = 100;
    push_job(40, 40, 24, 2);
    drain("dense sets, no gaps");

    // random gaps and back-pressure exercise every bypass distance
    gap_percent = 40;
    ready_percent = 60;
    push_job(120, 30, 40, 4);
    drain("random gaps and back-pressure");

    gap_percent = 15;
    ready_percent = 85;
    push_job(200, 20, 60, 8);
    drain("light back-pressure");

    // long back-pressure on both outputs
    gap_percent = 0;
    ready_percent = 100;
    push_job(30, 30, 20, 3);
    wait_cycles(20);
    hold_outputs = 1'b1;
    wait_cycles(400);
    hold_outputs = 1'b0;
    drain("long back-pressure");

    // duplicate_out alone stalls, so the index FIFO fills while records flow
    push_job(20, 40, 6, 2);
    wait_cycles(10);
    hold_duplicates = 1'b1;
    wait_cycles(300);
    hold_duplicates = 1'b0;
    drain("duplicate_out stalled");

    // clear between jobs, then the same signatures again
    clear_now = 1'b1;
    wait_cycles(2);
    if (clearing !== 1'b1 || idle !== 1'b0)
      fail("clear: clearing not reported");
    wait_cycles(140);
    if (clearing !== 1'b0)
      fail("clear: sweep longer than expected");
    push_record(make_record(1000, 5000, 0, 1, 16'd20, 32'd600), 1'b1);
    drain("after clear");

    // clears while records flow, on groups packed into the first sets that
    // the sweep reaches
    gap_percent = 0;
    ready_percent = 40;
    push_job(60, 40, 6, 1);
    repeat (16) begin
      wait_cycles($urandom_range(30, 200));
      clear_now = 1'b1;
    end
    drain("clears in mid-traffic");

    // a clear while a record waits in the input register for the outputs
    ready_percent = 100;
    repeat (8) begin
      push_job(6, 30, 4, 1);
      wait_cycles($urandom_range(5, 30));
      hold_outputs = 1'b1;
      wait_cycles(20);
      clear_now = 1'b1;
      wait_cycles(200);
      hold_outputs = 1'b0;
      drain("clear behind stalled outputs");
    end

    // core reset in mid-job, then the same job again
    gap_percent = 5;
    ready_percent = 80;
    reset_mid_job();
    drain("job after mid-job reset");

    // throughput with every output ready
    gap_percent = 0;
    ready_percent = 100;
    push_job(8, 512, 200, 128);
    drain("throughput");
    $display("throughput: %0d cycles from the first to the last accepted item", last_accept_cycle - first_accept_cycle + 1);
    if (last_accept_cycle - first_accept_cycle + 1 > throughput_items + throughput_items / 100)
      fail("throughput below one record a cycle");

    // BIST on the four ways, then a reset before traffic
    bist_run();
    apply_reset(3);
    gap_percent = 20;
    ready_percent = 70;
    push_job(30, 30, 20, 3);
    drain("after BIST and reset");

    // one-cycle reset
    apply_reset(1);
    push_job(10, 20, 10, 2);
    drain("after one-cycle reset");

    wait_cycles(10);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // The job goes in twice: cut by a reset, then whole. Stale entries would
  // make the second pass hit the first pass's records.
  task automatic reset_mid_job();
    bit [129:0] job [$];
    push_job(40, 30, 20, 3);
    job = stimulus;
    wait_cycles(300);
    hold_outputs = 1'b1;
    wait_cycles(10);
    apply_reset(5);
    hold_outputs = 1'b0;
    stimulus = job;
  endtask

  task automatic bist_run();
    drain("before BIST");
    @(posedge clock);
    #0.2;
    bist_select = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address < 128; address++)
        bist_request(1'b1, 1'b1, 7'(address), pass[0], 1'b0);
      for (int address = 0; address < 128; address++)
        bist_request(1'b1, 1'b0, 7'(address), pass[0], 1'b1);
      // expecting the other value must fail every way
      for (int address = 0; address < 128; address += 17)
        bist_request(1'b1, 1'b0, 7'(address), !pass[0], 1'b1);
    end
    bist_request(1'b0, 1'b0, 7'd0, 1'b0, 1'b0);
    wait_cycles(6);

    // test mode: the output register shows the input registers, so a read
    // followed by an idle cycle at address 0 compares equal, and any other
    // address does not
    test_mode = 1'b1;
    bist_request(1'b1, 1'b0, 7'd0, 1'b1, 1'b1);
    bist_request(1'b0, 1'b0, 7'd0, 1'b1, 1'b0);
    bist_request(1'b0, 1'b0, 7'd0, 1'b1, 1'b0);
    bist_request(1'b1, 1'b0, 7'd9, 1'b1, 1'b1);
    bist_request(1'b0, 1'b0, 7'd9, 1'b1, 1'b0);
    bist_request(1'b0, 1'b0, 7'd9, 1'b1, 1'b0);
    wait_cycles(6);
    test_mode = 1'b0;
    @(posedge clock);
    #0.2;
    bist_select = 1'b0;
    if (bist_failures != 2 * 8 + 1)
      fail($sformatf("%0d BIST failures reported, expected 17", bist_failures));
  endtask

  // watchdog
  initial begin
    #60_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
