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
endmodule
