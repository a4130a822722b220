// Reset asserted asynchronously, released on the second clock edge
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // These two flops keep their asynchronous set and stay out of scan.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  assign reset = second_stage;

endmodule
