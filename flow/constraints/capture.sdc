# Scan capture: test_clk, every group together

source flow/constraints/test_clocks.sdc

# scan_enable is left free. It falls after the last shift edge and must reach
# every SE pin and shift-group gate before the capture edge, so its whole
# distribution is timed here against test_clk, inside the tester's budget.
# The shift paths into SI stay in as well, at the same 2.5 ns.

source flow/constraints/environment.sdc
source /opt/signoff/sdc.tcl
source flow/constraints/tester_ports.sdc
source flow/constraints/resets.sdc
