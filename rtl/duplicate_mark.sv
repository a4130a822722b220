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
endmodule
