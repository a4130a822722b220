# Scan capture: test_clk, every group together

source flow/constraints/test_clocks.sdc

# scan_enable carries no case here, although capture holds it low. Held at 0
# it makes every shift-group gate's enable constant, and the timer then passes
# no clock edge through the gates. Left free, capture times the shift paths as
# well as the functional ones, which only adds paths.

source flow/constraints/environment.sdc
source /opt/signoff/sdc.tcl
source flow/constraints/tester_ports.sdc
source flow/constraints/resets.sdc
