source /opt/signoff/sdc.tcl

set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 10000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_reference -max 10000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {ring_out[*]}]
