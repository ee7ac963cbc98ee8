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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -report_file_name $reports/6_route_legality.txt
route_globally $reports/6_route_congestion_repaired.rpt

# detailed routing
set drc_report $reports/6_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [detailed_route_num_drvs]

# fill and supplies
# Each threshold voltage has fillers of its own, so that every gap continues the implant of its
# neighbours.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -report_file_name $reports/6_route_fill_legality.txt

# results, written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $results/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_corners 6_route $modes
set summary [open $reports/6_route_summary.txt w]
puts $summary "global routing overflow 0 (global routing stops the stage on any)"
puts $summary "router violations $violations"
close $summary
puts "route: $violations violations after detailed routing"
