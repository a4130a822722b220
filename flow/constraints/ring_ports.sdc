# Ring ports, south edge
# $ring holds the clock options of the ring root and $ring_budget the budget in ps.

set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set_output_delay {*}$ring -max $ring_budget [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]
