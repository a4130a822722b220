# Timing of one mode at SS on a stage's database
source flow/setup.tcl
read_stage $::env(STAGE)
kit_setup
read_constraints flow/constraints/$::env(MODE).sdc
check_constraints flow/constraints/$::env(MODE).sdc
estimate_parasitics -placement

set path $flow_dir/reports/$::env(STAGE)_timing_$::env(MODE).rpt
sta::redirect_file_begin $path.tmp
puts "mode $::env(MODE), corner SS, placement parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
puts "max slew violations [sta::max_slew_violation_count]"
puts "max capacitance violations [sta::max_capacitance_violation_count]"
puts "max fanout violations [sta::max_fanout_violation_count]"
report_check_types -max_slew -max_capacitance -max_fanout
sta::redirect_file_end
file rename -force $path.tmp $path
