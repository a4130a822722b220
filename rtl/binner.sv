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
endmodule
