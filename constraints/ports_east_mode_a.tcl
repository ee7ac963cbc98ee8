source /opt/signoff/sdc.tcl

set east_inputs [get_ports {slot_strobe timing_ready}]
set east_outputs [get_ports {timing_word[*] timing_valid}]
set core_reference [at_mean_arrival clk_hi]
set_input_delay {*}$core_reference -max 340 $east_inputs
set_input_delay {*}$core_reference -min 0 $east_inputs
set_output_delay {*}$core_reference -max 270 $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs
