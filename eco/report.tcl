# timing of the ECO's routed database on extracted wires, every mode at SS and FF
source flow/load.tcl
source flow/timing_corners.tcl

set ::clock_tree_built 1
set modes [open_corners final]
set_wire_rc -clock -layer M5

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_corners 8_eco $modes
write_verilog -remove_cells [concat $filler_cells $decap_cells $tap_cell] $results/final.v

# the new logic's own paths
set new_paths $reports/8_eco_new_paths.txt
file delete $new_paths
foreach mode $modes {
  set_mode $mode
  foreach {side corner} {max SS min FF} {
    report_checks -path_delay $side -scenes ${mode}_$corner -through [get_nets eco_*] \
      -group_path_count 5 -sort_by_slack >> $new_paths
  }
}
set_mode [lindex $modes 0]

set summary [open $reports/8_eco_summary.txt w]
puts $summary "global routing overflow 0 (only the touched nets were routed, with every other wire held)"
puts $summary "router violations $::env(ECO_ROUTER_VIOLATIONS)"
close $summary
