source /opt/signoff/sdc.tcl

# the tester drives every input and strobes every output within 4 ns of the scan_clk edge
set shift_inputs [get_ports {scan_in[*] scan_enable sample_data[*] sample_valid sample_symbol_start slot_strobe timing_ready ring_in[*]}]
set shift_outputs [get_ports {scan_out[*] timing_word[*] timing_valid ring_out[*]}]
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 4000 $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max 4000 $shift_outputs
set_output_delay {*}$scan_reference -min 0 $shift_outputs
