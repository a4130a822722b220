// Binner, from record ingest to the staging stream
module binner (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         test_mode,

  input  logic [127:0] record_in_tdata,
  input  logic         record_in_tvalid,
  input  logic         record_in_tlast,
  output logic         record_in_tready,

  output logic [255:0] stage_out_tdata,
  output logic         stage_out_tvalid,
  input  logic         stage_out_tready,
  output logic         stage_out_tlast,
  output logic [5:0]   stage_out_tdest,
  output logic [31:0]  stage_out_tkeep,

  input  logic         split_write,
  input  logic [5:0]   split_index,
  input  logic [31:0]  split_write_data,
  output logic [31:0]  split_read_data,
  input  logic         flush_request,
  input  logic         hold_input,
  output logic         flush_busy,
  output logic         idle,
  output logic         record_accepted,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  output logic [3:0]   bist_fail
);

  // Every register below the gate sees reset, because reset opens it.
  logic gated_clock;
  logic ingest_holding;
  logic map_busy;
  logic stage_busy;
  logic staged;
  logic active;

  assign active = ingest_holding | map_busy | stage_busy | stage_out_tvalid;
  assign idle = !active & !staged;

  // The gate opens on a registered copy of record_in_tvalid, because the
  // port arrives too late for an enable that sits early in the clock tree.
  // tready waits for that copy, so no record is taken while the gate is shut.
  logic record_waiting;

  always_ff @(posedge clock)
    record_waiting <= record_in_tvalid;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (reset | active | record_waiting | flush_request | bist_select | bist_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // ingest
  logic         last_accepted;
  logic         input_valid;
  logic [127:0] input_record;
  logic         advance;

  record_ingest u_record_ingest (
    .clock            (gated_clock),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .record_in_tdata  (record_in_tdata),
    .record_in_tvalid (record_in_tvalid),
    .record_in_tlast  (record_in_tlast),
    .record_in_tready (record_in_tready),
    .hold_input       (hold_input | !record_waiting),
    .flush_busy       (flush_busy),
    .last_accepted    (last_accepted),
    .record_accepted  (record_accepted),
    .holding          (ingest_holding),
    .record_valid     (input_valid),
    .record           (input_record),
    .record_take      (advance)
  );

  // bucket map
  logic         mapped_valid;
  logic [127:0] mapped_record;
  logic [5:0]   mapped_bucket;

  bucket_map u_bucket_map (
    .clock            (clock),
    .gated_clock      (gated_clock),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .advance          (advance),
    .record_valid     (input_valid),
    .record           (input_record),
    .mapped_valid     (mapped_valid),
    .mapped_record    (mapped_record),
    .mapped_bucket    (mapped_bucket),
    .busy             (map_busy),
    .split_write      (split_write),
    .split_index      (split_index),
    .split_write_data (split_write_data),
    .split_read_data  (split_read_data)
  );

  // staging
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [5:0]   beat_bucket;
  logic         beat_last;
  logic         beat_half;
  logic         beat_take;

  bucket_stage u_bucket_stage (
    .clock         (gated_clock),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .mapped_valid  (mapped_valid),
    .mapped_record (mapped_record),
    .mapped_bucket (mapped_bucket),
    .advance       (advance),
    .flush_start   (flush_request | last_accepted),
    .input_empty   (!ingest_holding & !map_busy),
    .flush_busy    (flush_busy),
    .staged        (staged),
    .busy          (stage_busy),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_bucket   (beat_bucket),
    .beat_last     (beat_last),
    .beat_half     (beat_half),
    .beat_take     (beat_take),
    .output_valid  (stage_out_tvalid),
    .bist_select   (bist_select),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_fail     (bist_fail)
  );

  // output
  stage_output u_stage_output (
    .clock            (gated_clock),
    .reset            (reset),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_bucket      (beat_bucket),
    .beat_last        (beat_last),
    .beat_half        (beat_half),
    .beat_take        (beat_take),
    .stage_out_tdata  (stage_out_tdata),
    .stage_out_tvalid (stage_out_tvalid),
    .stage_out_tready (stage_out_tready),
    .stage_out_tlast  (stage_out_tlast),
    .stage_out_tdest  (stage_out_tdest),
    .stage_out_tkeep  (stage_out_tkeep)
  );

endmodule
