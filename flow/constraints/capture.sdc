# Scan capture: test_clk, every group together

source flow/constraints/test_clocks.sdc

source flow/constraints/scan_select.sdc

source flow/constraints/environment.sdc
source /opt/signoff/sdc.tcl
source flow/constraints/tester_ports.sdc
source flow/constraints/resets.sdc
