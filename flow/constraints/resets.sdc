# Reset inputs, every mode
# Both resets are asserted asynchronously into their synchronizers, so the
# inputs keep a 1 ns bound to the first flops and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
