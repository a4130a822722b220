// Duplicate marker. Every record goes on to the output stage unchanged, and
// the leftmost mate of each pair is hashed and looked up in a four-way table
// held in four register files, one way each. From the table read to the
// decision the pipeline moves in lock step, so a lookup's missed writes always
// come from the same few slots ahead and are merged in from a short history.
// Loser indices wait in a FIFO whose places are reserved before a record
// enters, so back-pressure never has to stop a table read.
module duplicate_mark (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         test_mode,

  input  logic         sorted_valid,
  output logic         sorted_ready,
  input  logic [127:0] sorted_record,
  input  logic         sorted_last,
  input  logic         sorted_empty,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [127:0] record_data,
  output logic         record_last,

  output logic         index_valid,
  input  logic         index_ready,
  output logic [31:0]  index_data,
  output logic [3:0]   index_keep,
  output logic         index_last,

  input  logic         clear_request,
  output logic         clearing,
  output logic         replace_pulse,
  output logic         duplicate_pulse,
  output logic         idle,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [6:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  output logic [3:0]   bist_fail
);

  import shofar_pkg::*;

  localparam int FIFO_DEPTH = 8;
  localparam int CREDITS = FIFO_DEPTH + 1;

  typedef struct packed {
    logic [6:0]            set;
    logic [TAG_BITS - 1:0] tag;
    logic [15:0]           quality;
    logic [31:0]           index;
  } lookup_t;

  typedef struct packed {
    logic set_equal;
    logic tag_equal;
    logic quality_greater;
  } relation_t;

  function automatic relation_t relate(lookup_t behind, lookup_t ahead);
    relation_t result;
    result.set_equal = behind.set == ahead.set;
    result.tag_equal = behind.tag == ahead.tag;
    result.quality_greater = behind.quality > ahead.quality;
    return result;
  endfunction

  // clock gate
  logic       marker_clock;
  logic       gate_enable;
  logic       busy;
  logic [3:0] bist_tail;

  assign gate_enable = reset | busy | sorted_valid | clear_request | bist_select | bist_enable | (|bist_tail);

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (marker_clock)
  );

  // A BIST read reports its result four edges after the request, so the gate
  // stays open that long after the last request even if bist_select falls.
  always_ff @(posedge marker_clock) begin
    if (reset)
      bist_tail <= 4'd0;
    else
      bist_tail <= {bist_tail[2:0], bist_enable};
  end

  // input register
  logic         held_valid;
  logic [127:0] held_record;
  logic         held_last;
  logic         held_empty;
  logic         held_advance;
  logic         hold_input;
  logic         credit_available;
  logic [3:0]   reserved;

  assign credit_available = reserved < 4'(CREDITS);
  assign held_advance = held_valid & credit_available & (held_empty | record_ready);
  assign sorted_ready = !hold_input & (!held_valid | held_advance);

  assign record_valid = held_valid & !held_empty & credit_available;
  assign record_data = held_record;
  assign record_last = held_last;

  always_ff @(posedge marker_clock) begin
    if (reset)
      held_valid <= 1'b0;
    else if (sorted_valid & sorted_ready)
      held_valid <= 1'b1;
    else if (held_advance)
      held_valid <= 1'b0;
  end

  always_ff @(posedge marker_clock) begin
    if (sorted_valid & sorted_ready) begin
      held_record <= sorted_record;
      held_last <= sorted_last;
      held_empty <= sorted_empty;
    end
  end

  // own 5' position
  logic [OFFSET_BITS - 1:0] own_offset;
  logic [31:0]              own_position;

  assign own_offset = held_record[OFFSET_LSB +: OFFSET_BITS];
  assign own_position = held_record[KEY_LSB +: 32] + {{(32 - OFFSET_BITS){own_offset[OFFSET_BITS - 1]}}, own_offset};

  // stage 1: leftmost mate and table read
  logic [5:1]  stage_valid;
  logic        stage1_empty;
  logic        stage1_last;
  logic [31:0] stage1_position;
  logic [31:0] stage1_mate;
  logic        stage1_own_reverse;
  logic        stage1_mate_reverse;
  logic [15:0] stage1_quality;
  logic [31:0] stage1_index;

  // Stage 1 loads on every edge and stage_valid[1] says whether it holds a
  // record. An enable here would add a multiplexer after the offset adder,
  // which is the longest path into the stage.
  always_ff @(posedge marker_clock) begin
    stage1_empty <= held_empty;
    stage1_last <= held_last;
    stage1_position <= own_position;
    stage1_mate <= held_record[MATE_LSB +: 32];
    stage1_own_reverse <= held_record[OWN_REVERSE_BIT];
    stage1_mate_reverse <= held_record[MATE_REVERSE_BIT];
    stage1_quality <= held_record[QUALITY_LSB +: 16];
    stage1_index <= held_record[INDEX_LSB +: 32];
  end

  logic        leftmost;
  logic        tie_taken;
  logic [65:0] signature;
  logic [21:0] folded;
  logic        table_read;
  lookup_t     stage1;

  assign tie_taken = (stage1_own_reverse != stage1_mate_reverse) ? !stage1_own_reverse : !stage1_index[0];
  assign leftmost = (stage1_position < stage1_mate) | ((stage1_position == stage1_mate) & tie_taken);
  assign table_read = stage_valid[1] & !stage1_empty & leftmost;

  assign signature = {stage1_mate_reverse, stage1_own_reverse, stage1_mate, stage1_position};
  assign folded = signature[21:0] ^ signature[43:22] ^ signature[65:44];

  assign stage1.set = folded[6:0];
  assign stage1.tag = folded[21:7];
  assign stage1.quality = stage1_quality;
  assign stage1.index = stage1_index;

  // stages 2 to 5 and the history
  // From here every register moves on every edge, empty slots included, so a
  // slot that is k ahead of a record stays k ahead until the decision.
  lookup_t     stage2;
  lookup_t     stage3;
  lookup_t     stage4;
  lookup_t     stage5;
  lookup_t     history1;
  lookup_t     history2;
  logic [31:0] history3_index;
  logic [5:2]  stage_lookup;
  logic [5:2]  stage_last;
  logic [3:1]  history_valid;
  logic [3:0]  history1_way;
  logic [3:0]  history2_way;
  logic [3:0]  history3_way;
  logic        history1_write;
  logic        history1_insert;
  logic        history2_insert;
  logic [1:0]  history1_pointer;
  logic [1:0]  history2_pointer;
  logic [3:0]  write_way;
  logic        insert;
  logic [1:0]  next_pointer;

  always_ff @(posedge marker_clock) begin
    if (reset) begin
      stage_valid <= '0;
      stage_lookup <= '0;
      stage_last <= '0;
      history_valid <= '0;
      history1_way <= 4'd0;
      history2_way <= 4'd0;
      history3_way <= 4'd0;
      history1_write <= 1'b0;
      history1_insert <= 1'b0;
      history2_insert <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], held_advance};
      stage_lookup <= {stage_lookup[4:2], table_read};
      stage_last <= {stage_last[4:2], stage_valid[1] & stage1_last};
      history_valid <= {history_valid[2:1], stage_valid[5]};
      history1_way <= write_way;
      history2_way <= history1_way;
      history3_way <= history2_way;
      history1_write <= |write_way;
      history1_insert <= insert;
      history2_insert <= history1_insert;
    end
  end

  always_ff @(posedge marker_clock) begin
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
    stage5 <= stage4;
    history1 <= stage5;
    history2 <= history1;
    history3_index <= history2.index;
    history1_pointer <= next_pointer;
    history2_pointer <= history1_pointer;
  end

  // stage 3: compare with the four slots ahead
  relation_t stage4_ahead1;
  relation_t stage4_ahead2;
  relation_t stage4_ahead3;
  relation_t stage4_ahead4;
  relation_t stage5_ahead1;

  always_ff @(posedge marker_clock) begin
    stage4_ahead1 <= relate(stage3, stage4);
    stage4_ahead2 <= relate(stage3, stage5);
    stage4_ahead3 <= relate(stage3, history1);
    stage4_ahead4 <= relate(stage3, history2);
    stage5_ahead1 <= stage4_ahead1;
  end

  // stage 3: fill pointer read
  // The set is decoded in two parts a stage early, so the 128-way read is a
  // shallow AND-OR tree without a high-fanout select.
  logic [1:0]  fill_pointer [TABLE_SETS];
  logic [15:0] stage3_set_low;
  logic [7:0]  stage3_set_high;
  logic [1:0]  pointer_read;
  logic [1:0]  stage4_pointer;

  always_ff @(posedge marker_clock) begin
    stage3_set_low <= 16'd1 << stage2.set[3:0];
    stage3_set_high <= 8'd1 << stage2.set[6:4];
  end

  always_comb begin
    pointer_read = 2'd0;
    for (int set = 0; set < TABLE_SETS; set++) begin
      if (stage3_set_low[set % 16] & stage3_set_high[set / 16])
        pointer_read = pointer_read | fill_pointer[set];
    end
  end

  always_ff @(posedge marker_clock) begin
    stage4_pointer <= pointer_read;
  end

  // table ways
  logic        sweeping;
  logic [6:0]  sweep_set;
  logic [63:0] table_word [4];
  logic [63:0] table_write_data;
  logic [6:0]  table_write_address;

  assign table_write_address = sweeping ? sweep_set : stage5.set;
  assign table_write_data = sweeping ? 64'd0 : {1'b1, stage5.tag, stage5.quality, stage5.index};

  for (genvar way = 0; way < TABLE_WAYS; way++) begin : table_way
    sram_table u_table (
      .clock         (marker_clock),
      .test_mode     (test_mode),
      .read_enable   (table_read),
      .read_address  (stage1.set),
      .write_enable  (sweeping | write_way[way]),
      .write_address (table_write_address),
      .write_data    (table_write_data),
      .read_data     (table_word[way]),
      .bist_select   (bist_select),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_compare  (bist_compare),
      .bist_fail     (bist_fail[way])
    );
  end

  // stage 4: merge with missed writes
  // The read in stage 1 missed every write decided in the three cycles before
  // this one, and those decisions sit in the history, newest first.
  logic [3:0]  way_valid;
  logic [3:0]  way_match;
  logic [3:0]  way_better;
  logic [31:0] way_index [4];
  logic [31:0] match_index;
  logic [3:0]  base_valid;
  logic [3:0]  base_match;
  logic [3:0]  base_better;
  logic [31:0] base_index;
  logic [1:0]  base_pointer;

  always_comb begin
    for (int way = 0; way < TABLE_WAYS; way++) begin
      if (stage4_ahead2.set_equal & history1_way[way]) begin
        way_valid[way] = 1'b1;
        way_match[way] = stage4_ahead2.tag_equal;
        way_better[way] = stage4_ahead2.quality_greater;
        way_index[way] = history1.index;
      end else if (stage4_ahead3.set_equal & history2_way[way]) begin
        way_valid[way] = 1'b1;
        way_match[way] = stage4_ahead3.tag_equal;
        way_better[way] = stage4_ahead3.quality_greater;
        way_index[way] = history2.index;
      end else if (stage4_ahead4.set_equal & history3_way[way]) begin
        way_valid[way] = 1'b1;
        way_match[way] = stage4_ahead4.tag_equal;
        way_better[way] = stage4_ahead4.quality_greater;
        way_index[way] = history3_index;
      end else begin
        way_valid[way] = table_word[way][63];
        way_match[way] = table_word[way][63] & (table_word[way][62:48] == stage4.tag);
        way_better[way] = stage4.quality > table_word[way][47:32];
        way_index[way] = table_word[way][31:0];
      end
    end
  end

  always_comb begin
    match_index = 32'd0;
    for (int way = 0; way < TABLE_WAYS; way++) begin
      if (way_match[way])
        match_index = match_index | way_index[way];
    end
  end

  always_ff @(posedge marker_clock) begin
    base_valid <= way_valid;
    base_match <= way_match;
    base_better <= way_better;
    base_index <= match_index;
    if (stage4_ahead2.set_equal & history1_insert)
      base_pointer <= history1_pointer;
    else if (stage4_ahead3.set_equal & history2_insert)
      base_pointer <= history2_pointer;
    else
      base_pointer <= stage4_pointer;
  end

  // stage 5: decision
  // The slot one ahead decided in the previous cycle and wrote at most one
  // way. If it wrote our set, that way now holds its tag, so it is either our
  // hit or it has displaced the entry that stage 4 matched. Its write never
  // changes the victim's valid bit: an update hits a valid way, and an insert
  // moves the fill pointer past the way it fills.
  logic        forward_any;
  logic        forward_hit;
  logic        base_lost;
  logic        hit;
  logic [3:0]  hit_way;
  logic        better;
  logic        update;
  logic        replaced;
  logic [1:0]  pointer;
  logic [3:0]  victim;
  logic        emit_index;
  logic        emit_end;

  assign forward_any = stage5_ahead1.set_equal & history1_write;
  assign forward_hit = forward_any & stage5_ahead1.tag_equal;
  assign base_lost = forward_any & |(base_match & history1_way);
  assign hit = forward_hit | (|base_match & !base_lost);
  assign hit_way = forward_hit ? history1_way : base_match;
  assign better = forward_hit ? stage5_ahead1.quality_greater : |(base_match & base_better);

  assign pointer = (stage5_ahead1.set_equal & history1_insert) ? history1_pointer : base_pointer;
  assign victim = 4'b0001 << pointer;
  assign next_pointer = pointer + 2'd1;

  assign insert = stage_lookup[5] & !hit;
  assign update = stage_lookup[5] & hit & better;
  assign replaced = insert & |(victim & base_valid);
  assign write_way = insert ? victim : (update ? hit_way : 4'd0);

  assign emit_index = stage_lookup[5] & hit;
  assign emit_end = stage_last[5];

  // stage 6: loser index
  // The first history entry now holds this record and the second holds the
  // slot that was one ahead.
  logic        emit_has_index;
  logic        emit_has_end;
  logic        emit_own;
  logic        emit_forward;
  logic [31:0] emit_base_index;
  logic [31:0] loser_index;

  always_ff @(posedge marker_clock) begin
    if (reset) begin
      emit_has_index <= 1'b0;
      emit_has_end <= 1'b0;
    end else begin
      emit_has_index <= emit_index;
      emit_has_end <= emit_end;
    end
  end

  always_ff @(posedge marker_clock) begin
    emit_own <= !better;
    emit_forward <= forward_hit;
    emit_base_index <= base_index;
  end

  always_comb begin
    if (emit_own)
      loser_index = history1.index;
    else if (emit_forward)
      loser_index = history2.index;
    else
      loser_index = emit_base_index;
  end

  // fill pointers
  // A miss writes its set's pointer one cycle after the decision, to keep the
  // 128-way write enable off the decision path. The pointer is read in stage
  // 3, and stage 4 forwards the two writes that the read missed.
  always_ff @(posedge marker_clock) begin
    if (sweeping) begin
      for (int set = 0; set < TABLE_SETS; set++)
        fill_pointer[set] <= 2'd0;
    end else if (history1_insert) begin
      fill_pointer[history1.set] <= history1_pointer;
    end
  end

  // clear sweep
  // A clear waits until no record is between the input register and the
  // decision, so the sweep's zeros land after the last write of a record.
  logic clear_pending;
  logic pipeline_empty;

  assign pipeline_empty = !held_valid & !(|stage_valid);
  assign hold_input = sweeping | clear_pending;
  assign clearing = sweeping | clear_pending;

  always_ff @(posedge marker_clock) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_set <= 7'd0;
      clear_pending <= 1'b0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 7'd1;
      if (sweep_set == 7'd127)
        sweeping <= 1'b0;
    end else if (clear_pending) begin
      if (pipeline_empty) begin
        sweeping <= 1'b1;
        clear_pending <= 1'b0;
      end
    end else if (clear_request) begin
      clear_pending <= 1'b1;
    end
  end

  // index FIFO
  // An entry holding both a loser index and an end mark leaves as two beats.
  logic [31:0] fifo_index [FIFO_DEPTH];
  logic        fifo_has_index [FIFO_DEPTH];
  logic        fifo_has_end [FIFO_DEPTH];
  logic [3:0]  fifo_write;
  logic [3:0]  fifo_read;
  logic        fifo_empty;
  logic        fifo_push;
  logic        beat_then_end;
  logic        beat_taken;
  logic        beat_open;
  logic        load_stored;
  logic        load_direct;
  logic        entry_released;
  logic        slot_released;

  assign fifo_empty = fifo_write == fifo_read;
  assign fifo_push = emit_has_index | emit_has_end;
  assign beat_taken = index_valid & index_ready;
  assign beat_open = !index_valid | (index_ready & !beat_then_end);
  assign load_stored = beat_open & !fifo_empty;
  assign load_direct = beat_open & fifo_empty & fifo_push;
  assign entry_released = beat_taken & !beat_then_end;
  assign slot_released = history_valid[1] & !fifo_push;

  always_ff @(posedge marker_clock) begin
    if (fifo_push & !load_direct) begin
      fifo_index[fifo_write[2:0]] <= loser_index;
      fifo_has_index[fifo_write[2:0]] <= emit_has_index;
      fifo_has_end[fifo_write[2:0]] <= emit_has_end;
    end
  end

  // output beat
  // Every beat is either an index or the end of a bucket, so tkeep is the
  // inverse of tlast and needs no register of its own.
  assign index_keep = {4{!index_last}};

  always_ff @(posedge marker_clock) begin
    if (beat_taken & beat_then_end) begin
      index_data <= 32'd0;
      index_last <= 1'b1;
    end else if (load_stored) begin
      index_data <= fifo_has_index[fifo_read[2:0]] ? fifo_index[fifo_read[2:0]] : 32'd0;
      index_last <= !fifo_has_index[fifo_read[2:0]];
    end else if (load_direct) begin
      index_data <= emit_has_index ? loser_index : 32'd0;
      index_last <= !emit_has_index;
    end
  end

  always_ff @(posedge marker_clock) begin
    if (reset) begin
      index_valid <= 1'b0;
      beat_then_end <= 1'b0;
      fifo_write <= 4'd0;
      fifo_read <= 4'd0;
      reserved <= 4'd0;
    end else begin
      if (beat_taken & beat_then_end) begin
        beat_then_end <= 1'b0;
      end else if (load_stored) begin
        index_valid <= 1'b1;
        beat_then_end <= fifo_has_index[fifo_read[2:0]] & fifo_has_end[fifo_read[2:0]];
      end else if (load_direct) begin
        index_valid <= 1'b1;
        beat_then_end <= emit_has_index & emit_has_end;
      end else if (beat_open) begin
        index_valid <= 1'b0;
      end
      if (fifo_push & !load_direct)
        fifo_write <= fifo_write + 4'd1;
      if (load_stored)
        fifo_read <= fifo_read + 4'd1;
      reserved <= reserved + 4'(held_advance) - 4'(slot_released) - 4'(entry_released);
    end
  end

  // status
  always_ff @(posedge marker_clock) begin
    if (reset) begin
      replace_pulse <= 1'b0;
      duplicate_pulse <= 1'b0;
    end else begin
      replace_pulse <= replaced;
      duplicate_pulse <= beat_taken & !index_last;
    end
  end

  assign busy = !pipeline_empty | (|history_valid) | index_valid | clearing | replace_pulse | duplicate_pulse;
  assign idle = !busy;

endmodule
