source flow/load.tcl
source flow/timing_corners.tcl

set modes [open_corners 4_place]
set block [ord::get_db_block]
set db [ord::get_db]

# clock wires
# Clock wires are priced as M5, on which the tree is routed, rather than by the platform's average
# clock layer, which is almost three times as resistive.
set_wire_rc -clock -layer M5

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# register behind a port or pin, through buffers and inverters
proc source_register {net} {
  while {$net ne "NULL"} {
    set source [net_driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[input_pin $inst] getNet]
  }
  return ""
}

# clock mux cells
# The port wire and the mux have 110 ps of the insertion budget, so the cells on the clock paths
# of the three roots take their SLVT twins.
foreach name {u_core_clock.u_high_gate.u_cell u_core_clock.u_low_gate.u_cell u_core_clock.u_clock_or
    u_core_clock.u_test_select.u_cell u_dfe_clock.u_cell u_ring_clock.u_cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no clock cell $name"
  }
  set twin [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  $inst swapMaster [$db findMaster $twin]
}

# clock roots
# The core clock mux and the test overrides of the dfe and ring roots go to the band's south edge,
# right above the clock pins in the south gap, so that the trees start from the centre of the core.
# The small cells between the mux's own registers and gates go with them.
set pin_box [[$block findBTerm clk_hi] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_box [$block getCoreArea]
set middle_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set band_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master && [[$inst getBBox] yMin] < $middle_y} {
    set band_y [expr {max($band_y, [[$inst getBBox] yMax])}]
  }
}
set root_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(core|dfe|ring)_clock\.} [$inst getName]]} {
    lappend root_cells $inst
  }
}
set glue {}
foreach inst $root_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 8} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[lsearch -exact $root_cells $cell] < 0 && ![is_register $cell] && [llength [$cell getITerms]] <= 6} {
        lappend glue $cell
      }
    }
  }
}
# The core mux's clock path runs from either gate through the OR into the test select. Left to the
# legalizer among the other root cells, the OR once landed 6 um off that path and cost 6 ps of the
# mux's 110, so these four are set on the first two rows above the gap, the OR between the gates and
# the test select above the OR, and held there for good while the rest is legalized round them.
set mux_floor $band_y
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $root_x && [$box xMax] >= $root_x && [$box yMin] < $middle_y} {
    set mux_floor [expr {max($mux_floor, [$box yMax])}]
  }
}
set mux_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $mux_floor && [$box xMin] <= $root_x && [$box xMax] >= $root_x} {
    lappend mux_rows [list [$box yMin] $row]
  }
}
lassign [lsort -integer -index 0 $mux_rows] first_row second_row
set site_width [[[lindex $first_row 1] getSite] getWidth]
set site_origin [[[lindex $first_row 1] getBBox] xMin]
proc on_site {x} {
  global site_width site_origin
  return [expr {$site_origin + (($x - $site_origin) / $site_width) * $site_width}]
}
set mux_path {u_core_clock.u_high_gate.u_cell u_core_clock.u_clock_or u_core_clock.u_low_gate.u_cell}
set path_width 0
foreach name $mux_path {
  incr path_width [[[$block findInst $name] getMaster] getWidth]
}
set x [on_site [expr {$root_x - $path_width / 2}]]
set mux_cells {}
foreach name $mux_path {
  set inst [$block findInst $name]
  $inst setOrient [[lindex $first_row 1] getOrient]
  $inst setLocation $x [lindex $first_row 0]
  lappend mux_cells $inst
  incr x [[$inst getMaster] getWidth]
}
set or_box [[$block findInst u_core_clock.u_clock_or] getBBox]
set select [$block findInst u_core_clock.u_test_select.u_cell]
$select setOrient [[lindex $second_row 1] getOrient]
$select setLocation [on_site [expr {([$or_box xMin] + [$or_box xMax] - [[$select getMaster] getWidth]) / 2}]] \
  [lindex $second_row 0]
