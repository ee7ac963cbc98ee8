source flow/settings.tcl

set results $::env(TRIAL_RESULTS)
set views $::env(TRIAL_VIEWS)
set reports $results/reports
file mkdir $reports
set_thread_count 4

set block_master astoria_tae
set block_instance u_block

proc read_timing_views {corner mode} {
  global views block_master
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $views/${block_master}_${mode}_$corner.lib
}

# Reads the libraries of each corner and the block's view of each mode at each corner, the
# database, and each mode's constraints, with a scene for each mode and corner. The block is linked
# to the first view read (that of the first mode), and the timer passes by the arcs that only a
# later view has.
proc open_trial_modes {db modes corners} {
  global views block_master results dont_use_cells
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
    foreach mode $modes {
      read_liberty $views/${block_master}_${mode}_$corner.lib
    }
  }
  read_db $db
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode \
        -liberty [concat [corner_libs $corner] $views/${block_master}_${mode}_$corner.lib]
    }
    read_sdc -mode $mode $results/sdc/astoria_top_trial_$mode.sdc
  }
  set_trial_wires
  set_dont_use $dont_use_cells
}

set trial_clock_buffers {}
foreach size {2 3 4 8 12} {
  lappend trial_clock_buffers BUFx${size}_ASAP7_75t_SL
}

proc read_physical_views {} {
  global views tech_lef cell_lefs block_master
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $views/$block_master.lef
}

proc set_trial_wires {} {
  global platform_dir m8_resistance m9_resistance signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
