# mode A runs the core on clk_hi: the clk_lo gate's enable register holds 0 (its inverted output 1)
set_case_analysis 1 [get_pins {u_core_clock.low_enable_reg*/QN}]

# scan is off in the functional modes
set_case_analysis 0 [get_ports scan_mode]
# scan_enable is held off in the functional modes
set_case_analysis 0 [get_ports scan_enable]
