# test_clk and the ring root's clock, shift and capture

create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 75 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Both clock muxes pass test_clk.
set_case_analysis 1 [get_ports test_mode]

# The ring tree is much shorter than the core tree, so the ring registers and
# ports get a clock of their own on the ring mux output, counted from its own
# arrival.
set ring_mux_output [get_pins -of_objects [get_cells u_ring_clock_mux*u_cell] -filter "direction == output"]
create_generated_clock -name ring_test_clk -source [get_ports test_clk] -divide_by 1 $ring_mux_output
set_clock_uncertainty -setup 75 [get_clocks ring_test_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_test_clk]
