// Hand-worked cases for the reference model, run without the design
module model_selftest;
  import shofar_model::*;

  int errors = 0;

  task automatic expect_value(string what, longint seen, longint wanted);
    if (seen != wanted) begin
      $display("ERROR %s: got %0h, expected %0h", what, seen, wanted);
      errors++;
    end
  endtask

  initial begin
    binner_model binner;
    bucket_model buckets;
    duplicate_model marker;
    record_t record;
    record_t group [5];
    bit [31:0] loser;
    bit hit;
    stage_beat_t beat;
    bit [31:0] keys [$];

    // Positions and orientation rule
    expect_value("own position, offset -4", own_position(make_record(32'd100, 14'h3FFC, 0, 0, 0, 0, 0)), 96);
    expect_value("own position wraps", own_position(make_record(32'd2, 14'h3FFC, 0, 0, 0, 0, 0)), 32'hFFFF_FFFE);
    expect_value("p < q", is_leftmost(make_record(32'd10, 14'd0, 32'd11, 1, 0, 0, 32'd1)), 1);
    expect_value("p > q", is_leftmost(make_record(32'd12, 14'd0, 32'd11, 0, 1, 0, 32'd0)), 0);
    expect_value("p == q, forward own", is_leftmost(make_record(32'd100, 14'h3FFC, 32'd96, 0, 1, 0, 32'd1)), 1);
    expect_value("p == q, reverse own", is_leftmost(make_record(32'd100, 14'h3FFC, 32'd96, 1, 0, 0, 32'd0)), 0);
    expect_value("p == q, same, read 0", is_leftmost(make_record(32'd96, 14'd0, 32'd96, 1, 1, 0, 32'd6)), 1);
    expect_value("p == q, same, read 1", is_leftmost(make_record(32'd96, 14'd0, 32'd96, 0, 0, 0, 32'd7)), 0);
    expect_value("wrapped p is right of q", is_leftmost(make_record(32'd2, 14'h3FFC, 32'd100, 0, 0, 0, 0)), 0);

    // Fold: p = 5, q = 9 gives 5 ^ (9 << 10) = 22'h2405
    expect_value("fold small", signature_fold(make_record(32'd5, 14'd0, 32'd9, 0, 0, 0, 0)), 22'h2405);
    // q = 32'h0100_0009 adds q[31:12] = 20'h01000 from the top slice
    expect_value("fold", signature_fold(make_record(32'd5, 14'd0, 32'h0100_0009, 0, 0, 0, 0)), 22'h3405);
    expect_value("fold alias", signature_fold(make_record(32'h0040_0004, 14'd0, 32'h0100_0009, 0, 0, 0, 0)), 22'h3405);
    expect_value("fold orientation", signature_fold(make_record(32'd5, 14'd0, 32'h0100_0009, 1, 1, 0, 0)), 22'h3405 ^ 22'h30_0000);

    // Table: hit with higher, equal and lower quality, then an alias
    marker = new();
    expect_value("first insert", marker.lookup(make_record(32'd5, 0, 32'h0100_0009, 0, 0, 16'd10, 32'd2), loser), 0);
    hit = marker.lookup(make_record(32'd5, 0, 32'h0100_0009, 0, 0, 16'd20, 32'd4), loser);
    expect_value("higher quality hit", hit, 1);
    expect_value("higher quality loser", loser, 2);
    hit = marker.lookup(make_record(32'd5, 0, 32'h0100_0009, 0, 0, 16'd20, 32'd6), loser);
    expect_value("equal quality loser", loser, 6);
    hit = marker.lookup(make_record(32'd5, 0, 32'h0100_0009, 0, 0, 16'd5, 32'd8), loser);
    expect_value("lower quality loser", loser, 8);
    hit = marker.lookup(make_record(32'h0040_0004, 0, 32'h0100_0009, 0, 0, 16'd30, 32'd10), loser);
    expect_value("alias hit", hit, 1);
    expect_value("alias loser", loser, 4);
    hit = marker.lookup(make_record(32'd9, 0, 32'h0100_0009, 0, 0, 16'd30, 32'd12), loser);
    expect_value("other group misses", hit, 0);
    hit = marker.lookup(make_record(32'h0100_0009, 0, 32'd5, 0, 0, 16'd99, 32'd13), loser);
    expect_value("right mate not looked up", hit, 0);
    expect_value("duplicates", marker.duplicates, 4);

    // Replacement: five groups on set 5, q differing from bit 19 up
    marker = new();
    for (int g = 0; g < 5; g++) begin
      group[g] = make_record(32'd5, 0, 32'h0100_0009 + (g << 19), 0, 0, 16'd50, 32'd100 + 2 * g);
      expect_value("set of group", signature_fold(group[g]) & 22'h7F, 5);
      expect_value("group insert", marker.lookup(group[g], loser), 0);
    end
    expect_value("one replacement", marker.replacements, 1);
    expect_value("group 0 evicted", marker.lookup(group[0], loser), 0);
    expect_value("two replacements", marker.replacements, 2);
    expect_value("group 1 evicted", marker.valid[5][1] && marker.tag[5][1] == signature_fold(group[1]) >> 7, 0);
    hit = marker.lookup(group[2], loser);
    expect_value("group 2 kept", hit, 1);
    expect_value("group 2 loser", loser, 104);

    // Binning with the reset split points
    binner = new();
    expect_value("bucket of 0", binner.bucket_of(0), 0);
    expect_value("bucket below split 0", binner.bucket_of(32'h03FF_FFFF), 0);
    expect_value("bucket at split 0", binner.bucket_of(32'h0400_0000), 1);
    expect_value("bucket below split 62", binner.bucket_of(32'hFBFF_FFFF), 62);
    expect_value("bucket at split 62", binner.bucket_of(32'hFC00_0000), 63);
    expect_value("bucket of top key", binner.bucket_of(32'hFFFF_FFFF), 63);

    // Eight records in bucket 3 make one burst
    for (int i = 0; i < 8; i++)
      binner.bin(make_record(32'h0C00_0000 + i, 0, 0, 0, 0, 0, i));
    expect_value("burst beats", binner.expected.size(), 4);
    beat = binner.expected[0];
    expect_value("beat 0 lower", beat.data[31:0], 32'h0C00_0000);
    expect_value("beat 0 upper", beat.data[159:128], 32'h0C00_0001);
    expect_value("beat 0 last", beat.last, 0);
    expect_value("beat 3 upper", binner.expected[3].data[159:128], 32'h0C00_0007);
    expect_value("beat 3 last", binner.expected[3].last, 1);
    expect_value("beat 3 dest", binner.expected[3].dest, 3);
    expect_value("beat 3 keep", binner.expected[3].keep, 32'hFFFF_FFFF);
    binner.expected.delete();

    // Flush sends ascending buckets, odd counts end with a half beat
    for (int i = 0; i < 3; i++)
      binner.bin(make_record(32'h2400_0000 + i, 0, 0, 0, 0, 0, 0));
    for (int i = 0; i < 2; i++)
      binner.bin(make_record(32'h0800_0000 + i, 0, 0, 0, 0, 0, 0));
    binner.flush();
    expect_value("flush beats", binner.expected.size(), 3);
    expect_value("flush first bucket", binner.expected[0].dest, 2);
    expect_value("flush first last", binner.expected[0].last, 1);
    expect_value("flush second bucket", binner.expected[1].dest, 9);
    expect_value("flush half beat keep", binner.expected[2].keep, 32'h0000_FFFF);
    expect_value("flush half beat last", binner.expected[2].last, 1);
    expect_value("flush beats marked", binner.flush_beats_waiting(), 3);
    expect_value("nothing staged", binner.staged_records(), 0);

    // Loader packing: A B | C - | - D | - - | half F, then a stable sort
    buckets = new();
    buckets.beat({make_record(3, 0, 0, 0, 0, 0, 32'hB), make_record(5, 0, 0, 0, 0, 0, 32'hA)}, 32'hFFFF_FFFF, 0);
    buckets.beat({make_record(9, 0, 0, 0, 0, 0, 32'hEE), make_record(5, 0, 0, 0, 0, 0, 32'hC)}, 32'h0000_FFFF, 0);
    buckets.beat({make_record(1, 0, 0, 0, 0, 0, 32'hD), make_record(9, 0, 0, 0, 0, 0, 32'hEE)}, 32'hFFFF_0000, 0);
    buckets.beat({make_record(9, 0, 0, 0, 0, 0, 32'hEE), make_record(9, 0, 0, 0, 0, 0, 32'hEE)}, 32'h0000_0000, 0);
    buckets.beat({make_record(3, 0, 0, 0, 0, 0, 32'hF), make_record(0, 0, 0, 0, 0, 0, 32'hEE)}, 32'hFFFF_00FF, 1);
    expect_value("packed records", buckets.sorted_expected.size(), 5);
    foreach (buckets.sorted_expected[i])
      keys.push_back(index_of(buckets.sorted_expected[i].data));
    expect_value("sorted 0", keys[0], 32'hD);
    expect_value("sorted 1", keys[1], 32'hB);
    expect_value("sorted 2", keys[2], 32'hF);
    expect_value("sorted 3", keys[3], 32'hA);
    expect_value("sorted 4", keys[4], 32'hC);
    expect_value("sorted last flag", buckets.sorted_expected[4].last, 1);
    expect_value("end beat only", buckets.duplicate_expected.size(), 1);
    expect_value("end beat keep", buckets.duplicate_expected[0].keep, 0);
    expect_value("end beat last", buckets.duplicate_expected[0].last, 1);

    // Empty, full and oversize buckets
    buckets = new();
    buckets.beat('0, 32'h0, 1);
    expect_value("empty bucket sends nothing sorted", buckets.sorted_expected.size(), 0);
    expect_value("empty bucket end beat", buckets.duplicate_expected.size(), 1);
    for (int i = 0; i < 256; i++)
      buckets.beat({make_record(i, 0, 0, 0, 0, 0, 0), make_record(1000 - i, 0, 0, 0, 0, 0, 0)}, '1, i == 255);
    expect_value("full bucket", buckets.sorted_expected.size(), 512);
    expect_value("full bucket first key", key_of(buckets.sorted_expected[0].data), 0);
    expect_value("full bucket last key", key_of(buckets.sorted_expected[511].data), 1000);
    for (int i = 0; i < 257; i++)
      buckets.beat({make_record(i, 0, 0, 0, 0, 0, 0), make_record(i, 0, 0, 0, 0, 0, 0)}, i == 256 ? 32'h0000_FFFF : '1, i == 256);
    expect_value("oversize dropped", buckets.sorted_expected.size(), 512);
    expect_value("oversize counted", buckets.oversize, 1);
    expect_value("buckets counted", buckets.buckets, 2);

    // Merge passes
    expect_value("passes K=8", passes_for(8), 3);
    expect_value("passes K=7", passes_for(7), 4);
    expect_value("passes K=5", passes_for(5), 4);
    expect_value("passes K=4", passes_for(4), 5);

    // Ring header
    expect_value("ring header", ring_header(4'h5, 4'h0, KIND_WRITE, 3'd0, 8'h41), 32'h5040_0041);
    expect_value("ring response", ring_header(4'h0, 4'h5, KIND_READ_RESPONSE, RING_BAD_ADDRESS, 8'h0A), 32'h0598_000A);

    if (errors == 0)
      $display("SELFTEST PASS");
    else
      $display("SELFTEST FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
