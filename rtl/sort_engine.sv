// Sort engine. Buckets from bucket_in are loaded into one of two sort buffers
// and merge-sorted by key in a fixed number of passes through a tree of
// two-way merge nodes, each pass reading one buffer and writing the other.
// The last pass streams the bucket out while the next one loads into the
// buffer that the pass is not reading.
module sort_engine (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         test_mode,

  input  logic [255:0] bucket_in_tdata,
  input  logic         bucket_in_tvalid,
  output logic         bucket_in_tready,
  input  logic         bucket_in_tlast,
  input  logic [31:0]  bucket_in_tkeep,
  input  logic         hold_input,

  output logic         sorted_valid,
  input  logic         sorted_ready,
  output logic [127:0] sorted_record,
  output logic         sorted_last,
  output logic         sorted_empty,

  output logic         idle,
  output logic         oversize_pulse,
  output logic         bucket_done_pulse,
  output logic [3:0]   merge_ways,
  output logic [3:0]   merge_passes,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  output logic [3:0]   bist_fail
);

  import shofar_pkg::*;

  function automatic int pass_count(int ways);
    int span = 1;
    int passes = 0;
    for (int i = 0; i < 10; i++) begin
      if (span < BUCKET_RECORDS) begin
        span = span * ways;
        passes = passes + 1;
      end
    end
    return passes;
  endfunction

  localparam int WAYS = MERGE_WAYS;
  localparam int PASSES = pass_count(WAYS);

  assign merge_ways = 4'(WAYS);
  assign merge_passes = 4'(PASSES);

  // clock gate
  // A BIST read reports four edges after its request, so the gate stays
  // open that long after the last BIST access. The tail also starts full
  // after a reset, which flushes the wrappers' BIST registers, as they have
  // no reset of their own.
  logic       sort_clock;
  logic       gate_enable;
  logic       load_busy;
  logic       control_busy;
  logic [3:0] bist_tail;
  logic       bucket_waiting;

  // The gate opens on a registered copy of bucket_in_tvalid, because the
  // port arrives too late for an enable that sits early in the clock tree.
  // tready waits for that copy, so no beat is taken while the gate is shut.
  always_ff @(posedge clock)
    bucket_waiting <= bucket_in_tvalid;

  assign gate_enable = reset | load_busy | control_busy | bucket_waiting | bist_select | bist_enable | (|bist_tail);

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (sort_clock)
  );

  always_ff @(posedge sort_clock) begin
    if (reset)
      bist_tail <= 4'b1111;
    else
      bist_tail <= {bist_tail[2:0], bist_enable};
  end

  assign idle = !load_busy & !control_busy;

  // loader
  logic              fill_open;
  logic              fill_buffer;
  logic [1:0]        load_write;
  logic [7:0]        load_address;
  logic [1:0][127:0] load_data;
  logic              load_done;
  logic [9:0]        load_count;

  bucket_load u_load (
    .clock            (sort_clock),
    .reset            (reset),
    .bucket_in_tdata  (bucket_in_tdata),
    .bucket_in_tvalid (bucket_in_tvalid),
    .bucket_in_tready (bucket_in_tready),
    .bucket_in_tlast  (bucket_in_tlast),
    .bucket_in_tkeep  (bucket_in_tkeep),
    .hold_input       (hold_input | !bucket_waiting),
    .fill_open        (fill_open),
    .write_enable     (load_write),
    .write_address    (load_address),
    .write_data       (load_data),
    .load_done        (load_done),
    .load_count       (load_count),
    .oversize_pulse   (oversize_pulse),
    .busy             (load_busy)
  );

  // pass control
  logic       start;
  logic [2:0] pass;
  logic       last_pass;
  logic       source_buffer;
  logic [9:0] record_count;
  logic       pass_done;

  sort_control #(
    .PASSES (PASSES)
  ) u_control (
    .clock             (sort_clock),
    .reset             (reset),
    .load_done         (load_done),
    .load_count        (load_count),
    .fill_open         (fill_open),
    .fill_buffer       (fill_buffer),
    .start             (start),
    .pass              (pass),
    .last_pass         (last_pass),
    .source_buffer     (source_buffer),
    .record_count      (record_count),
    .pass_done         (pass_done),
    .bucket_done_pulse (bucket_done_pulse),
    .busy              (control_busy)
  );

  // leaves
  logic [1:0]             fetch_read;
  logic [1:0][7:0]        fetch_address;
  logic [1:0][127:0]      fetch_data;
  logic [WAYS-1:0]        leaf_valid;
  logic [WAYS-1:0]        leaf_token;
  logic [WAYS-1:0]        leaf_end;
  logic [WAYS-1:0][127:0] leaf_record;
  logic [WAYS-1:0]        leaf_pop;

  leaf_fetch #(
    .WAYS   (WAYS),
    .PASSES (PASSES)
  ) u_fetch (
    .clock        (sort_clock),
    .reset        (reset),
    .start        (start),
    .pass         (pass),
    .record_count (record_count),
    .read_enable  (fetch_read),
    .read_address (fetch_address),
    .read_data    (fetch_data),
    .leaf_valid   (leaf_valid),
    .leaf_token   (leaf_token),
    .leaf_end     (leaf_end),
    .leaf_record  (leaf_record),
    .leaf_pop     (leaf_pop)
  );

  // merge tree
  logic         root_valid;
  logic         root_token;
  logic         root_end;
  logic [127:0] root_record;
  logic         root_pop;

  merge_tree #(
    .WAYS (WAYS)
  ) u_tree (
    .clock       (sort_clock),
    .reset       (reset),
    .leaf_valid  (leaf_valid),
    .leaf_token  (leaf_token),
    .leaf_end    (leaf_end),
    .leaf_record (leaf_record),
    .leaf_pop    (leaf_pop),
    .root_valid  (root_valid),
    .root_token  (root_token),
    .root_end    (root_end),
    .root_record (root_record),
    .root_pop    (root_pop)
  );

  // write-back and output
  logic [1:0]   back_write;
  logic [7:0]   back_address;
  logic [127:0] back_data;

  sort_writeback u_writeback (
    .clock         (sort_clock),
    .reset         (reset),
    .start         (start),
    .last_pass     (last_pass),
    .record_count  (record_count),
    .pass_done     (pass_done),
    .root_valid    (root_valid),
    .root_token    (root_token),
    .root_end      (root_end),
    .root_record   (root_record),
    .root_pop      (root_pop),
    .write_enable  (back_write),
    .write_address (back_address),
    .write_data    (back_data),
    .sorted_valid  (sorted_valid),
    .sorted_ready  (sorted_ready),
    .sorted_record (sorted_record),
    .sorted_last   (sorted_last),
    .sorted_empty  (sorted_empty)
  );

  // sort buffers
  // Macros 0 and 1 are buffer A and macros 2 and 3 buffer B, even records
  // first. The loader owns the open fill buffer, and otherwise the leaves
  // read the source buffer and the write-back writes the other one, so the
  // data and address selects come straight from registers.
  logic [3:0][127:0] buffer_data;

  for (genvar macro = 0; macro < 4; macro++) begin : g_buffer
    localparam logic BUFFER = macro >= 2;
    localparam int HALF = macro % 2;

    logic         load_owns;
    logic         fetch_owns;
    logic         load_here;
    logic         fetch_here;
    logic         back_here;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign load_owns = fill_open & (fill_buffer == BUFFER);
    assign fetch_owns = source_buffer == BUFFER;
    assign load_here = load_write[HALF] & load_owns;
    assign fetch_here = fetch_read[HALF] & fetch_owns;
    assign back_here = back_write[HALF] & !fetch_owns;
    assign address = load_owns ? load_address : fetch_owns ? fetch_address[HALF] : back_address;
    assign write_data = load_owns ? load_data[HALF] : back_data;

    sram_sort u_sram (
      .clock        (sort_clock),
      .test_mode    (test_mode),
      .enable       (load_here | fetch_here | back_here),
      .write        (load_here | back_here),
      .address      (address),
      .write_data   (write_data),
      .read_data    (buffer_data[macro]),
      .bist_select  (bist_select),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_fail    (bist_fail[macro])
    );
  end

  assign fetch_data[0] = source_buffer ? buffer_data[2] : buffer_data[0];
  assign fetch_data[1] = source_buffer ? buffer_data[3] : buffer_data[1];

endmodule
