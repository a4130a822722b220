// Static clock select at a domain root
module clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  logic functional_select;

  assign functional_select = !test_mode;

  // The library has no mux cell. AO22 is a single stage, positive unate from
  // both clock pins, so the timer keeps the clock sense and case analysis on
  // test_mode cuts the unused arc.
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (functional_clock),
    .A2 (functional_select),
    .B1 (test_clock),
    .B2 (test_mode),
    .Y  (clock)
  );

endmodule
