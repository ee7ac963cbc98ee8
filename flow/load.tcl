source flow/settings.tcl

set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $threads

proc read_libraries {} {
  global slow_libs
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# constraints of every mode, each timed at the slow corner, the first mode leading
proc read_constraints {} {
  global dont_use_cells slow_libs
  set modes {}
  foreach entry $::env(FLOW_SDC) {
    lassign [split $entry =] mode file
    read_sdc -mode $mode $file
    lappend modes $mode
  }
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  }
  set_mode [lindex $modes 0]
  set_dont_use $dont_use_cells
  return $modes
}

# wire values
# The platform's table gives M8 and M9 no resistance, which stops grid analysis, so the
# extraction rules' values are set here.
proc set_wire_values {} {
  global platform_dir m8_resistance m9_resistance signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc open_stage {name} {
  global results
  read_libraries
  read_db $results/$name.odb
  set modes [read_constraints]
  set_wire_values
  return $modes
}
