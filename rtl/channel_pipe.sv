// Memory channel pass-through, two register stages
module channel_pipe (
  input  logic         first_clock,
  input  logic         second_clock,
  input  logic [511:0] channel_in_data,
  input  logic [15:0]  channel_in_side,
  output logic [511:0] channel_out_data,
  output logic [15:0]  channel_out_side
);

  logic [511:0] middle_data;
  logic [15:0]  middle_side;

  always_ff @(posedge first_clock) begin
    middle_data <= channel_in_data;
    middle_side <= channel_in_side;
  end

  always_ff @(posedge second_clock) begin
    channel_out_data <= middle_data;
    channel_out_side <= middle_side;
  end

endmodule
