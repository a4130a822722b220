// Staggered scan shift. While scan_enable is high a two-bit phase counts on
// the core root and opens one group gate per edge, group 0 first, so each
// group shifts once every four test_clk cycles. With scan_enable low the
// counter is held at zero and every gate is open.
module shift_phase (
  input  logic       clock,
  input  logic       ring_clock,
  input  logic       scan_enable,
  output logic [3:0] group_clock,
  output logic       ring_group_clock
);

  logic [1:0] phase;
  logic [3:0] group_enable;

  // Plain flops, kept out of scan because they pace the shift itself
  always_ff @(posedge clock) begin
    if (!scan_enable) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign group_enable[0] = !scan_enable || phase == 2'd0;
  assign group_enable[1] = !scan_enable || phase == 2'd1;
  assign group_enable[2] = !scan_enable || phase == 2'd2;
  assign group_enable[3] = !scan_enable || phase == 2'd3;

  // Group gates, west to east
  clock_gate u_group_gate_0 (
    .clock       (clock),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clock (group_clock[0])
  );

  clock_gate u_group_gate_1 (
    .clock       (clock),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clock (group_clock[1])
  );

  clock_gate u_group_gate_2 (
    .clock       (clock),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clock (group_clock[2])
  );

  clock_gate u_group_gate_3 (
    .clock       (clock),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clock (group_clock[3])
  );

  // The ring logic sits in the south-centre band and shifts with group 2.
  // Its enable crosses from the core root only in test modes, where both
  // roots carry test_clk.
  clock_gate u_ring_gate (
    .clock       (ring_clock),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clock (ring_group_clock)
  );

endmodule
