source integration/trial/load.tcl

# Clock trees, with setup and hold repaired in mode_a and mode_b together at SS and FF, each scene
# with the block's view of its mode and corner, so that the hold buffers of one mode are weighed
# against the setup of the other on the east ports. A session links the block to the first view
# that it reads (mode_a) and passes by the arcs that only a later view has; the two functional
# views share their port arcs except some on the scan inputs, which are timed in shift alone.
# Shift gets its own session (hold.tcl), with the tree of scan_clk.
open_trial_modes $results/3_place.odb {mode_a mode_b} {SS FF}

# clock trees
estimate_parasitics -placement
clock_tree_synthesis -max_skew 50 -buf_list $trial_clock_buffers -root_buf BUFx16f_ASAP7_75t_SL
foreach mode {mode_a mode_b} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
repair_timing -setup
# The top's own ports carry the block's budgets without a reference pin, so a register beside such
# a port misses hold by its whole clock insertion; their hold buffers count against the same cap
# as those at the block's pins, which is therefore lifted.
repair_timing -hold -hold_margin 15.0 -max_buffer_percent 100
detailed_placement
check_placement -report_file_name $reports/4_cts_legality.txt

write_db $results/4_cts.odb

