# Crossings between core_clk and ring_clk, functional modes
# Both directions go through a four-phase handshake with two-flop synchronizers,
# and the data is held until it is acknowledged. The clocks are asynchronous,
# so each crossing keeps a 1 ns bound on its own delay and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
