source flow/load.tcl
source flow/timing_corners.tcl
source $::env(ROUTED_REPAIR_SCRIPT)

set ::clock_tree_built 1
set modes [open_corners 6_route]
set_wire_rc -clock -layer M5
set hold_margin 15.0

# routed repair
# Detailed routing leaves some paths a few ps short of what repair on global routes aimed at,
# mostly hold on scan shift paths and timing_ready into the sequencer. They are repaired on
# extracted wires, up to 36 ps of setup: the target is +29.9 ps in mode A, and sign-off, on its own
# extraction, has read the worst path from 5.8 ps below the flow (timing_ready, S11) to 5.0 ps
# above it. Only the nets of new and resized cells are routed again.
set eco_setup_margin 36.0

# The fillers go, for room, but one of each master. The repair lays fillers on a copy to judge a
# round, from the spacer masters that the design holds, and with the decaps alone, whose widths
# are all even, an odd gap cannot be filled (DPL-0002) and the round is undone.
proc decap_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
  }
  return [lsort $places]
}
proc places_missing {before after} {
  set missing {}
  foreach place $before {
    if {[lsearch -exact -sorted $after $place] < 0} {
      lappend missing $place
    }
  }
  return $missing
}
set decaps_before [decap_places]
set kept_fillers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $filler_cells $master] >= 0} {
    if {[dict exists $kept_fillers $master]} {
      odb::dbInst_destroy $inst
    } else {
      dict set kept_fillers $master [$inst getName]
    }
  }
}

# hold buffers on late paths
# The tree and routing stages pad hold on estimated wires, and on extracted ones a chain of their
# buffers can give more than the margin needs. The first buffer of a chain on a path under the
# setup margin is taken out where the hold through it keeps 5 ps over the margin without its delay
# at FF. The repair below pads again any end that falls short.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_eco_start.spef
read_spef $results/7_eco_start.spef
set spare_buffers {}
foreach inst [get_cells -quiet hold*] {
  set name [get_full_name $inst]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  if {[get_property $output slack_max] >= $eco_setup_margin} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {$driver ne "" && [string match hold* [get_full_name [get_cells -of_objects $driver]]]} {
    continue
  }
  set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
    [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  if {[get_property $output slack_min] - $delay >= $hold_margin + 5.0} {
    lappend spare_buffers $name
    puts [format "eco: %s out, setup %.1f ps, hold %.1f ps less %.1f ps" $name \
      [get_property $output slack_max] [get_property $output slack_min] $delay]
  }
}
if {[llength $spare_buffers]} {
  global_route -start_incremental
  remove_buffers $spare_buffers
  global_route -end_incremental
  detailed_route -verbose 0
}
puts "eco: [llength $spare_buffers] hold buffers taken out"

hold_repair $modes {repair_routed $eco_setup_margin $hold_margin}

# Decaps that the repair's placement pushed aside go back to their sites where no cell of the
# repair stands, in place of fillers.
proc overlapping {x0 y0 x1 y1 skip} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $skip} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend found $inst
    }
  }
  return $found
}
set decaps_restored 0
foreach place [places_missing $decaps_before [decap_places]] {
  lassign $place name master x y
  set inst [[ord::get_db_block] findInst $name]
  set cell [[ord::get_db] findMaster $master]
  set others [overlapping $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}] $inst]
  if {[llength [lsearch -all -inline -not -glob [lmap other $others {[$other getMaster] getName}] FILLER*]]} {
    puts "eco: decap $name stays moved or gone, a cell of the repair stands at its site"
    continue
  }
  foreach other $others {
    odb::dbInst_destroy $other
  }
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr decaps_restored
}
set decaps_after [decap_places]
set decaps_moved [places_missing $decaps_before $decaps_after]
puts "eco: [llength $decaps_after] decaps, $decaps_restored put back at their sites, [llength $decaps_moved] of the [llength $decaps_before] placed before routing moved or gone"
set violations [detailed_route_num_drvs]

# fill and supplies
filler_placement $filler_cells
global_connect
check_placement -report_file_name $reports/7_eco_legality.txt

# results, written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $filler_cells $decap_cells $tap_cell] $results/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_corners 7_eco $modes
set summary [open $reports/7_eco_summary.txt w]
puts $summary "global routing overflow 0 (global routing stops the stage on any)"
puts $summary "router violations $violations"
close $summary
puts "eco: $violations violations after routed repair"