lappend mux_cells $select
foreach inst $mux_cells {
  $inst setPlacementStatus FIRM
}

foreach inst [concat $root_cells [lsort -unique $glue]] {
  if {[lsearch -exact $mux_cells $inst] < 0} {
    $inst setLocation [expr {$root_x - [[$inst getMaster] getWidth] / 2}] [lindex $second_row 0]
  }
}

# timing-word output registers
# They are clocked early, on a branch of their own, so they are taken off the tree here. Each is
# moved beside its pin on the east edge.
set output_registers {}
set core_ux [$core_box xMax]
foreach bterm [$block getBTerms] {
  if {![regexp {^(timing_word\[[0-9]+\]|timing_valid)$} [$bterm getName]]} {
    continue
  }
  set register [source_register [$bterm getNet]]
  if {$register eq ""} {
    error "cts: no register drives port [$bterm getName]"
  }
  set box [$bterm getBBox]
  $register setLocation [expr {$core_ux - 4 * [[$register getMaster] getWidth]}] [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend output_registers $register
}

# The word registers keep their clock gate, which leaves the tree in their stead and goes to their
# centre. The branch then drives the gate and the other registers.
set output_register_pins {}
set output_clock_pins {}
set output_gates {}
foreach register [lsort -unique $output_registers] {
  set pin [$register findITerm CLK]
  lappend output_register_pins $pin
  set driver [[net_driver [$pin getNet]] getInst]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    if {[lsearch -exact $output_gates $driver] < 0} {
      lappend output_gates $driver
    }
  } else {
    $pin disconnect
    lappend output_clock_pins $pin
  }
}
foreach gate $output_gates {
  [$gate findITerm CLK] disconnect
  set registers [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  set xs [lmap register $registers {lindex [centre $register] 0}]
  set ys [lmap register $registers {lindex [centre $register] 1}]
  $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - 8 * [[$gate getMaster] getWidth]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
detailed_placement

# SRAM clock gates
# Each macro's gate is moved to the macro's clock pin, and its clock pin is left off the tree, to
# be tapped afterwards from a point early enough that the macro is clocked ahead of its pin-side
# registers by the offset that its hold needs. The macro's gates take the SLVT ICGx4, which drives
# the 25 fF clock pin in a third of the RVT ICGx2's delay and keeps the gated registers' branches
# short.
proc clock_gate_of {macro} {
  set net [[$macro findITerm clk] getNet]
  while {$net ne "NULL"} {
    set inst [[net_driver $net] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      break
    }
    set net [[input_pin $inst] getNet]
  }
  error "cts: no clock gate drives [$macro getName]/clk"
}

set sram_gates {}
set sram_gate_master ICGx4_ASAP7_75t_SL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set gate [clock_gate_of $inst]
  $gate swapMaster [$db findMaster $sram_gate_master]
  foreach kind {address data} {
    [$block findInst [regsub {u_sram_gate} [$gate getName] u_${kind}_gate]] swapMaster [$db findMaster $sram_gate_master]
  }
  set box [[$inst findITerm clk] getBBox]
  $gate setLocation [expr {[$box xMin] - 2 * [[$gate getMaster] getWidth]}] [$box yMin]
  [$gate findITerm CLK] disconnect
  lappend sram_gates [list $inst $gate]
}
detailed_placement

# clock trees
# One tree is built below the core clock mux and serves both functional modes. The shift mode's
# scan_clk, which reaches the core, dfe and ring roots through their test overrides, is balanced
# with them.
set clock_buffers {}
foreach size {4 6f 8 12f 16f} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_SL
}
set cts_max_skew 50
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts_max_skew -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL

