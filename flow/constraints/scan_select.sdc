# Scan flops select D
# The scan flops' SE pins are held low, not the scan_enable port. The port also
# feeds the shift-group gates, and held there it would make every gate's enable
# constant, so the timer would pass no clock edge through the gates. With SE
# low the shift paths into SI are not paths of this mode.
# The synthesized netlist has no scan flops yet, only from the scan swap on.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_case_analysis 0 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
