// Merged runs back into the destination buffer, or out on the last pass
module sort_writeback (
  input  logic         clock,
  input  logic         reset,

  input  logic         start,
  input  logic         last_pass,
  input  logic [9:0]   record_count,
  output logic         pass_done,

  input  logic         root_valid,
  input  logic         root_token,
  input  logic         root_end,
  input  logic [127:0] root_record,
  output logic         root_pop,

  output logic [1:0]   write_enable,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  output logic         sorted_valid,
  input  logic         sorted_ready,
  output logic [127:0] sorted_record,
  output logic         sorted_last,
  output logic         sorted_empty
);

  logic [9:0] written;
  logic       taken;
  logic [9:0] total;

  assign root_pop = root_valid & (!last_pass | sorted_ready);
  assign taken = root_pop & !root_token;
  assign total = written + 10'(taken);

  // write back
  assign write_enable[0] = taken & !last_pass & !written[0];
  assign write_enable[1] = taken & !last_pass & written[0];
  assign write_address = written[8:1];
  assign write_data = root_record;

  // last pass
  assign sorted_valid = root_valid & last_pass;
  assign sorted_record = root_record;
  assign sorted_last = root_end;
  assign sorted_empty = root_token;

  // A pass ends on the end flag that follows its last record. Every group
  // ends on an end flag, so only the last one brings the count up to size.
  always_ff @(posedge clock) begin
    if (reset | start)
      written <= 10'd0;
    else
      written <= total;
  end

  always_ff @(posedge clock) begin
    if (reset)
      pass_done <= 1'b0;
    else
      pass_done <= root_pop & root_end & (total == record_count);
  end

endmodule
