# Enable of the other gate of the core clock mux, into the clk_hi side. The bound limits the
# crossing to 600 ps of datapath, and the two-flop synchronizer on clk_hi takes the place of the
# hold check. Shift holds both enables at 0 by case analysis, so only mode B reads this file.

# clk_lo gate's enable, which the clk_hi side waits on before it opens
set low_enable [get_pins {u_core_clock.low_enable_reg*/CLK}]
set low_enable_stage [get_pins {u_core_clock.u_high_sync.stage1_reg*0*/D}]
set_max_delay 600 -ignore_clock_latency -from $low_enable -to $low_enable_stage
set_false_path -hold -from $low_enable -to $low_enable_stage
