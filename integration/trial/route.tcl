source integration/trial/load.tcl

read_timing_views SS mode_a
read_db $results/4_hold.odb
set_trial_wires

# global routing
# Overflow is counted rather than stopping the stage, so that every fault of the trial shows.
set congestion_report $reports/4_route_congestion.rpt
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set overflow 0
if {[file exists $congestion_report]} {
  set overflow [regexp -all -line {^violation type} [read [open $congestion_report]]]
}

# detailed routing
detailed_route -output_drc $reports/4_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# No fillers are placed. The top is mostly empty, and some 2.6 million fillers would slow every
# later step without telling anything about the block.

write_db $results/4_route.odb
write_def $results/4_route.def
write_verilog $results/4_route.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/4_route.spef

set summary [open $reports/route.txt w]
puts $summary "route: global routing overflow $overflow"
puts $summary "route: router violations $violations"
close $summary
