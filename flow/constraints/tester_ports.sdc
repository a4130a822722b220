# Tester timing on every port, shift and capture
# The tester has 1.0 ns of each test_clk cycle on either side. Ring ports count
# from the ring root's clock, all others from test_clk.

set test [at_mean_arrival test_clk]
set tester_inputs [get_ports {channel_in_data* channel_in_side* record_in_tdata* record_in_tvalid record_in_tlast
  sorted_out_tready duplicate_out_tready bucket_in_tdata* bucket_in_tvalid bucket_in_tlast bucket_in_tkeep*
  stage_out_tready test_mode scan_enable scan_in*}]
set tester_outputs [get_ports {channel_out_data* channel_out_side* record_in_tready
  sorted_out_tdata* sorted_out_tvalid sorted_out_tlast
  duplicate_out_tdata* duplicate_out_tvalid duplicate_out_tlast duplicate_out_tkeep*
  stage_out_tdata* stage_out_tvalid stage_out_tlast stage_out_tdest* stage_out_tkeep* bucket_in_tready scan_out*}]
set_input_delay {*}$test -max 1000 $tester_inputs
set_input_delay {*}$test -min 0 $tester_inputs
set_output_delay {*}$test -max 1000 $tester_outputs
set_output_delay {*}$test -min 0 $tester_outputs

set ring [at_mean_arrival ring_test_clk]
set ring_budget 1000
source flow/constraints/ring_ports.sdc
