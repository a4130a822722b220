// Merge tree of WAYS - 1 merge nodes over WAYS leaves in run order
module merge_tree #(
  parameter int WAYS = 8
) (
  input  logic                   clock,
  input  logic                   reset,

  input  logic [WAYS-1:0]        leaf_valid,
  input  logic [WAYS-1:0]        leaf_token,
  input  logic [WAYS-1:0]        leaf_end,
  input  logic [WAYS-1:0][127:0] leaf_record,
  output logic [WAYS-1:0]        leaf_pop,

  output logic                   root_valid,
  output logic                   root_token,
  output logic                   root_end,
  output logic [127:0]           root_record,
  input  logic                   root_pop
);

  localparam int LEVELS = $clog2(WAYS);

  function automatic int width(int level);
    int items = WAYS;
    for (int i = 0; i < level; i++)
      items = (items + 1) / 2;
    return items;
  endfunction

  // channels between levels, level 0 being the leaves
  logic         channel_valid  [LEVELS + 1][WAYS];
  logic         channel_token  [LEVELS + 1][WAYS];
  logic         channel_end    [LEVELS + 1][WAYS];
  logic [127:0] channel_record [LEVELS + 1][WAYS];
  logic         channel_pop    [LEVELS + 1][WAYS];

  for (genvar leaf = 0; leaf < WAYS; leaf++) begin : g_leaf
    assign channel_valid[0][leaf] = leaf_valid[leaf];
    assign channel_token[0][leaf] = leaf_token[leaf];
    assign channel_end[0][leaf] = leaf_end[leaf];
    assign channel_record[0][leaf] = leaf_record[leaf];
    assign leaf_pop[leaf] = channel_pop[0][leaf];
  end

  // Neighbours are paired level by level. An odd channel at the end of a
  // level moves up unchanged, which keeps every left subtree on earlier runs.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar item = 0; item < width(level + 1); item++) begin : g_item
      if (2 * item + 1 < width(level)) begin : g_node
        merge_node u_node (
          .clock        (clock),
          .reset        (reset),
          .left_valid   (channel_valid[level][2 * item]),
          .left_token   (channel_token[level][2 * item]),
          .left_end     (channel_end[level][2 * item]),
          .left_record  (channel_record[level][2 * item]),
          .left_pop     (channel_pop[level][2 * item]),
          .right_valid  (channel_valid[level][2 * item + 1]),
          .right_token  (channel_token[level][2 * item + 1]),
          .right_end    (channel_end[level][2 * item + 1]),
          .right_record (channel_record[level][2 * item + 1]),
          .right_pop    (channel_pop[level][2 * item + 1]),
          .out_valid    (channel_valid[level + 1][item]),
          .out_token    (channel_token[level + 1][item]),
          .out_end      (channel_end[level + 1][item]),
          .out_record   (channel_record[level + 1][item]),
          .out_pop      (channel_pop[level + 1][item])
        );
      end else begin : g_pass
        assign channel_valid[level + 1][item] = channel_valid[level][2 * item];
        assign channel_token[level + 1][item] = channel_token[level][2 * item];
        assign channel_end[level + 1][item] = channel_end[level][2 * item];
        assign channel_record[level + 1][item] = channel_record[level][2 * item];
        assign channel_pop[level][2 * item] = channel_pop[level + 1][item];
      end
    end
  end

  // root
  assign root_valid = channel_valid[LEVELS][0];
  assign root_token = channel_token[LEVELS][0];
  assign root_end = channel_end[LEVELS][0];
  assign root_record = channel_record[LEVELS][0];
  assign channel_pop[LEVELS][0] = root_pop;

endmodule
