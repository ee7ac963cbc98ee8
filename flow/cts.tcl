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
foreach inst [concat $root_cells [lsort -unique $glue]] {
  $inst setLocation [expr {$root_x - [[$inst getMaster] getWidth] / 2}] $band_y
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
set output_clock_pins {}
foreach register [lsort -unique $output_registers] {
  set pin [$register findITerm CLK]
  $pin disconnect
  lappend output_clock_pins $pin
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
set sram_feeder [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] sram_clock_feeder]
$sram_feeder setLocation {*}[centre $root_driver]
$sram_feeder setPlacementStatus PLACED
[input_pin $sram_feeder] connect [[output_pin $root_driver] getNet]
set sram_feeder_net [odb::dbNet_create $block sram_clock_feeder_net]
$sram_feeder_net setSigType CLOCK
[output_pin $sram_feeder] connect $sram_feeder_net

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
set relay_master BUFx12f_ASAP7_75t_SL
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

# returns the smallest offset at FF over the macros
proc tune_sram_taps {sram_taps} {
  global offset_scene clock_buffers db sram_offset_min sram_feeder_net
  estimate_parasitics -placement
  set earliest {}
  set feeds {}
  set clock_pins {}
  foreach entry $sram_taps {
    lassign $entry macro gate tap
    set registers [sram_registers $macro]
    lappend earliest [tcl::mathfunc::min {*}[lmap register $registers {
      late_rise_arrival [pin_name [$register findITerm CLK]] $offset_scene
    }]]
    lappend feeds [list $sram_feeder_net]
    lappend clock_pins [pin_name [$macro findITerm clk]]
  }
  set best [lmap entry $sram_taps {list -1e9 "" ""}]
  set depth [tcl::mathfunc::max {*}[lmap feed $feeds {llength $feed}]]
  for {set level 0} {$level < $depth} {incr level} {
    foreach entry $sram_taps feed $feeds {
      place_tap $entry [lindex $feed [expr {min($level, [llength $feed] - 1)}]]
    }
    foreach master $clock_buffers {
      foreach entry $sram_taps {
        [lindex $entry 2] swapMaster [$db findMaster $master]
      }
      estimate_parasitics -placement
      set i 0
      foreach pin $clock_pins aim $earliest feed $feeds {
        set offset [expr {$aim - [late_rise_arrival $pin $offset_scene]}]
        set held [lindex $best $i 0]
        # the smallest offset at or above the minimum, or else the largest
        if {($offset >= $sram_offset_min && ($held < $sram_offset_min || $offset < $held))
            || ($held < $sram_offset_min && $offset > $held)} {
          lset best $i [list $offset $master [lindex $feed [expr {min($level, [llength $feed] - 1)}]]]
        }
        incr i
      }
    }
    if {[tcl::mathfunc::min {*}[lmap choice $best {lindex $choice 0}]] >= $sram_offset_min} {
      break
    }
  }
  foreach entry $sram_taps choice $best {
    place_tap $entry [lindex $choice 2]
    [lindex $entry 2] swapMaster [$db findMaster [lindex $choice 1]]
    puts [format "cts: %s offset %.1f ps at FF, tap %s on %s" [[lindex $entry 0] getName] \
      [lindex $choice 0] [lindex $choice 1] [[lindex $choice 2] getName]]
  }
  detailed_placement
  estimate_parasitics -placement
  return [tcl::mathfunc::min {*}[lmap choice $best {lindex $choice 0}]]
}
set sram_offset [tune_sram_taps $sram_taps]

# early branch for the output registers
# A feeder buffer beside a driver of the core tree sends the clock across the core to a trunk
# buffer beside the output registers, which drives one buffer for each group of at most 32 of
# them along the edge. The feeder sits on the latest net of the tree for which the registers still
# arrive within the early target at the slow corner, tried from the latest down. The branch aims a
# few ps inside the 290 ps budget, since the timing repair that follows moves arrivals a little.
set output_target 285
set feeder_master BUFx16f_ASAP7_75t_SL
set trunk_master BUFx12f_ASAP7_75t_SL
set group_master BUFx8_ASAP7_75t_SL
set output_clock_pins [lsort -command {apply {{a b} {
  expr {[lindex [centre [$a getInst]] 1] - [lindex [centre [$b getInst]] 1]}
}}} $output_clock_pins]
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
set trunk [odb::dbInst_create $block [$db findMaster $trunk_master] output_clock_trunk]
set trunk_net [odb::dbNet_create $block output_clock_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $feeder_net
[$trunk findITerm Y] connect $trunk_net
place_at_centre $trunk $output_clock_pins
lappend hand_clock_cells $feeder $trunk
set group 0
# The registers are shared evenly among the groups, so that the group buffers carry equal loads
# and the branch's registers arrive together: a group of one, ahead of the rest, would take the
# setup of an input path into the early registers.
set group_count [expr {([llength $output_clock_pins] + 31) / 32}]
set group_size [expr {([llength $output_clock_pins] + $group_count - 1) / $group_count}]
for {set i 0} {$i < [llength $output_clock_pins]} {incr i $group_size} {
  set pins [lrange $output_clock_pins $i [expr {$i + $group_size - 1}]]
  set buffer [odb::dbInst_create $block [$db findMaster $group_master] output_clock_$group]
  set net [odb::dbNet_create $block output_clock_${group}_net]
  $net setSigType CLOCK
  place_at_centre $buffer $pins
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  lappend hand_clock_cells $buffer
  incr group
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
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend next [[output_pin $inst] getNet]
      }
    }
  }
  set level $next
}
set output_names [lmap pin $output_clock_pins {pin_name $pin}]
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
set trunk_choice [list [[$trunk getMaster] getName] $latest]
foreach master $clock_buffers {
  $trunk swapMaster [$db findMaster $master]
  estimate_parasitics -placement
  set arrival [tcl::mathfunc::max {*}[lmap name $output_names {late_rise_arrival $name $timing_scene}]]
  if {$arrival <= $output_target && ($arrival > [lindex $trunk_choice 1] || [lindex $trunk_choice 1] > $output_target)} {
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
puts [format "cts: %d output registers on %d early buffers from %s, latest at %.1f ps after %d trials" \
  [llength $output_clock_pins] $group [$tap getName] $latest $trials]

# timing repair behind the tree
set hold_margin 15.0
set modes [reread_constraints]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -report_file_name $reports/5_cts_legality.txt

# reports
estimate_parasitics -placement
report_corners 5_cts $modes
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_limits.txt

write_db $results/5_cts.odb
write_def $results/5_cts.def
