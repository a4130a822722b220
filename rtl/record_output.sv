module record_output (
  input  logic         clock,
  input  logic         reset,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [127:0] record_data,
  input  logic         record_last,

  input  logic         index_valid,
  output logic         index_ready,
  input  logic [31:0]  index_data,
  input  logic [3:0]   index_keep,
  input  logic         index_last,

  output logic [127:0] sorted_out_tdata,
  output logic         sorted_out_tvalid,
  input  logic         sorted_out_tready,
  output logic         sorted_out_tlast,

  output logic [31:0]  duplicate_out_tdata,
  output logic         duplicate_out_tvalid,
  input  logic         duplicate_out_tready,
  output logic         duplicate_out_tlast,
  output logic [3:0]   duplicate_out_tkeep
);
endmodule
