// Shofar-SMD sorter and duplicate marker for one memory channel
module shofar_smd (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         test_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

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

  input  logic [255:0] bucket_in_tdata,
  input  logic         bucket_in_tvalid,
  output logic         bucket_in_tready,
  input  logic         bucket_in_tlast,
  input  logic [31:0]  bucket_in_tkeep,

  output logic [127:0] sorted_out_tdata,
  output logic         sorted_out_tvalid,
  input  logic         sorted_out_tready,
  output logic         sorted_out_tlast,

  output logic [31:0]  duplicate_out_tdata,
  output logic         duplicate_out_tvalid,
  input  logic         duplicate_out_tready,
  output logic         duplicate_out_tlast,
  output logic [3:0]   duplicate_out_tkeep,

  input  logic [511:0] channel_in_data,
  input  logic [15:0]  channel_in_side,
  output logic [511:0] channel_out_data,
  output logic [15:0]  channel_out_side,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic [3:0]   ring_node_id,

  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clock roots
  logic       core_root_clock;
  logic       ring_root_clock;
  logic [3:0] group_clock;
  logic       ring_clock;

  clock_mux u_core_clock_mux (
    .functional_clock (core_clk),
    .test_clock       (test_clk),
    .test_mode        (test_mode),
    .clock            (core_root_clock)
  );

  clock_mux u_ring_clock_mux (
    .functional_clock (ring_clk),
    .test_clock       (test_clk),
    .test_mode        (test_mode),
    .clock            (ring_root_clock)
  );

  // Shift groups, one per band from west to east
  shift_phase u_shift_phase (
    .clock            (core_root_clock),
    .ring_clock       (ring_root_clock),
    .scan_enable      (scan_enable),
    .group_clock      (group_clock),
    .ring_group_clock (ring_clock)
  );

  // Resets
  logic core_reset;
  logic ring_reset;

  reset_sync u_core_reset_sync (
    .clock   (group_clock[2]),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clock   (ring_clock),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // Pass-through, stages at one and two thirds of the width
  channel_pipe u_channel_pipe (
    .first_clock      (group_clock[1]),
    .second_clock     (group_clock[2]),
    .channel_in_data  (channel_in_data),
    .channel_in_side  (channel_in_side),
    .channel_out_data (channel_out_data),
    .channel_out_side (channel_out_side)
  );

  // Ring and registers
  logic        core_in_reset;
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [2:0]  response_status;
  logic [31:0] response_read_data;

  ring_node u_ring_node (
    .clock              (ring_clock),
    .reset              (ring_reset),
    .core_reset_n       (core_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (ring_node_id),
    .core_in_reset      (core_in_reset),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_status    (response_status),
    .response_read_data (response_read_data)
  );

  logic        split_write;
  logic [5:0]  split_index;
  logic [31:0] split_write_data;
  logic [31:0] split_read_data;
  logic        flush_request;
  logic        hold_input;
  logic        flush_busy;
  logic        binner_idle;
  logic        record_accepted;
  logic        sort_idle;
  logic        oversize_pulse;
  logic        bucket_done_pulse;
  logic [3:0]  merge_ways;
  logic [3:0]  merge_passes;
  logic        clear_request;
  logic        clearing;
  logic        replace_pulse;
  logic        duplicate_pulse;
  logic        duplicate_idle;
  logic        bist_start;
  logic        units_idle;
  logic        bist_running;
  logic        bist_done;
  logic [11:0] bist_fail;

  control_registers u_control_registers (
    .clock              (group_clock[2]),
    .reset              (core_reset),
    .core_reset_flag    (core_in_reset),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_status    (response_status),
    .response_read_data (response_read_data),
    .record_in_tvalid   (record_in_tvalid),
    .bucket_in_tvalid   (bucket_in_tvalid),
    .split_write        (split_write),
    .split_index        (split_index),
    .split_write_data   (split_write_data),
    .split_read_data    (split_read_data),
    .flush_request      (flush_request),
    .hold_input         (hold_input),
    .flush_busy         (flush_busy),
    .binner_idle        (binner_idle),
    .record_accepted    (record_accepted),
    .sort_idle          (sort_idle),
    .oversize_pulse     (oversize_pulse),
    .bucket_done_pulse  (bucket_done_pulse),
    .merge_ways         (merge_ways),
    .merge_passes       (merge_passes),
    .clear_request      (clear_request),
    .clearing           (clearing),
    .replace_pulse      (replace_pulse),
    .duplicate_pulse    (duplicate_pulse),
    .duplicate_idle     (duplicate_idle),
    .bist_start         (bist_start),
    .units_idle         (units_idle),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // Memory BIST
  logic       bist_select;
  logic       staging_bist_enable;
  logic       staging_bist_write;
  logic [5:0] staging_bist_address;
  logic       staging_bist_data;
  logic       staging_bist_compare;
  logic [3:0] staging_bist_fail;
  logic       sort_bist_enable;
  logic       sort_bist_write;
  logic [7:0] sort_bist_address;
  logic       sort_bist_data;
  logic       sort_bist_compare;
  logic [3:0] sort_bist_fail;
  logic       table_bist_enable;
  logic       table_bist_write;
  logic [6:0] table_bist_address;
  logic       table_bist_data;
  logic       table_bist_compare;
  logic [3:0] table_bist_fail;

  memory_bist u_memory_bist (
    .clock           (group_clock[2]),
    .reset           (core_reset),
    .start           (bist_start),
    .units_idle      (units_idle),
    .running         (bist_running),
    .done            (bist_done),
    .fail            (bist_fail),
    .select          (bist_select),
    .staging_enable  (staging_bist_enable),
    .staging_write   (staging_bist_write),
    .staging_address (staging_bist_address),
    .staging_data    (staging_bist_data),
    .staging_compare (staging_bist_compare),
    .staging_fail    (staging_bist_fail),
    .sort_enable     (sort_bist_enable),
    .sort_write      (sort_bist_write),
    .sort_address    (sort_bist_address),
    .sort_data       (sort_bist_data),
    .sort_compare    (sort_bist_compare),
    .sort_fail       (sort_bist_fail),
    .table_enable    (table_bist_enable),
    .table_write     (table_bist_write),
    .table_address   (table_bist_address),
    .table_data      (table_bist_data),
    .table_compare   (table_bist_compare),
    .table_fail      (table_bist_fail)
  );

  // Binner, west band
  binner u_binner (
    .clock            (group_clock[0]),
    .reset            (core_reset),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .record_in_tdata  (record_in_tdata),
    .record_in_tvalid (record_in_tvalid),
    .record_in_tlast  (record_in_tlast),
    .record_in_tready (record_in_tready),
    .stage_out_tdata  (stage_out_tdata),
    .stage_out_tvalid (stage_out_tvalid),
    .stage_out_tready (stage_out_tready),
    .stage_out_tlast  (stage_out_tlast),
    .stage_out_tdest  (stage_out_tdest),
    .stage_out_tkeep  (stage_out_tkeep),
    .split_write      (split_write),
    .split_index      (split_index),
    .split_write_data (split_write_data),
    .split_read_data  (split_read_data),
    .flush_request    (flush_request),
    .hold_input       (hold_input),
    .flush_busy       (flush_busy),
    .idle             (binner_idle),
    .record_accepted  (record_accepted),
    .bist_select      (bist_select),
    .bist_enable      (staging_bist_enable),
    .bist_write       (staging_bist_write),
    .bist_address     (staging_bist_address),
    .bist_data        (staging_bist_data),
    .bist_compare     (staging_bist_compare),
    .bist_fail        (staging_bist_fail)
  );

  // Sort engine, centre band
  logic         sorted_valid;
  logic         sorted_ready;
  logic [127:0] sorted_record;
  logic         sorted_last;
  logic         sorted_empty;

  sort_engine u_sort_engine (
    .clock             (group_clock[1]),
    .reset             (core_reset),
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .bucket_in_tdata   (bucket_in_tdata),
    .bucket_in_tvalid  (bucket_in_tvalid),
    .bucket_in_tready  (bucket_in_tready),
    .bucket_in_tlast   (bucket_in_tlast),
    .bucket_in_tkeep   (bucket_in_tkeep),
    .hold_input        (hold_input),
    .sorted_valid      (sorted_valid),
    .sorted_ready      (sorted_ready),
    .sorted_record     (sorted_record),
    .sorted_last       (sorted_last),
    .sorted_empty      (sorted_empty),
    .idle              (sort_idle),
    .oversize_pulse    (oversize_pulse),
    .bucket_done_pulse (bucket_done_pulse),
    .merge_ways        (merge_ways),
    .merge_passes      (merge_passes),
    .bist_select       (bist_select),
    .bist_enable       (sort_bist_enable),
    .bist_write        (sort_bist_write),
    .bist_address      (sort_bist_address),
    .bist_data         (sort_bist_data),
    .bist_compare      (sort_bist_compare),
    .bist_fail         (sort_bist_fail)
  );

  // Duplicate marker and output streams, east band
  logic         record_valid;
  logic         record_ready;
  logic [127:0] record_data;
  logic         record_last;
  logic         index_valid;
  logic         index_ready;
  logic [31:0]  index_data;
  logic [3:0]   index_keep;
  logic         index_last;

  duplicate_mark u_duplicate_mark (
    .clock           (group_clock[3]),
    .reset           (core_reset),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .sorted_valid    (sorted_valid),
    .sorted_ready    (sorted_ready),
    .sorted_record   (sorted_record),
    .sorted_last     (sorted_last),
    .sorted_empty    (sorted_empty),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_data     (record_data),
    .record_last     (record_last),
    .index_valid     (index_valid),
    .index_ready     (index_ready),
    .index_data      (index_data),
    .index_keep      (index_keep),
    .index_last      (index_last),
    .clear_request   (clear_request),
    .clearing        (clearing),
    .replace_pulse   (replace_pulse),
    .duplicate_pulse (duplicate_pulse),
    .idle            (duplicate_idle),
    .bist_select     (bist_select),
    .bist_enable     (table_bist_enable),
    .bist_write      (table_bist_write),
    .bist_address    (table_bist_address),
    .bist_data       (table_bist_data),
    .bist_compare    (table_bist_compare),
    .bist_fail       (table_bist_fail)
  );

  record_output u_record_output (
    .clock                (group_clock[3]),
    .reset                (core_reset),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_data          (record_data),
    .record_last          (record_last),
    .index_valid          (index_valid),
    .index_ready          (index_ready),
    .index_data           (index_data),
    .index_keep           (index_keep),
    .index_last           (index_last),
    .sorted_out_tdata     (sorted_out_tdata),
    .sorted_out_tvalid    (sorted_out_tvalid),
    .sorted_out_tready    (sorted_out_tready),
    .sorted_out_tlast     (sorted_out_tlast),
    .duplicate_out_tdata  (duplicate_out_tdata),
    .duplicate_out_tvalid (duplicate_out_tvalid),
    .duplicate_out_tready (duplicate_out_tready),
    .duplicate_out_tlast  (duplicate_out_tlast),
    .duplicate_out_tkeep  (duplicate_out_tkeep)
  );

endmodule