# The builder balances the mux's own registers with the core by buffers ahead of the mux, which
# delay the core and put the gates' enables late. These buffers are taken out again: the mux
# registers are clocked straight from their ports, and their paths into the core are bounded
# crossings.
set premux_buffers {}
foreach port {clk_hi clk_lo} {
  set level [list [[$block findBTerm $port] getNet]]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
          lappend premux_buffers [$inst getName]
          lappend next [[output_pin $inst] getNet]
        }
      }
    }
    set level $next
  }
}
if {[llength $premux_buffers]} {
  remove_buffers $premux_buffers
}

# clock port buffers
# Each of the two core clock ports drives one buffer, the only cell ahead of the mux, so that no
# port meets logic directly. It sits among the mux cells that it drives, at the top of the south
# gap, so that the port's own driver carries the long wire up the gap and the buffer only the
# short one into the mux.
set port_buffers {}
set micron [$block getDbUnitsPerMicron]
foreach port {clk_hi clk_lo} {
  set net [[$block findBTerm $port] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $micron}]
  set y [expr {double([tcl::mathfunc::min {*}$ys]) / $micron - 1.0}]
  lappend port_buffers [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$net getName] \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_port_net]
}

# core root driver
# The mux's last cell would drive the tree's root buffer, whose input is large. A small buffer
# beside it takes that load instead, so the mux ends a few ps earlier, within its 110 ps share,
# and the tree, which has room in its 270 ps, starts one small stage later.
set mux_cell [$block findInst u_core_clock.u_test_select.u_cell]
lassign [centre $mux_cell] x y
lappend port_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[[$mux_cell findITerm Y] getNet] getName] \
  -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
  -buffer_name core_root_driver -net_name core_root_net]

# SRAM clock taps
# Each gate's clock comes from a tap buffer on the SRAM feeder's net, so the SRAM clocks form a
# branch of their own that leaves the register tree below its root driver. Each tap size is tried,
# and the one that brings the macro's clock pin ahead of its earliest pin-side register by the
# smallest offset at or above the minimum at FF is kept.
proc sram_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [source_register [$iterm getNet]]
    if {$register ne ""} {
      lappend registers $register
    }
  }
  if {![llength $registers]} {
    error "cts: no pin-side register drives [$macro getName]"
  }
  return [lsort -unique $registers]
}

proc late_rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\([^)]+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return ""
  }
  return $late
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SRAM feeder
# One strong buffer beside the root driver carries the clock to the taps that are fed from the
# top of the tree.
set mux_output [[[$block findInst u_core_clock.u_test_select.u_cell] findITerm Y] getNet]
set root_driver ""
foreach iterm [$mux_output getITerms] {
  if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
    set root_driver [$iterm getInst]
  }
}
if {$root_driver eq ""} {
  error "cts: no root driver on [$mux_output getName]"
}
proc sram_feeder {name} {
  global block db root_driver
  set feeder [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name]
  $feeder setLocation {*}[centre $root_driver]
  $feeder setPlacementStatus PLACED
  [input_pin $feeder] connect [[output_pin $root_driver] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [output_pin $feeder] connect $net
  return $feeder
}
set sram_feeder [sram_feeder sram_clock_feeder]
set sram_feeder_net [[output_pin $sram_feeder] getNet]

set timing_scene [lindex $modes 0]_SS
set offset_scene [lindex $modes 0]_FF
set hand_clock_cells [list $sram_feeder]
set sram_taps {}
foreach entry $sram_gates {
  lassign $entry macro gate
  set tap [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] "[$macro getName].clock_tap"]
  set box [[$gate findITerm CLK] getBBox]
  $tap setLocation [expr {[$box xMin] - 2 * [[$tap getMaster] getWidth]}] [$box yMin]
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$macro getName].clock_tap_net"]
  $net setSigType CLOCK
  [output_pin $tap] connect $net
  [$gate findITerm CLK] connect $net
  lappend hand_clock_cells $tap
  lappend sram_taps [list $macro $gate $tap]
}
detailed_placement

