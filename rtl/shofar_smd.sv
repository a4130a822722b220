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
endmodule
