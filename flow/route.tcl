source flow/load.tcl
source flow/timing_corners.tcl

set ::clock_tree_built 1
set modes [open_corners 5_cts]
set_wire_rc -clock -layer M5
set hold_margin 15.0

# global routing
# Signals keep to the layers that the settings give them, M2 to M7, below the M8 and M9 grid.
# Without -allow_congestion, global routing stops on overflow, and the stage stops with it.
proc route_globally {report} {
  if {[catch {global_route -congestion_report_file $report -verbose} message]} {
    puts "route: global routing failed, so the layout is not routed in detail: $message"
    puts "route: congestion is reported in $report"
    error "route: global routing failed"
  }
}
route_globally $reports/6_route_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {$hold_setup_guard > 0} {
  hold_repair $modes {repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard}
} else {
  hold_repair $modes {repair_timing -hold -hold_margin $hold_margin}
}
detailed_placement
check_placement -report_file_name $reports/6_route_legality.txt
route_globally $reports/6_route_congestion_repaired.rpt

# detailed routing
set drc_report $reports/6_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [detailed_route_num_drvs]

# fill and supplies
filler_placement $filler_cells
global_connect
check_placement -report_file_name $reports/6_route_fill_legality.txt

# result, written before extraction, which drops the router's patches
write_db $results/6_route.odb

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corners 6_route $modes
set summary [open $reports/6_route_summary.txt w]
puts $summary "global routing overflow 0 (global routing stops the stage on any)"
puts $summary "router violations $violations"
close $summary
puts "route: $violations violations after detailed routing"
