# timing by mode and corner
# Each mode gets a scene at each corner, named MODE_CORNER, with the macro's typical view in every
# corner. The stages after placement repair setup and hold with the slow and fast corners loaded.
set timing_corners {SS FF}

proc open_corners {stage {corners {}}} {
  global results timing_corners dont_use_cells
  if {![llength $corners]} {
    set corners $timing_corners
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  read_db $results/$stage.odb

  # The scenes are made before the constraints are read: behind the tree, the port budgets look
  # up the clock arrivals of every scene as they are read.
  set modes {}
  foreach entry $::env(FLOW_SDC) {
    lassign [split $entry =] mode file
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
    lappend modes $mode
  }
  foreach entry $::env(FLOW_SDC) {
    lassign [split $entry =] mode file
    read_sdc -mode $mode $file
  }
  set_mode [lindex $modes 0]
  set_dont_use $dont_use_cells
  set_wire_values
  return $modes
}

# The constraints are read again behind the tree: clocks are then propagated, and port budgets count
# from the registers' mean clock arrival.
proc reread_constraints {} {
  set ::clock_tree_built 1
  set modes {}
  foreach entry $::env(FLOW_SDC) {
    lassign [split $entry =] mode file
    read_sdc -mode $mode $file
    lappend modes $mode
  }
  set_mode [lindex $modes 0]
  return $modes
}

# setup and hold by scene, and the worst paths of each mode
proc report_corners {stage modes} {
  global reports
  set table [open $reports/${stage}_timing.txt w]
  puts $table [format "%-12s %-6s %12s %12s %12s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {![regexp {^(.+)_([A-Z]+)$} $name -> mode corner]} {
      continue
    }
    set values {}
    foreach side {-max -min} {
      lappend values [worst_slack $side -scene $name] [total_negative_slack $side -scene $name]
    }
    puts $table [format "%-12s %-6s %12.1f %12.1f %12.1f %12.1f" $mode $corner {*}$values]
  }
  close $table
  global timing_corners
  foreach mode $modes {
    set_mode $mode
    report_checks -path_delay max -sort_by_slack -group_path_count 10 -scenes ${mode}_[lindex $timing_corners 0] \
      > $reports/${stage}_paths_max_$mode.txt
    report_checks -path_delay min -sort_by_slack -group_path_count 10 -scenes ${mode}_[lindex $timing_corners end] \
      > $reports/${stage}_paths_min_$mode.txt
  }
  set_mode [lindex $modes 0]
}

# hold repair
# SRAM inputs are left out: their hold is met by the clock offset alone (specification, SRAM clock
# offset). While a repair runs, each mode takes their hold checks as false paths, and drops them
# again afterwards, so sign-off and the reports still time them.
proc sram_input_pins {} {
  global macro_master
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [get_pins $pins]
}

proc hold_repair {modes script} {
  set pins [sram_input_pins]
  foreach mode $modes {
    set_mode $mode
    set_false_path -hold -to $pins
  }
  set_mode [lindex $modes 0]
  uplevel 1 $script
  foreach mode $modes {
    set_mode $mode
    unset_path_exceptions -hold -to $pins
  }
  set_mode [lindex $modes 0]
}
