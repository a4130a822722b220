# Functional mode: core_clk and ring_clk, test logic off

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Both clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/environment.sdc
source /opt/signoff/sdc.tcl

# scan_enable is a static test pin here, like test_mode. Held low, every scan
# flop selects D and the shift-group gates stand open.
set_case_analysis 0 [get_ports scan_enable]

set core [at_mean_arrival core_clk]
source flow/constraints/core_ports.sdc

set ring [at_mean_arrival ring_clk]
set ring_budget 4000
source flow/constraints/ring_ports.sdc

# Test ports have no function here, but they are timed so that no port is left open.
set_input_delay {*}$core -max 500 [get_ports {scan_in* test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* test_mode}]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

source flow/constraints/crossings.sdc
source flow/constraints/resets.sdc
