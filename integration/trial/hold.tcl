# Hold repair of the top in one mode (TRIAL_MODE) at SS and FF, on the database in TRIAL_INPUT,
# written to TRIAL_OUTPUT. The session reads the block's view of this mode alone, so that every
# arc of the view counts. Clock nets in TRIAL_TREES, which have no tree yet because the mode of
# the first trees does not define their clock, get one here.
source integration/trial/load.tcl

set mode $::env(TRIAL_MODE)
open_trial_modes $::env(TRIAL_INPUT) [list $mode] {SS FF}
estimate_parasitics -placement

set trees [expr {[info exists ::env(TRIAL_TREES)] ? $::env(TRIAL_TREES) : {}}]
if {[llength $trees]} {
  clock_tree_synthesis -clk_nets $trees -max_skew 50 -buf_list $trial_clock_buffers \
    -root_buf BUFx16f_ASAP7_75t_SL
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top's own ports carry the block's budgets without a reference pin, so a register beside such
# a port misses hold by its whole clock insertion; their hold buffers count against the same cap
# as those at the block's pins, which is therefore lifted.
repair_timing -hold -hold_margin 15.0 -max_buffer_percent 100
detailed_placement
check_placement -report_file_name $reports/4_hold_${mode}_legality.txt
write_db $::env(TRIAL_OUTPUT)
