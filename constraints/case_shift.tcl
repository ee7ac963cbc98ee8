# shift runs every root on scan_clk
set_case_analysis 1 [get_ports scan_mode]

# both gates of the core mux are held closed: the enable registers hold 0 (their inverted outputs 1)
set_case_analysis 1 [get_pins {u_core_clock.high_enable_reg*/QN u_core_clock.low_enable_reg*/QN}]
