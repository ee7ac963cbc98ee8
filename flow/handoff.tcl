# hand-off views of the routed block
# One session a corner (HANDOFF_CORNER), since a session with several corners loaded writes the fast
# view with slow delays. Each functional and shift mode gets a timing view at that corner; the slow
# session also writes the LEF abstract and each mode's constraints as the layout reads them.
source flow/load.tcl
source flow/timing_corners.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

set ::clock_tree_built 1
set modes [open_corners final $corner]
read_spef $results/final.spef

# The views count the driving cell of the constraints (BUFx4, the specification's driver of every
# port) into their input arcs, as the block's own sign-off does.
foreach mode $modes {
  set_mode $mode
  write_timing_model -scene ${mode}_$corner -library_name astoria_tae_${mode}_$corner \
    -cell_name astoria_tae $out/astoria_tae_${mode}_$corner.lib
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/astoria_tae.lef
  foreach mode $modes {
    write_sdc -mode $mode -map_hpins $out/astoria_tae_$mode.sdc
  }
}
puts "handoff: views of [llength $modes] modes at $corner written to $out"
