source /opt/signoff/sdc.tcl

set west_inputs [get_ports {sample_data[*] sample_valid sample_symbol_start}]
set dfe_reference [at_mean_arrival dfe_clk]
set_input_delay {*}$dfe_reference -max 3700 $west_inputs
set_input_delay {*}$dfe_reference -min 0 $west_inputs
