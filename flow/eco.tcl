source flow/load.tcl
source flow/timing_corners.tcl
source $::env(ROUTED_REPAIR_SCRIPT)

set ::clock_tree_built 1
set modes [open_corners 6_route]
set_wire_rc -clock -layer M5
set hold_margin 15.0

# routed repair
# Detailed routing leaves some paths a few ps short of what repair on global routes aimed at,
# mostly hold on scan shift paths and timing_ready into the timing-word registers' clock gate.
# They are repaired on extracted wires, up to 30 ps of setup, since sign-off reads mode A's worst
# path about 3 ps above the flow and its target is +29.9 ps; only the nets of new and resized cells
# are routed again.
set eco_setup_margin 30.0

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
