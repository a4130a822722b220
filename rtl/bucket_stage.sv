// Fill counters, the staging access schedule, burst buffers and flush.
// A record reaches the issue stage with its slot, taken from its bucket's fill
// counter one stage earlier. Even slots are written at once, odd slots read
// their word and write it back three cycles later with the record in the
// upper half, and the eighth record sends the bucket out through one of three
// burst buffers. A burst reads its four words at issue when a buffer is free,
// and otherwise waits in a queue while the macros hold its words.
module bucket_stage (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         test_mode,

  input  logic         mapped_valid,
  input  logic [127:0] mapped_record,
  input  logic [5:0]   mapped_bucket,
  output logic         advance,

  input  logic         flush_start,
  input  logic         input_empty,
  output logic         flush_busy,
  output logic         staged,
  output logic         busy,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_bucket,
  output logic         beat_last,
  output logic         beat_half,
  input  logic         beat_take,
  input  logic         output_valid,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  output logic [3:0]   bist_fail
);

  import shofar_pkg::*;

  localparam int ENTRIES = 3;

  function automatic logic [1:0] next_entry(logic [1:0] entry);
    return entry == 2'(ENTRIES - 1) ? 2'd0 : entry + 2'd1;
  endfunction

  // count stage
  logic         count_valid;
  logic [5:0]   count_bucket;
  logic [127:0] count_record;
  logic [2:0]   fill [BUCKETS];
  logic [2:0]   lookup_fill;

  // Issue stage. The slot arrives decoded into its kind and a one-hot macro,
  // to keep the decode off the stall path.
  logic       issue_valid;
  logic [5:0] issue_bucket;
  logic       issue_even;
  logic       issue_odd;
  logic       issue_full;
  logic [3:0] issue_select;

  assign issue_valid = issue_even | issue_odd | issue_full;

  // odd records in flight, stages 1 to 3, with a one-hot macro
  logic [3:1] odd_valid;
  logic [2:0] odd_select [1:3];
  logic [5:0] odd_bucket [1:3];

  always_comb begin
    for (int s = 1; s <= 3; s++)
      odd_valid[s] = |odd_select[s];
  end

  // burst read at issue in the last cycle
  logic       full_valid;
  logic [5:0] full_bucket;
  logic [1:0] full_entry;

  // pending writes, one per macro that takes read-modify-writes, and a spill
  logic [2:0] pending_valid;
  logic [5:0] pending_bucket [3];
  logic       spill_valid;
  logic [2:0] spill_select;
  logic [5:0] spill_bucket;

  // waiting bursts
  logic [1:0] queue_valid;
  logic [5:0] queue_bucket [2];
  logic       queue_write_slot;
  logic       queue_read_slot;
  logic       queue_empty;
  logic       queue_full;

  assign queue_empty = !(|queue_valid);
  assign queue_full = &queue_valid;

  // burst buffers
  logic [ENTRIES-1:0] entry_valid;
  logic [5:0]         entry_bucket [ENTRIES];
  logic [1:0]         entry_last [ENTRIES];
  logic [ENTRIES-1:0] entry_half;
  logic [3:0]         entry_unread [ENTRIES];
  logic [3:0]         entry_filled [ENTRIES];
  logic [1:0]         allocate_slot;
  logic [1:0]         head;
  logic [1:0]         beat_index;
  logic               allocate_free;

  assign allocate_free = !entry_valid[allocate_slot];

  // read returns, stages 1 to 3
  logic [3:0]      return_valid [1:3];
  logic [3:0][1:0] return_entry [1:3];
  logic [2:0]      return_keep [1:3];

  // flush
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WALK,
    FLUSH_FINISH
  } flush_state_t;

  // The walk over the buckets steps the count stage bucket, which is free
  // once the pipeline has drained.
  flush_state_t flush_state;
  logic         walking;
  logic         pipeline_empty;

  assign walking = flush_state == FLUSH_WALK;
  assign flush_busy = flush_state != FLUSH_IDLE;

  // An odd record in stage 3 completes its word, unless a burst of its bucket
  // was read at issue after it. That burst takes the record instead. The
  // choice is made while the record is in stage 2, to keep it off the stall.
  logic       deposit;
  logic [1:0] deposit_entry;
  logic       deposit_from_full;
  logic       deposit_from_issue;

  // write requests per macro
  logic [2:0] write_new;
  logic [2:0] conflict;
  logic [2:0] pending_same;
  logic [2:0] burst_mask;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      write_new[m] = odd_select[3][m] & !deposit;
      conflict[m] = pending_valid[m] & write_new[m] & spill_valid;
      pending_same[m] = pending_valid[m] && pending_bucket[m] == issue_bucket;
      burst_mask[m] = (odd_select[1][m] && odd_bucket[1] == issue_bucket)
                    | (odd_select[2][m] && odd_bucket[2] == issue_bucket);
    end
  end

  // A waiting burst of this bucket whose word on this macro is still unread
  // would lose it to the new record.
  logic hazard;

  always_comb begin
    hazard = 1'b0;
    for (int q = 0; q < 2; q++)
      if (queue_valid[q] && queue_bucket[q] == issue_bucket)
        hazard = 1'b1;
    for (int e = 0; e < ENTRIES; e++)
      if (entry_valid[e] && entry_bucket[e] == issue_bucket && (|(entry_unread[e] & issue_select)))
        hazard = 1'b1;
  end

  // issue decision
  logic issue_conflict;
  logic stale_word;
  logic eager;
  logic defer;
  logic stall;
  logic issue;

  assign issue_conflict = |(issue_select[2:0] & conflict);
  assign stale_word = (|pending_same) | (spill_valid && spill_bucket == issue_bucket)
                    | (odd_valid[3] && odd_bucket[3] == issue_bucket);
  assign eager = issue_full & queue_empty & allocate_free & !(|conflict) & !stale_word;
  assign defer = issue_full & !eager;
  assign stall = ((issue_even | issue_odd) & (issue_conflict | hazard)) | (defer & queue_full);
  assign advance = !stall;
  assign issue = issue_valid & !stall;

  // Macro use in priority order: issue, pending write, spill, new write and
  // burst read. The write data choice must not wait for the full stall, so it
  // takes the issue record only when an even record is certain to issue.
  logic [3:0] issue_uses;
  logic [2:0] data_from_issue;
  logic [2:0] data_from_spill;
  logic [2:0] pending_write;
  logic [2:0] spill_write;
  logic [2:0] direct_write;
  logic [2:0] pending_load;
  logic       spill_load;

  always_comb begin
    for (int m = 0; m < 4; m++)
      issue_uses[m] = issue & ((issue_full & eager) | ((issue_even | issue_odd) & issue_select[m]));
    spill_load = 1'b0;
    for (int m = 0; m < 3; m++) begin
      data_from_issue[m] = issue_even & issue_select[m] & !conflict[m] & !hazard;
      data_from_spill[m] = spill_valid & spill_select[m];
      pending_write[m] = pending_valid[m] & !issue_uses[m];
      spill_write[m] = data_from_spill[m] & !pending_valid[m] & !issue_uses[m];
      direct_write[m] = write_new[m] & !pending_valid[m] & !data_from_spill[m] & !issue_uses[m];
      pending_load[m] = write_new[m] & !direct_write[m] & (!pending_valid[m] | pending_write[m]);
      spill_load = spill_load | (write_new[m] & pending_valid[m] & !pending_write[m]);
    end
  end

  // Deferred bursts read each word when its macro is free, after any write
  // still owed to that word, oldest buffer first. The bucket compares run
  // for every buffer at once, so that no buffer choice comes before them.
  logic [3:0]              entry_blocked [ENTRIES];
  logic [3:0]              engine_pick [ENTRIES];
  logic [1:0]              order [ENTRIES];
  logic [3:0]              engine_wants;
  logic [3:0][1:0]         engine_entry;
  logic [3:0][5:0]         engine_bucket;
  logic [3:0]              engine_read;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_blocked[e] = 4'd0;
      for (int m = 0; m < 3; m++) begin
        for (int s = 1; s <= 3; s++)
          if (odd_select[s][m] && odd_bucket[s] == entry_bucket[e])
            entry_blocked[e][m] = 1'b1;
        if (pending_valid[m] && pending_bucket[m] == entry_bucket[e])
          entry_blocked[e][m] = 1'b1;
        if (data_from_spill[m] && spill_bucket == entry_bucket[e])
          entry_blocked[e][m] = 1'b1;
      end
    end
    order[0] = head;
    for (int i = 1; i < ENTRIES; i++)
      order[i] = next_entry(order[i - 1]);
    for (int m = 0; m < 4; m++) begin
      engine_wants[m] = 1'b0;
      engine_entry[m] = order[ENTRIES - 1];
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (entry_valid[order[i]] && entry_unread[order[i]][m] && !entry_blocked[order[i]][m]) begin
          engine_wants[m] = 1'b1;
          engine_entry[m] = order[i];
        end
      end
      engine_bucket[m] = entry_bucket[engine_entry[m]];
      for (int e = 0; e < ENTRIES; e++)
        engine_pick[e][m] = engine_wants[m] && engine_entry[m] == 2'(e);
    end
    for (int m = 0; m < 4; m++) begin
      engine_read[m] = engine_wants[m] & !issue_uses[m];
      if (m < 3)
        engine_read[m] = engine_read[m] & !pending_valid[m] & !data_from_spill[m] & !write_new[m];
    end
  end

  // Macro requests. Everything but the issue stage is settled before the
  // stall, which then only picks between the two.
  logic [3:0]      macro_enable;
  logic [3:0]      macro_write;
  logic [3:0][5:0] macro_address;
  logic [3:0]      other_write;
  logic [3:0]      other_enable;
  logic [3:0][5:0] other_address;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      other_write[m] = 1'b0;
      other_address[m] = engine_bucket[m];
      if (m < 3) begin
        other_write[m] = pending_valid[m] | data_from_spill[m] | write_new[m];
        if (pending_valid[m])
          other_address[m] = pending_bucket[m];
        else if (data_from_spill[m])
          other_address[m] = spill_bucket;
        else if (write_new[m])
          other_address[m] = odd_bucket[3];
      end
      other_enable[m] = other_write[m] | engine_wants[m];
      macro_enable[m] = issue_uses[m] | other_enable[m];
      macro_write[m] = issue_uses[m] ? issue_even : other_write[m];
      macro_address[m] = issue_uses[m] ? issue_bucket : other_address[m];
    end
  end

  // burst buffer allocation
  logic       allocate_eager;
  logic       allocate_queue;
  logic       allocate_flush;
  logic       allocate;
  logic [1:0] flush_last;

  assign allocate_eager = issue & eager;
  assign allocate_queue = !queue_empty & allocate_free;
  assign allocate_flush = walking && lookup_fill != 3'd0 && allocate_free;
  assign allocate = allocate_eager | allocate_queue | allocate_flush;
  assign flush_last = 2'((lookup_fill - 3'd1) >> 1);

  // forwarding of odd records to bursts read at issue
  assign deposit_from_full = full_valid && full_bucket == odd_bucket[2];
  assign deposit_from_issue = allocate_eager && issue_bucket == odd_bucket[2];

  always_ff @(posedge clock) begin
    if (reset)
      deposit <= 1'b0;
    else
      deposit <= odd_valid[2] & (deposit_from_full | deposit_from_issue);
    deposit_entry <= deposit_from_full ? full_entry : allocate_slot;
  end

  // read returns
  logic [3:0]      return_start;
  logic [3:0][1:0] return_start_entry;
  logic [2:0]      return_start_keep;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      return_start[m] = (issue_uses[m] & issue_full) | engine_read[m];
      return_start_entry[m] = issue_uses[m] ? allocate_slot : engine_entry[m];
    end
    for (int m = 0; m < 3; m++)
      return_start_keep[m] = issue_uses[m] & issue_full & burst_mask[m];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int s = 1; s <= 3; s++)
        return_valid[s] <= 4'd0;
    end else begin
      return_valid[1] <= return_start;
      return_valid[2] <= return_valid[1];
      return_valid[3] <= return_valid[2];
    end
    return_entry[1] <= return_start_entry;
    return_entry[2] <= return_entry[1];
    return_entry[3] <= return_entry[2];
    return_keep[1] <= return_start_keep;
    return_keep[2] <= return_keep[1];
    return_keep[3] <= return_keep[2];
  end

  // burst buffer state
  logic last_beat;

  assign last_beat = beat_index == entry_last[head];

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= '0;
      allocate_slot <= 2'd0;
      head <= 2'd0;
      beat_index <= 2'd0;
    end else begin
      if (allocate)
        allocate_slot <= next_entry(allocate_slot);
      if (beat_take) begin
        if (last_beat) begin
          head <= next_entry(head);
          beat_index <= 2'd0;
        end else begin
          beat_index <= beat_index + 2'd1;
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && allocate_slot == 2'(e))
          entry_valid[e] <= 1'b1;
        else if (beat_take && last_beat && head == 2'(e))
          entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && allocate_slot == 2'(e)) begin
        entry_filled[e] <= 4'd0;
        if (allocate_flush) begin
          entry_bucket[e] <= count_bucket;
          entry_last[e] <= flush_last;
          entry_half[e] <= lookup_fill[0];
          entry_unread[e] <= 4'b1111 >> (2'd3 - flush_last);
        end else begin
          entry_bucket[e] <= allocate_eager ? issue_bucket : queue_bucket[queue_read_slot];
          entry_last[e] <= 2'd3;
          entry_half[e] <= 1'b0;
          entry_unread[e] <= allocate_eager ? 4'b0000 : 4'b1111;
        end
      end else begin
        for (int m = 0; m < 4; m++) begin
          if (engine_read[m] && engine_pick[e][m])
            entry_unread[e][m] <= 1'b0;
          if (return_valid[3][m] && return_entry[3][m] == 2'(e))
            entry_filled[e][m] <= 1'b1;
        end
      end
    end
  end

  // beat to the output register
  assign beat_valid = entry_valid[head] & entry_filled[head][beat_index];
  assign beat_bucket = entry_bucket[head];
  assign beat_last = last_beat;
  assign beat_half = last_beat & entry_half[head];

  // waiting burst queue
  logic queue_push;

  assign queue_push = issue & defer;

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_valid <= 2'b00;
      queue_write_slot <= 1'b0;
      queue_read_slot <= 1'b0;
    end else begin
      if (queue_push)
        queue_write_slot <= !queue_write_slot;
      if (allocate_queue)
        queue_read_slot <= !queue_read_slot;
      for (int q = 0; q < 2; q++) begin
        if (queue_push && queue_write_slot == 1'(q))
          queue_valid[q] <= 1'b1;
        else if (allocate_queue && queue_read_slot == 1'(q))
          queue_valid[q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (queue_push)
      queue_bucket[queue_write_slot] <= issue_bucket;
  end

  // odd records and bursts in flight
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int s = 1; s <= 3; s++)
        odd_select[s] <= 3'd0;
      full_valid <= 1'b0;
    end else begin
      odd_select[1] <= issue_select[2:0] & {3{issue & issue_odd}};
      odd_select[2] <= odd_select[1];
      odd_select[3] <= odd_select[2];
      full_valid <= allocate_eager;
    end
    odd_bucket[1] <= issue_bucket;
    for (int s = 2; s <= 3; s++)
      odd_bucket[s] <= odd_bucket[s - 1];
    full_bucket <= issue_bucket;
    full_entry <= allocate_slot;
  end

  // pending writes
  always_ff @(posedge clock) begin
    for (int m = 0; m < 3; m++) begin
      if (reset)
        pending_valid[m] <= 1'b0;
      else
        pending_valid[m] <= pending_load[m] | (pending_valid[m] & !pending_write[m]);
      if (pending_load[m])
        pending_bucket[m] <= odd_bucket[3];
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      spill_valid <= 1'b0;
    else
      spill_valid <= spill_load | (spill_valid & !(|spill_write));
    if (spill_load) begin
      spill_select <= odd_select[3];
      spill_bucket <= odd_bucket[3];
    end
  end

  // fill counters, read and advanced in the count stage
  assign lookup_fill = fill[count_bucket];

  always_ff @(posedge clock) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (reset)
        fill[b] <= 3'd0;
      else if (count_bucket == 6'(b) && advance && count_valid)
        fill[b] <= lookup_fill + 3'd1;
      else if (count_bucket == 6'(b) && allocate_flush)
        fill[b] <= 3'd0;
    end
  end

  always_comb begin
    staged = 1'b0;
    for (int b = 0; b < BUCKETS; b++)
      staged = staged | (|fill[b]);
  end

  // count and issue stages
  always_ff @(posedge clock) begin
    if (reset) begin
      count_valid <= 1'b0;
      issue_even <= 1'b0;
      issue_odd <= 1'b0;
      issue_full <= 1'b0;
    end else if (advance) begin
      count_valid <= mapped_valid;
      issue_even <= count_valid & !lookup_fill[0];
      issue_odd <= count_valid & lookup_fill[0] & (lookup_fill != 3'd7);
      issue_full <= count_valid & (lookup_fill == 3'd7);
    end
  end

  always_ff @(posedge clock) begin
    if (flush_state == FLUSH_DRAIN && pipeline_empty)
      count_bucket <= 6'd0;
    else if (walking && (lookup_fill == 3'd0 || allocate_flush))
      count_bucket <= count_bucket + 6'd1;
    else if (advance && mapped_valid)
      count_bucket <= mapped_bucket;
    if (advance && count_valid) begin
      issue_bucket <= count_bucket;
      for (int m = 0; m < 4; m++)
        issue_select[m] <= lookup_fill[2:1] == 2'(m);
    end
  end

  logic count_clock;

  clock_gate u_count_gate (
    .clock       (clock),
    .enable      (advance & mapped_valid),
    .test_enable (scan_enable),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock)
    count_record <= mapped_record;

  // flush
  assign pipeline_empty = input_empty & !count_valid & !issue_valid & !(|odd_valid)
                        & !(|pending_valid) & !spill_valid & queue_empty;

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE:
          if (flush_start)
            flush_state <= FLUSH_DRAIN;
        FLUSH_DRAIN:
          if (pipeline_empty)
            flush_state <= FLUSH_WALK;
        FLUSH_WALK:
          if ((lookup_fill == 3'd0 || allocate_flush) && count_bucket == 6'd63)
            flush_state <= FLUSH_FINISH;
        default:
          if (!(|entry_valid) && !output_valid)
            flush_state <= FLUSH_IDLE;
      endcase
    end
  end

  assign busy = count_valid | issue_valid | (|odd_valid) | (|pending_valid) | spill_valid
              | !queue_empty | (|entry_valid) | flush_busy;

  // data path in the macro channel
  stage_datapath #(
    .ENTRIES (ENTRIES)
  ) u_datapath (
    .clock             (clock),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .record_load       (advance & count_valid),
    .record_in         (count_record),
    .odd_issue         (issue & issue_odd),
    .odd_valid         (odd_valid[2:1]),
    .odd_select        (odd_select[3]),
    .macro_enable      (macro_enable),
    .macro_write       (macro_write),
    .macro_address     (macro_address),
    .data_from_issue   (data_from_issue),
    .data_from_pending (pending_valid),
    .data_from_spill   (data_from_spill),
    .pending_load      (pending_load),
    .spill_load        (spill_load),
    .return_valid      (return_valid[3]),
    .return_entry      (return_entry[3]),
    .return_keep       (return_keep[3]),
    .deposit           (deposit),
    .deposit_entry     (deposit_entry),
    .eighth_from_issue (allocate_eager),
    .eighth_from_queue (allocate_queue),
    .eighth_entry      (allocate_slot),
    .queue_push        (queue_push),
    .queue_write_slot  (queue_write_slot),
    .queue_read_slot   (queue_read_slot),
    .beat_entry        (head),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .bist_select       (bist_select),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail)
  );

endmodule
