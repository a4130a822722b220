// Two-flop synchronizer for one level
module sync_bit (
  input  logic clock,
  input  logic data,
  output logic synchronized
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock) begin
    first_stage <= data;
    second_stage <= first_stage;
  end

  assign synchronized = second_stage;

endmodule
