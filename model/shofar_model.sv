// Reference model of the shofar_smd streams and duplicate marker
package shofar_model;

  typedef bit [127:0] record_t;

  typedef struct packed {
    bit [255:0] data;
    bit [31:0] keep;
    bit [5:0] dest;
    bit last;
    bit flush;
  } stage_beat_t;

  typedef struct packed {
    bit [127:0] data;
    bit last;
  } sorted_beat_t;

  typedef struct packed {
    bit [31:0] data;
    bit [3:0] keep;
    bit last;
  } duplicate_beat_t;

  // sizes
  localparam int BUCKETS = 64;
  localparam int SPLIT_POINTS = 63;
  localparam int BURST_RECORDS = 8;
  localparam int BUCKET_LIMIT = 512;
  localparam int TABLE_SETS = 128;
  localparam int TABLE_WAYS = 4;

  // register map
  localparam bit [7:0] ADDRESS_IDENT = 8'h00;
  localparam bit [7:0] ADDRESS_PARAMS = 8'h01;
  localparam bit [7:0] ADDRESS_CONTROL = 8'h02;
  localparam bit [7:0] ADDRESS_STATUS = 8'h03;
  localparam bit [7:0] ADDRESS_BIST_RESULT = 8'h04;
  localparam bit [7:0] ADDRESS_REPLACEMENTS = 8'h05;
  localparam bit [7:0] ADDRESS_OVERSIZE = 8'h06;
  localparam bit [7:0] ADDRESS_DUPLICATES = 8'h07;
  localparam bit [7:0] ADDRESS_BUCKETS = 8'h08;
  localparam bit [7:0] ADDRESS_RECORDS = 8'h09;
  localparam bit [7:0] ADDRESS_SPLIT = 8'h40;
  localparam bit [31:0] IDENT_VALUE = 32'h5348_4D01;

  // control and status bits
  localparam int CONTROL_FLUSH = 0;
  localparam int CONTROL_CLEAR_TABLE = 1;
  localparam int CONTROL_BIST = 2;
  localparam int CONTROL_CLEAR_OVERSIZE = 3;
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_FLUSH = 1;
  localparam int STATUS_CLEAR = 2;
  localparam int STATUS_BIST_RUNNING = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_FAILED = 5;
  localparam int STATUS_OVERSIZE = 6;

  // ring packet kinds and answers
  localparam bit [1:0] KIND_READ = 2'd0;
  localparam bit [1:0] KIND_WRITE = 2'd1;
  localparam bit [1:0] KIND_READ_RESPONSE = 2'd2;
  localparam bit [1:0] KIND_WRITE_RESPONSE = 2'd3;
  localparam bit [2:0] RING_OK = 3'd0;
  localparam bit [2:0] RING_CORE_RESET = 3'd1;
  localparam bit [2:0] RING_BUSY = 3'd2;
  localparam bit [2:0] RING_BAD_ADDRESS = 3'd3;
  localparam bit [2:0] RING_REFUSED = 3'd4;

  // record fields
  function automatic record_t make_record(bit [31:0] key, bit [13:0] offset, bit [31:0] mate,
                                          bit own_reverse, bit mate_reverse, bit [15:0] quality,
                                          bit [31:0] index);
    return {index, quality, mate_reverse, own_reverse, mate, offset, key};
  endfunction

  function automatic bit [31:0] key_of(record_t record);
    return record[31:0];
  endfunction

  function automatic bit [31:0] own_position(record_t record);
    return record[31:0] + {{18{record[45]}}, record[45:32]};
  endfunction

  function automatic bit [31:0] mate_position(record_t record);
    return record[77:46];
  endfunction

  function automatic bit [15:0] quality_of(record_t record);
    return record[95:80];
  endfunction

  function automatic bit [31:0] index_of(record_t record);
    return record[127:96];
  endfunction

  // leftmost mate and signature
  function automatic bit is_leftmost(record_t record);
    bit [31:0] own = own_position(record);
    bit [31:0] mate = mate_position(record);
    if (own < mate)
      return 1'b1;
    if (own > mate)
      return 1'b0;
    if (record[78] != record[79])
      return !record[78];
    return !record[96];
  endfunction

  function automatic bit [21:0] signature_fold(record_t record);
    bit [65:0] signature = {record[79], record[78], mate_position(record), own_position(record)};
    return signature[21:0] ^ signature[43:22] ^ signature[65:44];
  endfunction

  // merge passes for K ways
  function automatic int passes_for(int ways);
    int passes = 0;
    int reach = 1;
    while (reach < BUCKET_LIMIT) begin
      reach = reach * ways;
      passes++;
    end
    return passes;
  endfunction

  // ring header
  function automatic bit [31:0] ring_header(bit [3:0] destination, bit [3:0] source, bit [1:0] kind,
                                            bit [2:0] status, bit [7:0] address);
    return {destination, source, kind, status, 11'd0, address};
  endfunction

  // stable sort by key
  function automatic void stable_sort(ref record_t items [$]);
    record_t merged [$];
    int total = items.size();
    for (int width = 1; width < total; width = width * 2) begin
      merged.delete();
      for (int left = 0; left < total; left = left + 2 * width) begin
        int middle = (left + width < total) ? left + width : total;
        int right = (left + 2 * width < total) ? left + 2 * width : total;
        int first = left;
        int second = middle;
        while (first < middle || second < right) begin
          // Ties take the left run, which holds the earlier records.
          if (second >= right || (first < middle && items[first][31:0] <= items[second][31:0])) begin
            merged.push_back(items[first]);
            first++;
          end else begin
            merged.push_back(items[second]);
            second++;
          end
        end
      end
      items = merged;
    end
  endfunction

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  class binner_model;
    bit [31:0] split [SPLIT_POINTS];
    record_t staged [BUCKETS][$];
    stage_beat_t expected [$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < SPLIT_POINTS; i++)
        split[i] = (i + 1) << 26;
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        staged[bucket].delete();
      expected.delete();
    endfunction

    function int bucket_of(bit [31:0] key);
      int count = 0;
      for (int i = 0; i < SPLIT_POINTS; i++)
        if (key >= split[i])
          count++;
      return count;
    endfunction

    function void send(int bucket, bit from_flush);
      int count = staged[bucket].size();
      int beats = (count + 1) / 2;
      for (int beat = 0; beat < beats; beat++) begin
        stage_beat_t item;
        item.data = {128'd0, staged[bucket][2 * beat]};
        item.keep = 32'h0000_FFFF;
        if (2 * beat + 1 < count) begin
          item.data[255:128] = staged[bucket][2 * beat + 1];
          item.keep = 32'hFFFF_FFFF;
        end
        item.dest = 6'(bucket);
        item.last = (beat == beats - 1);
        item.flush = from_flush;
        expected.push_back(item);
      end
      staged[bucket].delete();
    endfunction

    function void bin(record_t record);
      int bucket = bucket_of(key_of(record));
      staged[bucket].push_back(record);
      if (staged[bucket].size() == BURST_RECORDS)
        send(bucket, 1'b0);
    endfunction

    function void flush();
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        if (staged[bucket].size() != 0)
          send(bucket, 1'b1);
    endfunction

    function int staged_records();
      int total = 0;
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        total += staged[bucket].size();
      return total;
    endfunction

    function int flush_beats_waiting();
      int total = 0;
      foreach (expected[i])
        if (expected[i].flush)
          total++;
      return total;
    endfunction
  endclass

  class duplicate_model;
    bit valid [TABLE_SETS][TABLE_WAYS];
    bit [14:0] tag [TABLE_SETS][TABLE_WAYS];
    bit [15:0] quality [TABLE_SETS][TABLE_WAYS];
    bit [31:0] index [TABLE_SETS][TABLE_WAYS];
    bit [1:0] fill [TABLE_SETS];
    int unsigned replacements;
    int unsigned duplicates;

    function new();
      clear();
      replacements = 0;
      duplicates = 0;
    endfunction

    function void clear();
      for (int set = 0; set < TABLE_SETS; set++) begin
        fill[set] = 0;
        for (int way = 0; way < TABLE_WAYS; way++)
          valid[set][way] = 0;
      end
    endfunction

    // Returns 1 when the record makes a loser, whose index is given back.
    function bit lookup(record_t record, output bit [31:0] loser);
      bit [21:0] fold;
      int set;
      int way;
      loser = 0;
      if (!is_leftmost(record))
        return 1'b0;
      fold = signature_fold(record);
      set = int'(fold[6:0]);

      // hit
      for (way = 0; way < TABLE_WAYS; way++) begin
        if (valid[set][way] && tag[set][way] == fold[21:7]) begin
          if (quality_of(record) > quality[set][way]) begin
            loser = index[set][way];
            quality[set][way] = quality_of(record);
            index[set][way] = index_of(record);
          end else begin
            loser = index_of(record);
          end
          duplicates++;
          return 1'b1;
        end
      end

      // miss
      way = int'(fill[set]);
      if (valid[set][way])
        replacements++;
      valid[set][way] = 1'b1;
      tag[set][way] = fold[21:7];
      quality[set][way] = quality_of(record);
      index[set][way] = index_of(record);
      fill[set] = fill[set] + 2'd1;
      return 1'b0;
    endfunction
  endclass

  // Bucket loader, sorter and duplicate marker as seen at sorted_out and duplicate_out
  class bucket_model;
    record_t loading [$];
    sorted_beat_t sorted_expected [$];
    duplicate_beat_t duplicate_expected [$];
    duplicate_model marker;
    int unsigned oversize;
    int unsigned buckets;

    function new();
      marker = new();
      reset();
    endfunction

    function void reset();
      loading.delete();
      sorted_expected.delete();
      duplicate_expected.delete();
      marker.clear();
      marker.replacements = 0;
      marker.duplicates = 0;
      oversize = 0;
      buckets = 0;
    endfunction

    // A record counts only with all 16 of its keep bits set.
    function void beat(bit [255:0] data, bit [31:0] keep, bit last);
      if (keep[15:0] == 16'hFFFF)
        loading.push_back(data[127:0]);
      if (keep[31:16] == 16'hFFFF)
        loading.push_back(data[255:128]);
      if (last)
        finish();
    endfunction

    function void finish();
      record_t sorted [$];
      bit [31:0] loser;
      if (loading.size() > BUCKET_LIMIT) begin
        oversize++;
        loading.delete();
        return;
      end
      sorted = loading;
      stable_sort(sorted);
      foreach (sorted[i]) begin
        sorted_expected.push_back({sorted[i], i == sorted.size() - 1});
        if (marker.lookup(sorted[i], loser))
          duplicate_expected.push_back({loser, 4'hF, 1'b0});
      end
      duplicate_expected.push_back({32'd0, 4'h0, 1'b1});
      buckets++;
      loading.delete();
    endfunction

    function bit empty();
      return sorted_expected.size() == 0 && duplicate_expected.size() == 0 && loading.size() == 0;
    endfunction
  endclass

endpackage
