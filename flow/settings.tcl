# level
# FLOW_LEVEL names the level: astoria_tae, or its derivative astoria_tae_u2.
set flow_level [expr {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne "" ? $::env(FLOW_LEVEL) : "astoria_tae"}]

# platform
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram_256x128
set macro_lef $lef_dir/$macro_master.lef

# liberty by corner
proc corner_libs {corner} {
  global lib_dir macro_master
  set libs {}
  foreach vt {R L SL} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  # the macro's view is in ns and pF, so it must not be the first library read
  lappend libs $lib_dir/$macro_master.lib
  return $libs
}
set slow_libs [corner_libs SS]

# cells barred everywhere
# The flops without a scan twin are barred so that every register maps to DFFHQN, which the scan
# swap replaces by the SDFH of the same drive. DFFASRHQNx1 stays for the reset synchronizers.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7*
  SDF*_ASAP7* ICG*_ASAP7*
}
set slvt_share_limit 0.32

# runs
set threads 8

# synthesis
set clock_cell_instances {u_core_clock.* u_dfe_clock.* u_ring_clock.*}

# scan
set scan_exempt_patterns {u_core_clock.* u_dfe_clock.* u_ring_clock.* u_*_reset_sync.*}
# The derivative's chains are taken again leaf by leaf behind the clock tree (flow/scan_reorder.tcl),
# which saves about four fifths of its shift hold buffers; astoria_tae keeps release 2.0's chains.
set scan_reorder_by_leaf [expr {$flow_level eq "astoria_tae_u2"}]

# floorplan
# Each level has an outline of its own, frozen at its first synthesis from 66% utilization of the
# synthesized cells and macros in a 1.5:1 core, the height a whole number of rows and the width of
# sites: astoria_tae's at the RTL freeze of release 1.0, and astoria_tae_u2's from its first
# synthesis in release 2.1 (45,498.2 um2, runs/sizing.rst).
set target_utilization 0.66
set frozen_outlines {
  astoria_tae    {317.034 211.410}
  astoria_tae_u2 {321.570 214.380}
}
if {![dict exists $frozen_outlines $flow_level]} {
  error "settings: no frozen outline for the level '$flow_level'"
}
lassign [dict get $frozen_outlines $flow_level] frozen_core_width frozen_core_height
set aspect_ratio 1.5
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_width 16.720
set macro_height 84.000
set pin_channel 11.0
set tier_gap 10.0
set macro_halo 1.0
set core_margin 2.160
set edge_pin_pitch 0.576
set gap_pin_pitch 0.192

# pin order along each edge, south to north on west and east, west to east on north and south
proc bus {name msb lsb} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set pin_order [dict create \
  west  [list M4 [concat [bus sample_data 63 0] sample_valid sample_symbol_start]] \
  east  [list M4 [concat slot_strobe timing_ready timing_valid [bus timing_word 63 0]]] \
  north [list M5 [bus ring_in 47 0] M7 [bus ring_out 47 0]] \
  south [list M5 [concat [bus scan_in 15 0] scan_enable scan_mode dfe_reset_n dfe_clk \
    clk_hi clk_lo scan_clk core_reset_n ring_clk ring_reset_n [bus scan_out 15 0]]]]
set tap_cell TAPCELL_ASAP7_75t_R

# fill
# Each threshold voltage has fillers of its own, so that every gap continues the implant of its
# neighbours.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set tap_distance 25

# power grid
# The M1 and M2 rails are thin, so the distance along a rail to the next M5 strap sets most of
# the local drop under strong clock buffers. At a 5.4 um strap pitch sign-off read 2.02% on VDD
# against its 2% bar; at 3.24 um it reads under 1.3% on either rail.
set rail_width 0.018
set strap5_width 0.120
set strap5_pitch 3.240
set strap6_width 0.288
set strap6_pitch 5.400
set strap7_width 0.544
set strap7_spacing 3.800
set strap7_pitch 10.800
set strap7_offset 2.749
set strap8_width 1.600
set strap8_spacing 3.800
set strap8_pitch 21.600
set strap8_offset 2.749
set strap9_width 1.600
set strap9_spacing 3.800
set strap9_pitch 21.600
set strap9_offset 2.749
set macro_strap5_pitch 2.160
set macro_grid_halo 0.3
set via6_cut_pitch 0.078
set via7_cut_pitch 0.078
set via8_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
# Signals stay off M1, which holds the cell pins, and off M8 and M9, which hold the grid.
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.72
set place_seed 7
# Repair aims 50 ps past the period at placement, because the tree, skew and routing take
# 30 to 60 ps that ideal clocks don't show.
set setup_margin 50.0

# routing
# In the derivative the registers behind timing_ready take their clock after the inputs' reference
# at FF and before it at SS, so a hold buffer on that input costs 2.6 times its delay in setup. The
# routing stage's hold repair leaves paths under this much setup slack to the routed repair, which
# pads them on extracted wires; astoria_tae keeps release 2.0's repair.
set hold_setup_guard [expr {$flow_level eq "astoria_tae_u2" ? 40.0 : 0.0}]

# clock tree
# Each SRAM clock pin runs ahead of its earliest pin-side register by at least this offset at FF,
# taken between late arrivals, so that the macro's 50 ps hold is met without hold buffers
# (specification, SRAM clock offset).
set sram_offset_min 35.0

# decaps
# Every gap keeps room for two BUFx2 at its right end for the repairs after global routing, and a
# gap beside a clock cell, where they seldom add a cell, keeps 0.216 um (specification, Decap cells).
set decap_keep_um 0.648
set decap_clock_keep_um 0.216
set decap_clock_window_um 2.0
set decap_cells {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
}
