# Enable of the other gate of the core clock mux, into the clk_lo side. The bound limits the
# crossing to 600 ps of datapath, and the two-flop synchronizer on clk_lo takes the place of the
# hold check. Shift holds both enables at 0 by case analysis, so only mode A reads this file.

# clk_hi gate's enable, which the clk_lo side waits on before it opens
set high_enable [get_pins {u_core_clock.high_enable_reg*/CLK}]
set high_enable_stage [get_pins {u_core_clock.u_low_sync.stage1_reg*0*/D}]
set_max_delay 600 -ignore_clock_latency -from $high_enable -to $high_enable_stage
set_false_path -hold -from $high_enable -to $high_enable_stage
