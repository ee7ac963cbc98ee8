source flow/load.tcl

set modes [open_stage 3_grid]

# ports
buffer_ports

# global placement, scan chains by location, then placement again with the chains
global_placement -timing_driven -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# threshold voltage budget
# Repair may use SLVT freely. Where that passes the share allowed, the SLVT cells with the most
# slack go to their LVT twins, and a second repair without SLVT mends what they cost.
proc slvt_cells {} {
  set slvt {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
      incr count
      if {$vt eq "SL"} {
        lappend slvt $inst
      }
    }
  }
  return [list $count $slvt]
}
estimate_parasitics -placement
lassign [slvt_cells] cell_count slvt
set excess [expr {[llength $slvt] - int($slvt_share_limit * $cell_count)}]
if {$excess > 0} {
  set ranked {}
  foreach inst $slvt {
    set worst 1e30
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    lappend ranked [list $worst $inst]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    set twin [regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] _ASAP7_75t_L]
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  puts "place: $excess SLVT cells moved to LVT"
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
}

# spare cells
source flow/spares.tcl
detailed_placement
check_placement -report_file_name $reports/4_place_legality.txt

# reports
estimate_parasitics -placement
foreach mode $modes {
  set scene ${mode}_slow
  report_checks -path_delay max -group_path_count 20 -scenes $scene > $reports/4_place_paths_$mode.txt
  report_failing_paths -format tsv -scene $scene -file $reports/4_place_failing_$mode.tsv
  set summary [open $reports/4_place_timing_$mode.txt w]
  puts $summary [format "worst setup slack %.1f ps" [worst_slack -max -scene $scene]]
  puts $summary [format "total negative setup slack %.1f ps" [total_negative_slack -max -scene $scene]]
  close $summary
}
lassign [slvt_cells] cell_count slvt
set vt_report [open $reports/4_place_vt.txt w]
puts $vt_report [format "cells %d, SLVT %d (%.1f %%)" $cell_count [llength $slvt] [expr {100.0 * [llength $slvt] / $cell_count}]]
close $vt_report
tee -file $reports/4_place_area.txt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_limits.txt
tee -file $reports/4_place_routability.txt [list check_routability -report_file $reports/4_place_congestion.txt]

write_db $results/4_place.odb
write_def $results/4_place.def
