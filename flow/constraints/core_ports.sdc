# Functional ports on core_clk, by edge
# $core holds the clock options from at_mean_arrival.

# West: pass-through in, records in
set_input_delay {*}$core -max 500 [get_ports {channel_in_data* channel_in_side*}]
set_input_delay {*}$core -min 0 [get_ports {channel_in_data* channel_in_side*}]
set_input_delay {*}$core -max 400 [get_ports {record_in_tdata* record_in_tvalid record_in_tlast}]
set_input_delay {*}$core -min 0 [get_ports {record_in_tdata* record_in_tvalid record_in_tlast}]
set_output_delay {*}$core -max 400 [get_ports record_in_tready]
set_output_delay {*}$core -min 0 [get_ports record_in_tready]

# East: pass-through out, sorted records, duplicate indices
set_output_delay {*}$core -max 500 [get_ports {channel_out_data* channel_out_side*}]
set_output_delay {*}$core -min 0 [get_ports {channel_out_data* channel_out_side*}]
set east_outputs [get_ports {sorted_out_tdata* sorted_out_tvalid sorted_out_tlast
  duplicate_out_tdata* duplicate_out_tvalid duplicate_out_tlast duplicate_out_tkeep*}]
set_output_delay {*}$core -max 450 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs
set_input_delay {*}$core -max 450 [get_ports {sorted_out_tready duplicate_out_tready}]
set_input_delay {*}$core -min 0 [get_ports {sorted_out_tready duplicate_out_tready}]

# North: DMA staging out, bucket in
set north_outputs [get_ports {stage_out_tdata* stage_out_tvalid stage_out_tlast stage_out_tdest* stage_out_tkeep*
  bucket_in_tready}]
set_output_delay {*}$core -max 550 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs
set north_inputs [get_ports {bucket_in_tdata* bucket_in_tvalid bucket_in_tlast bucket_in_tkeep* stage_out_tready}]
set_input_delay {*}$core -max 550 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
