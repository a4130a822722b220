// Split points and the key-to-bucket map, two pipeline stages.
// The first stage compares the key with all 63 split points and counts the
// hits in groups of three, and the second adds the 21 group counts, which
// gives the bucket. Each split point sits behind its own clock gate, because
// it changes only on a write.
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

  // The tree compare keeps the key compare near five gate levels.
  function automatic logic at_or_above(logic [31:0] key, logic [31:0] point);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = key & ~point;
    equal = ~(key ^ point);
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        greater[i] = greater[i + width] | (equal[i + width] & greater[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    return greater[0] | equal[0];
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

  // compare stage, counted in 21 groups of three split points
  logic                    compare_valid;
  logic                    compare_clock;
  logic [127:0]            compare_record;
  logic [SPLIT_POINTS-1:0] above;
  logic [1:0]              group_count [21];
  logic [1:0]              group_count_next [21];

  always_comb begin
    for (int i = 0; i < SPLIT_POINTS; i++)
      above[i] = at_or_above(record[31:0], split[i]);
    for (int g = 0; g < 21; g++)
      group_count_next[g] = {1'b0, above[3 * g]} + {1'b0, above[3 * g + 1]} + {1'b0, above[3 * g + 2]};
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
    for (int g = 0; g < 21; g++)
      group_count[g] <= group_count_next[g];
  end

  // count stage, sums of three groups and then a tree
  logic       mapped_clock;
  logic [3:0] sum_of_3 [7];
  logic [4:0] sum_of_6 [3];
  logic [5:0] bucket;

  always_comb begin
    for (int i = 0; i < 7; i++)
      sum_of_3[i] = 4'(group_count[3 * i]) + 4'(group_count[3 * i + 1]) + 4'(group_count[3 * i + 2]);
    for (int i = 0; i < 3; i++)
      sum_of_6[i] = 5'(sum_of_3[2 * i]) + 5'(sum_of_3[2 * i + 1]);
    bucket = (6'(sum_of_6[0]) + 6'(sum_of_6[1])) + (6'(sum_of_6[2]) + 6'(sum_of_3[6]));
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
