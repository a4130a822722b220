// Split points and the key-to-bucket map, two pipeline stages.
// The first stage compares the key with all 63 split points and counts the
// hits in nine groups of seven, and the second adds the nine group counts in
// a carry-save tree, which gives the bucket. Each split point sits behind its
// own clock gate, because it changes only on a write.
module bucket_map (
  input  logic         clock,
  input  logic         gated_clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         advance,
  input  logic         record_valid,
  input  logic [127:0] record,
  output logic         mapped_valid,
  output logic [127:0] mapped_record,
  output logic [5:0]   mapped_bucket,
  output logic         busy,

  input  logic         split_write,
  input  logic [5:0]   split_index,
  input  logic [31:0]  split_write_data,
  output logic [31:0]  split_read_data
);

  import shofar_pkg::*;

  // full adder, carry in bit 1
  function automatic logic [1:0] full_add(logic a, logic b, logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // seven hits counted with four full adders
  function automatic logic [2:0] count_seven(logic [6:0] hit);
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    logic [1:0] fourth;
    first = full_add(hit[0], hit[1], hit[2]);
    second = full_add(hit[3], hit[4], hit[5]);
    third = full_add(first[0], second[0], hit[6]);
    fourth = full_add(first[1], second[1], third[1]);
    return {fourth, third[0]};
  endfunction

  // three numbers to a sum and a carry word, bit by bit
  function automatic logic [11:0] carry_save(logic [5:0] a, logic [5:0] b, logic [5:0] c);
    logic [5:0] sum;
    logic [5:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // split points, each behind its own clock gate
  logic [31:0] split [SPLIT_POINTS];

  for (genvar i = 0; i < SPLIT_POINTS; i++) begin : g_split
    logic        split_clock;
    logic [31:0] point;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (reset | (split_write && split_index == 6'(i))),
      .test_enable (scan_enable),
      .gated_clock (split_clock)
    );

    always_ff @(posedge split_clock) begin
      if (reset)
        point <= 32'(i + 1) << 26;
      else
        point <= split_write_data;
    end

    assign split[i] = point;
  end

  // Index 63 has no split point and reads as zero.
  always_ff @(posedge clock) begin
    if (split_index == 6'd63)
      split_read_data <= 32'd0;
    else
      split_read_data <= split[split_index];
  end

  // compare stage, counted in nine groups of seven split points
  logic                    compare_valid;
  logic                    compare_clock;
  logic [127:0]            compare_record;
  logic [SPLIT_POINTS-1:0] above;
  logic [2:0]              group_count [9];
  logic [2:0]              group_count_next [9];

  // Key against each split point
  // The key is compared a nibble at a time and the results are merged in a
  // tree whose levels are kept as nets. Left free, logic optimization folds
  // the tree into a chain of twelve AND-OR gates, which missed the period at
  // placement. A higher nibble decides ahead of a lower one, and equal keys
  // count as at or above.
  for (genvar i = 0; i < SPLIT_POINTS; i++) begin : g_compare
    (* keep *) logic [7:0] nibble_greater;
    (* keep *) logic [7:0] nibble_equal;
    (* keep *) logic [1:0] half_greater;
    (* keep *) logic [1:0] half_equal;

    for (genvar nibble = 0; nibble < 8; nibble++) begin : g_nibble
      assign nibble_greater[nibble] = record[4 * nibble +: 4] > split[i][4 * nibble +: 4];
      assign nibble_equal[nibble] = record[4 * nibble +: 4] == split[i][4 * nibble +: 4];
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign half_greater[half] = nibble_greater[4 * half + 3]
                                | (nibble_equal[4 * half + 3] & nibble_greater[4 * half + 2])
                                | (nibble_equal[4 * half + 3] & nibble_equal[4 * half + 2] & nibble_greater[4 * half + 1])
                                | (nibble_equal[4 * half + 3] & nibble_equal[4 * half + 2] & nibble_equal[4 * half + 1] & nibble_greater[4 * half]);
      assign half_equal[half] = &nibble_equal[4 * half +: 4];
    end

    assign above[i] = half_greater[1] | (half_equal[1] & (half_greater[0] | half_equal[0]));
  end

  always_comb begin
    for (int g = 0; g < 9; g++)
      group_count_next[g] = count_seven(above[7 * g +: 7]);
  end

  always_ff @(posedge gated_clock) begin
    if (reset)
      compare_valid <= 1'b0;
    else if (advance)
      compare_valid <= record_valid;
  end

  clock_gate u_compare_gate (
    .clock       (gated_clock),
    .enable      (advance & record_valid),
    .test_enable (scan_enable),
    .gated_clock (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_record <= record;
    for (int g = 0; g < 9; g++)
      group_count[g] <= group_count_next[g];
  end

  // count stage
  // Four carry-save levels take the nine counts down to two words, and only
  // their sum has a carry chain. The bucket is at most 63, so six bits hold
  // every partial word.
  logic        mapped_clock;
  logic [11:0] level1 [3];
  logic [11:0] level2 [2];
  logic [11:0] level3;
  logic [11:0] level4;
  logic [5:0]  bucket;

  always_comb begin
    for (int i = 0; i < 3; i++)
      level1[i] = carry_save(6'(group_count[3 * i]), 6'(group_count[3 * i + 1]), 6'(group_count[3 * i + 2]));
    level2[0] = carry_save(level1[0][5:0], level1[1][5:0], level1[2][5:0]);
    level2[1] = carry_save(level1[0][11:6], level1[1][11:6], level1[2][11:6]);
    level3 = carry_save(level2[0][5:0], level2[0][11:6], level2[1][5:0]);
    level4 = carry_save(level3[5:0], level3[11:6], level2[1][11:6]);
    bucket = level4[5:0] + level4[11:6];
  end

  always_ff @(posedge gated_clock) begin
    if (reset)
      mapped_valid <= 1'b0;
    else if (advance)
      mapped_valid <= compare_valid;
  end

  clock_gate u_mapped_gate (
    .clock       (gated_clock),
    .enable      (advance & compare_valid),
    .test_enable (scan_enable),
    .gated_clock (mapped_clock)
  );

  always_ff @(posedge mapped_clock) begin
    mapped_record <= compare_record;
    mapped_bucket <= bucket;
  end

  assign busy = compare_valid | mapped_valid;

endmodule
