// Two-way merge node. Every cycle it compares the keys at the heads of its two
// inputs and moves the smaller record into its two-entry output FIFO, taking
// the left one on equal keys so that the merge is stable. An input's run ends
// on a record with the end flag or on a flag-only token for an empty run, and
// the node ends its own output run once both inputs have ended.
module merge_node (
  input  logic         clock,
  input  logic         reset,

  input  logic         left_valid,
  input  logic         left_token,
  input  logic         left_end,
  input  logic [127:0] left_record,
  output logic         left_pop,

  input  logic         right_valid,
  input  logic         right_token,
  input  logic         right_end,
  input  logic [127:0] right_record,
  output logic         right_pop,

  output logic         out_valid,
  output logic         out_token,
  output logic         out_end,
  output logic [127:0] out_record,
  input  logic         out_pop
);

  import shofar_pkg::*;

  logic left_done;
  logic right_done;
  logic space;

  // input state
  // A done input has ended its run in this group, and its head, if any,
  // already belongs to the next group.
  logic left_token_now;
  logic right_token_now;
  logic left_finished;
  logic right_finished;
  logic left_ready;
  logic right_ready;

  assign left_token_now = left_valid & left_token & !left_done;
  assign right_token_now = right_valid & right_token & !right_done;
  assign left_finished = left_done | left_token_now;
  assign right_finished = right_done | right_token_now;
  assign left_ready = left_valid & !left_token & !left_done;
  assign right_ready = right_valid & !right_token & !right_done;

  // key compare
  // The keys are compared a nibble at a time and the results are merged in
  // a tree whose levels are kept as nets. Left free, logic optimization folds
  // the tree into a ripple chain about twice as deep, on the merge loop.
  logic [31:0]            left_key;
  logic [31:0]            right_key;
  (* keep *) logic [7:0]  nibble_less;
  (* keep *) logic [7:0]  nibble_equal;
  (* keep *) logic [3:0]  pair_less;
  (* keep *) logic [3:0]  pair_equal;
  (* keep *) logic [1:0]  half_less;
  (* keep *) logic [1:0]  half_equal;

  assign left_key = left_record[KEY_LSB +: 32];
  assign right_key = right_record[KEY_LSB +: 32];

  for (genvar nibble = 0; nibble < 8; nibble++) begin : g_nibble
    assign nibble_less[nibble] = left_key[4 * nibble +: 4] < right_key[4 * nibble +: 4];
    assign nibble_equal[nibble] = left_key[4 * nibble +: 4] == right_key[4 * nibble +: 4];
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_less[pair] = nibble_less[2 * pair + 1] | (nibble_equal[2 * pair + 1] & nibble_less[2 * pair]);
    assign pair_equal[pair] = nibble_equal[2 * pair + 1] & nibble_equal[2 * pair];
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_less[half] = pair_less[2 * half + 1] | (pair_equal[2 * half + 1] & pair_less[2 * half]);
    assign half_equal[half] = pair_equal[2 * half + 1] & pair_equal[2 * half];
  end

  // compare and select
  // The key compare only picks between outcomes prepared from registered
  // flags, so it reaches the record select and the pops in one gate.
  logic fire;
  logic left_first;
  logic take_left;
  logic push_token;
  logic push_end;
  logic group_end;
  logic [127:0] push_record;

  assign fire = space & ((left_finished & right_finished) | (left_finished & right_ready) | (right_finished & left_ready) | (left_ready & right_ready));
  assign left_first = half_less[1] | (half_equal[1] & (half_less[0] | half_equal[0]));
  assign take_left = left_first ? !left_finished : (!left_finished & right_finished);
  assign push_record = take_left ? left_record : right_record;
  assign push_token = left_finished & right_finished;
  assign push_end = (left_finished & (right_finished | right_end)) | (right_finished & left_end);
  assign group_end = fire & push_end;

  // Tokens are taken as soon as they arrive, even with the output full.
  logic left_pop_first;
  logic left_pop_second;
  logic right_pop_first;
  logic right_pop_second;

  assign left_pop_first = left_token_now | (fire & !left_finished);
  assign left_pop_second = left_token_now | (fire & !left_finished & right_finished);
  assign right_pop_first = right_token_now | (fire & right_ready & left_finished);
  assign right_pop_second = right_token_now | (fire & right_ready);
  assign left_pop = left_first ? left_pop_first : left_pop_second;
  assign right_pop = left_first ? right_pop_first : right_pop_second;

  // run ends
  always_ff @(posedge clock) begin
    if (reset | group_end) begin
      left_done <= 1'b0;
      right_done <= 1'b0;
    end else begin
      if (left_token_now | (fire & take_left & left_end))
        left_done <= 1'b1;
      if (right_token_now | (fire & !take_left & right_ready & right_end))
        right_done <= 1'b1;
    end
  end

  // output FIFO
  record_fifo #(
    .DEPTH (2)
  ) u_output (
    .clock       (clock),
    .reset       (reset),
    .push        (fire),
    .push_token  (push_token),
    .push_end    (push_end),
    .push_record (push_record),
    .space       (space),
    .head_valid  (out_valid),
    .head_token  (out_token),
    .head_end    (out_end),
    .head_record (out_record),
    .pop         (out_pop)
  );

endmodule