# A tap sits beside the driver of its feed, so that the feed carries only a short wire more and
# the tap drives the long one to its gate. Past the relay distance a relay buffer halfway along
# splits that wire, whose delay grows with the square of its length.
set relay_distance 80.0
set relay_master BUFx16f_ASAP7_75t_SL
set sram_relays [dict create]
proc place_tap {entry net} {
  global block db relay_distance relay_master sram_relays hand_clock_cells
  lassign $entry macro gate tap
  set input [input_pin $tap]
  $input disconnect
  $input connect $net
  lassign [centre [[net_driver $net] getInst]] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  set box [[$gate findITerm CLK] getBBox]
  set micron [$block getDbUnitsPerMicron]
  set distance [expr {double(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / $micron}]
  set name [$macro getName]
  set gate_net [[$gate findITerm CLK] getNet]
  if {$distance > $relay_distance && ![dict exists $sram_relays $name]} {
    set relay [odb::dbInst_create $block [$db findMaster $relay_master] "$name.clock_relay"]
    set relay_net [odb::dbNet_create $block "$name.clock_relay_net"]
    $relay_net setSigType CLOCK
    [output_pin $tap] disconnect
    [output_pin $tap] connect $relay_net
    [input_pin $relay] connect $relay_net
    [output_pin $relay] connect $gate_net
    dict set sram_relays $name $relay
  } elseif {$distance <= $relay_distance && [dict exists $sram_relays $name]} {
    set relay [dict get $sram_relays $name]
    set relay_net [[input_pin $relay] getNet]
    [output_pin $relay] disconnect
    [input_pin $relay] disconnect
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $relay_net
    [output_pin $tap] disconnect
    [output_pin $tap] connect $gate_net
    dict unset sram_relays $name
  }
  if {[dict exists $sram_relays $name]} {
    [dict get $sram_relays $name] setLocation [expr {($x + [$box xMin]) / 2}] [expr {($y + [$box yMin]) / 2}]
    [dict get $sram_relays $name] setPlacementStatus PLACED
  }
}

# Each tap starts at the smallest size and grows one size a round while its macro's offset is under
# the minimum, so that only the macros far from the root, which need it, load the feeder with a
# large tap. Past the largest tap the macro's tap moves to a second feeder beside the first, which
# carries only such taps and so switches faster, and then the macro's own gate grows, since at FF
# it drives the 25 fF clock pin with the branch's slowest edge. Returns the smallest offset at FF
# over the macros.
set sram_steps [concat [lmap master $clock_buffers {list tap $master}] {{feed far}} \
  [lmap size {x5 x6p67DC x8DC} {list gate ICG${size}_ASAP7_75t_SL}]]
set sram_far_feeder ""
proc sram_far_net {} {
  global sram_far_feeder hand_clock_cells
  if {$sram_far_feeder eq ""} {
    set sram_far_feeder [sram_feeder sram_clock_far_feeder]
    lappend hand_clock_cells $sram_far_feeder
  }
  return [[output_pin $sram_far_feeder] getNet]
}
proc tune_sram_taps {sram_taps} {
  global offset_scene clock_buffers db sram_offset_min sram_feeder_net sram_gate_master sram_steps
  global sram_far_feeder hand_clock_cells
  estimate_parasitics -placement
  set earliest {}
  set clock_pins {}
  foreach entry $sram_taps {
    lassign $entry macro gate tap
    set registers [sram_registers $macro]
    lappend earliest [tcl::mathfunc::min {*}[lmap register $registers {
      late_rise_arrival [pin_name [$register findITerm CLK]] $offset_scene
    }]]
    lappend clock_pins [pin_name [$macro findITerm clk]]
    place_tap $entry $sram_feeder_net
    $tap swapMaster [$db findMaster [lindex $clock_buffers 0]]
    $gate swapMaster [$db findMaster $sram_gate_master]
  }
  set steps [lmap entry $sram_taps {expr 0}]
  while {1} {
    estimate_parasitics -placement
    set offsets [lmap pin $clock_pins aim $earliest {expr {$aim - [late_rise_arrival $pin $offset_scene]}}]
    set grown 0
    foreach entry $sram_taps offset $offsets step $steps i [lsearch -all $steps *] {
      if {$offset < $sram_offset_min && $step + 1 < [llength $sram_steps]} {
        lset steps $i [incr step]
        lassign [lindex $sram_steps $step] part master
        switch $part {
          tap {[lindex $entry 2] swapMaster [$db findMaster $master]}
          feed {place_tap $entry [sram_far_net]}
          gate {[lindex $entry 1] swapMaster [$db findMaster $master]}
        }
        incr grown
      }
    }
    if {!$grown} {
      break
    }
  }
  # a second feeder that no tap kept goes again
  if {$sram_far_feeder ne "" && [llength [[[output_pin $sram_far_feeder] getNet] getITerms]] == 1} {
    set net [[output_pin $sram_far_feeder] getNet]
    set i [lsearch -exact $hand_clock_cells $sram_far_feeder]
    set hand_clock_cells [lreplace $hand_clock_cells $i $i]
    odb::dbInst_destroy $sram_far_feeder
    odb::dbNet_destroy $net
    set sram_far_feeder ""
  }
  foreach entry $sram_taps offset $offsets {
    set feed [[[net_driver [[input_pin [lindex $entry 2]] getNet]] getInst] getName]
    puts [format "cts: %s offset %.1f ps at FF, tap %s from %s, gate %s" [[lindex $entry 0] getName] $offset \
      [[[lindex $entry 2] getMaster] getName] $feed [[[lindex $entry 1] getMaster] getName]]
  }
  detailed_placement
  estimate_parasitics -placement
  return [tcl::mathfunc::min {*}$offsets]
}
set sram_offset [tune_sram_taps $sram_taps]

# early branch for the output registers
# A feeder buffer beside a driver of the core tree sends the clock across the core to a trunk
# beside the output registers, which drives one buffer for each group of at most 32 of them along
# the edge. Where the word registers have their clock gate, the gate is the trunk of their groups,
# so that the gate costs the branch no stage. The feeder sits on the latest net of the tree for
# which the registers still arrive within the early target at the slow corner, tried from the
# latest down. The branch aims a few ps inside the 290 ps budget, since the timing repair that
# follows moves arrivals a little.
set output_target 285
set feeder_master BUFx16f_ASAP7_75t_SL
set trunk_master BUFx12f_ASAP7_75t_SL
set group_master BUFx8_ASAP7_75t_SL
proc place_at_centre {inst pins} {
  set xs [lmap pin $pins {lindex [centre [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [centre [$pin getInst]] 1}]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
}
# A net never shares its driver's name, since a netlist can't hold both under one name.
set feeder [odb::dbInst_create $block [$db findMaster $feeder_master] output_clock_feeder]
set feeder_net [odb::dbNet_create $block output_clock_feeder_net]
$feeder_net setSigType CLOCK
[$feeder findITerm Y] connect $feeder_net
if {[llength $output_gates] == 1} {
  set trunk [lindex $output_gates 0]
  set trunk_net $feeder_net
  set trunk_masters [lmap size {x2 x3 x4 x5 x6p67DC x8DC} {string cat ICG $size _ASAP7_75t_SL}]
  $trunk swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  place_at_centre $trunk [lmap iterm [[[$trunk findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
} elseif {![llength $output_gates]} {
  set trunk [odb::dbInst_create $block [$db findMaster $trunk_master] output_clock_trunk]
  set trunk_net [odb::dbNet_create $block output_clock_trunk_net]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $feeder_net
  [$trunk findITerm Y] connect $trunk_net
  set trunk_masters $clock_buffers
  place_at_centre $trunk $output_register_pins
} else {
  error "cts: the output registers hang on [llength $output_gates] clock gates, one at most is planned"
}
lappend hand_clock_cells $feeder $trunk
# The registers are shared evenly among the groups, so that the group buffers carry equal loads
# and arrive together. The valid register, on its own buffer from the feeder, then arrives a gate
# delay ahead of the word registers, after the gate's clock pin, where the gate's enable is
# captured.
set early_buffers 0
proc clock_groups {pins source_net prefix} {
  global db group_master hand_clock_cells early_buffers
  set pins [lsort -command {apply {{a b} {
    expr {[lindex [centre [$a getInst]] 1] - [lindex [centre [$b getInst]] 1]}
  }}} $pins]
  set groups [expr {([llength $pins] + 31) / 32}]
  set group_size [expr {([llength $pins] + $groups - 1) / $groups}]
  set group 0
  for {set i 0} {$i < [llength $pins]} {incr i $group_size} {
    set members [lrange $pins $i [expr {$i + $group_size - 1}]]
    set buffer [odb::dbInst_create [ord::get_db_block] [$db findMaster $group_master] ${prefix}_$group]
    set net [odb::dbNet_create [ord::get_db_block] ${prefix}_${group}_net]
    $net setSigType CLOCK
    place_at_centre $buffer $members
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    foreach pin $members {
      $pin disconnect
      $pin connect $net
    }
    lappend hand_clock_cells $buffer
    incr group
    incr early_buffers
  }
}
if {[llength $output_clock_pins]} {
  clock_groups $output_clock_pins $trunk_net output_clock
}
foreach gate $output_gates {
  [$gate findITerm CLK] connect $feeder_net
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  clock_groups $pins $gated_net "[$gate getName].output_clock"
}
detailed_placement

estimate_parasitics -placement
# The taps start behind the root driver. A feeder on the mux's own output would load the mux and
# push the root's arrival past its 110 ps share.
set mux_output [[[$block findInst u_core_clock.u_test_select.u_cell] findITerm Y] getNet]
set core_root ""
foreach iterm [$mux_output getITerms] {
  if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
    set core_root [[output_pin [$iterm getInst]] getNet]
  }
}
if {$core_root eq ""} {
  error "cts: no root driver on [$mux_output getName]"
}
set candidates {}
set level [list $core_root]
while {[llength $level]} {
  set next {}
  foreach net $level {
    set arrival [late_rise_arrival [pin_name [net_driver $net]] $timing_scene]
    if {$arrival ne "" && $arrival < $output_target} {
      lappend candidates [list $arrival $net]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst] && [lsearch -exact $hand_clock_cells $inst] < 0} {
        lappend next [[output_pin $inst] getNet]
      }
    }
  }
  set level $next
}
set output_names [lmap pin $output_register_pins {pin_name $pin}]
set tap ""
set trials 0
set ceiling $output_target
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate arrival net
  if {$arrival > $ceiling && $net ne $core_root} {
    continue
  }
  $feeder setLocation {*}[centre [[net_driver $net] getInst]]
  $feeder setPlacementStatus PLACED
  [$feeder findITerm A] connect $net
  estimate_parasitics -placement
  set latest [tcl::mathfunc::max {*}[lmap name $output_names {late_rise_arrival $name $timing_scene}]]
  incr trials
  if {$latest <= $output_target || $net eq $core_root} {
    set tap $net
    break
  }
  # a later try needs a net earlier by at least this miss
  set ceiling [expr {$arrival - ($latest - $output_target)}]
  [$feeder findITerm A] disconnect
}
# the trunk's size then sets the branch as late as the target allows
# or, where none reaches the target, as early as it can
set trunk_choice [list [[$trunk getMaster] getName] $latest]
foreach master $trunk_masters {
  $trunk swapMaster [$db findMaster $master]
  estimate_parasitics -placement
  set arrival [tcl::mathfunc::max {*}[lmap name $output_names {late_rise_arrival $name $timing_scene}]]
  set held [lindex $trunk_choice 1]
  if {($arrival <= $output_target && ($arrival > $held || $held > $output_target))
      || ($held > $output_target && $arrival < $held)} {
    set trunk_choice [list $master $arrival]
  }
}
lassign $trunk_choice master latest
$trunk swapMaster [$db findMaster $master]
set_dont_touch [lmap inst [concat $hand_clock_cells [dict values $sram_relays]] {$inst getName}]
set_dont_touch $port_buffers

# the loads added to the tree are evened out
repair_clock_tree -max_skew $cts_max_skew

# Evening out the tree moves the registers' arrivals, so the SRAM taps are tuned again to the tree
# as it now stands.
foreach entry $sram_taps {
  [lindex $entry 2] setDoNotTouch 0
}
foreach relay [dict values $sram_relays] {
  $relay setDoNotTouch 0
}
set sram_offset [tune_sram_taps $sram_taps]
foreach entry $sram_taps {
  [lindex $entry 2] setDoNotTouch 1
}
foreach relay [dict values $sram_relays] {
  $relay setDoNotTouch 1
}

puts [format "cts: %d SRAM clock gates tapped early, smallest offset %.1f ps at FF (minimum %.1f)" \
  [llength $sram_taps] $sram_offset $sram_offset_min]
if {$sram_offset < $sram_offset_min} {
  puts "cts: warning: an SRAM clock offset is below its minimum"
}
puts [format "cts: %d output registers, %d behind %d clock gates, on %d early buffers from %s, latest at %.1f ps after %d trials" \
  [llength $output_register_pins] [expr {[llength $output_register_pins] - [llength $output_clock_pins]}] \
  [llength $output_gates] $early_buffers [$tap getName] $latest $trials]

# timing repair behind the tree
set hold_margin 15.0
set modes [reread_constraints]
estimate_parasitics -placement
# Where a far macro's largest tap and gate still leave the hold at its inputs under the aim at FF,
# its pin-side registers take their clock one buffer later, from a buffer on their leaf net that
# drives them alone. The aim is the margin that the hold repairs keep, 15 ps, and 3 ps for the
# estimate.
set delay_master BUFx4_ASAP7_75t_SL
set sram_hold_aim 15.0
proc sram_hold_slack {macro} {
  set worst 1e9
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [pin_name $iterm]] slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set delayed_registers 0
foreach entry $sram_taps {
  set macro [lindex $entry 0]
  if {[sram_hold_slack $macro] >= $sram_hold_aim} {
    continue
  }
  set leaves [dict create]
  foreach register [sram_registers $macro] {
    set pin [$register findITerm CLK]
    if {![string match *.register_delay_net* [[$pin getNet] getName]]} {
      dict lappend leaves [[$pin getNet] getName] [pin_name $pin]
      incr delayed_registers
    }
  }
  set delays {}
  dict for {net pins} $leaves {
    set delay [insert_buffer -buffer_cell $delay_master -load_pins [get_pins $pins] \
      -buffer_name "[$macro getName].register_delay" -net_name "[$macro getName].register_delay_net"]
    lappend delays [get_full_name $delay]
  }
  if {[llength $delays]} {
    set_dont_touch [get_cells $delays]
  }
  estimate_parasitics -placement
  puts [format "cts: %s pin-side registers a buffer later, hold %.1f ps at its inputs" [$macro getName] \
    [sram_hold_slack $macro]]
}
puts "cts: $delayed_registers pin-side registers delayed"

if {$scan_reorder_by_leaf} {
  source flow/scan_reorder.tcl
  estimate_parasitics -placement
}

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
hold_repair $modes {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
check_placement -report_file_name $reports/5_cts_legality.txt

# decaps
source flow/decaps.tcl

# reports
estimate_parasitics -placement
report_corners 5_cts $modes
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_limits.txt

write_db $results/5_cts.odb
write_def $results/5_cts.def
