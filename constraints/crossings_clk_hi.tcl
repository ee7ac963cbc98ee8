# Core clock mux, into its clk_hi side. Each bound limits the crossing to 600 ps of datapath, and the
# two-flop synchronizer on clk_hi takes the place of the hold check.

# clock select from the sequencer, which changes it only in the cycle after a slot strobe
set select_source [get_pins {u_sequencer.mux_select*/CLK}]
set select_high_stage [get_pins {u_core_clock.u_high_sync.stage1_reg*1*/D}]
set_max_delay 600 -ignore_clock_latency -from $select_source -to $select_high_stage
set_false_path -hold -from $select_source -to $select_high_stage
