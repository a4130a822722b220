# Scan capture: test_clk, every group together

source flow/constraints/test_clocks.sdc

# Scan enable low selects D on every scan flop and opens every group gate.
set_case_analysis 0 [get_ports scan_enable]

source flow/constraints/environment.sdc
source /opt/signoff/sdc.tcl
source flow/constraints/tester_ports.sdc
source flow/constraints/resets.sdc
