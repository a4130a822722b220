# Scan shift: test_clk, every group gate passing every edge

source flow/constraints/test_clocks.sdc

# Scan enable high selects SI on every scan flop and opens the group gates by phase.
set_case_analysis 1 [get_ports scan_enable]

source flow/constraints/environment.sdc
source /opt/signoff/sdc.tcl
source flow/constraints/tester_ports.sdc
source flow/constraints/resets.sdc
