# functional ECO of release 1.2 on release 1.1's routed database, in metal only
# Reads ECO_START_DB and ECO_START_CHAINS, writes ECO_OUT/edited.odb, the touched nets, the spare
# table, the new chain list and the edited netlist. No cell is added, removed, moved or resized.
set start_db $::env(ECO_START_DB)
set start_chains $::env(ECO_START_CHAINS)
set out $::env(ECO_OUT)
file mkdir $out

read_db $start_db
set block [ord::get_db_block]
set touched [dict create]
set lost [dict create]
set gained [dict create]
set pins_lost {}
set spare_rows {}
set failures 0

proc eco_error {message} {
  puts "functional_eco: ERROR $message"
  incr ::failures
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      eco_error "net $name is not in the start database"
      return NULL
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# move one pin to a net; both nets are routed again
proc eco_connect {instance pin net_name} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    eco_error "no instance $instance"
    return
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "$instance has no pin $pin"
    return
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      lappend ::pins_lost [list [$old getName] $instance $pin [$layer getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set ::lost [$old getName] 1
    $iterm disconnect
  }
  set net [eco_net $net_name]
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched $net_name 1
    dict set ::gained $net_name 1
  }
}

# a spare gate or flop taken into the logic: pins as name/net pairs, the output last
proc eco_spare {instance role args} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL" || ![string match spare_* $instance]} {
    eco_error "no spare $instance"
    return
  }
  # the placement flow holds spare gates by dont_touch, which would refuse the new connections
  $inst setDoNotTouch 0
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![string match spare_*_tie_* [[$iterm getNet] getName]] \
        && ![string match eco_* [[$iterm getNet] getName]]} {
      eco_error "spare $instance pin $pin is already in use on [[$iterm getNet] getName]"
    }
    eco_connect $instance $pin $net
  }
  regexp {^spare_([0-9]+)_} $instance -> cluster
  set master [string map {_ASAP7_75t_R ""} [[$inst getMaster] getName]]
  lappend ::spare_rows [list $cluster $instance $master $role [lindex $args end]]
}

# E1: the strobe window and the symbol's count survive a dfe hold
# The clear term of sample_index and window_open takes a start that the hold does not drop, and
# the core reset, in place of the hold.
eco_connect _114665_ A1 _056134_
eco_connect _114665_ B net4833
# symbol_active and window_count are cleared by the core reset alone: the inverter that gave them
# the hold now takes the core reset
eco_connect rebuffer18445 A net4833

# E1 and E4: one decision per symbol, armed by a start that no hold cut
# The armed flag drops as the symbol's prefix end passes, decided or not, so a later match of the
# count with a lengthened PREFIX, or a late enable or REFERENCE bit, decides nothing. Its next
# value goes into reference_symbol beside enable, which keeps it off the paths of the decision
# and of the selected REFERENCE bit. net20995 is prefix_end's QN behind its hold buffer, and
# _021899_ is enable.
eco_spare spare_28_11 "prefix_armed" CLK clknet_leaf_85__017247_ D eco_armed_next QN eco_armed_n
eco_spare spare_28_6 "prefix end passes" A _013998_ B net20995 Y eco_prefix_passes
eco_spare spare_28_7 "armed kept" A eco_armed_n B eco_prefix_passes Y eco_armed_kept
eco_spare spare_28_10 "prefix_armed next" A1 net15580 A2 _067287_ B1 net15580 B2 eco_armed_kept Y eco_armed_next
eco_spare spare_28_4 "enabled and armed, inverted" A _021899_ B eco_armed_next Y eco_enable_armed_n
eco_connect _125689_ A eco_enable_armed_n

# E2: a half kept before a clock switch is stale and sets no channel estimate
eco_spare spare_29_1 "mux_select, true" A _013978_ Y eco_mux_select
eco_spare spare_29_11 "select_seen" CLK clknet_leaf_89__017247_ D eco_mux_select QN eco_select_seen_n
eco_spare spare_29_0 "select_seen, true" A eco_select_seen_n Y eco_select_seen
eco_spare spare_29_8 "select unchanged" A1 eco_select_seen A2 _013978_ B1 eco_select_seen_n B2 eco_mux_select Y eco_change_n
eco_spare spare_28_12 "half_stale[0]" CLK clknet_leaf_85__017247_ D eco_stale0_next QN eco_stale0_n
eco_spare spare_18_10 "half_stale[0] cleared" A1 net16189 A2 _014009_ B1 eco_stale0_n B2 eco_change_n Y eco_stale0_clear
eco_spare spare_18_6 "half_stale[0] next" A net4833 B eco_stale0_clear Y eco_stale0_next
eco_spare spare_29_12 "half_stale[1]" CLK clknet_leaf_89__017247_ D eco_stale1_next QN eco_stale1_n
eco_spare spare_29_10 "half_stale[1] cleared" A1 net16189 A2 _024975_ B1 eco_stale1_n B2 eco_change_n Y eco_stale1_clear
eco_spare spare_29_6 "half_stale[1] next" A net4833 B eco_stale1_clear Y eco_stale1_next

# the sequencer sets an estimate only from a half that is not stale
# _056145_ is the phase pass's end, which also writes estimate_slot and estimate_index, so only
# the two valid bits take the gated copy: _114719_ is estimate_valid[0]'s gate and _131253_
# estimate_valid[1]'s, whose A2 input is not (antenna and the pass's end).
eco_spare spare_28_8 "head half stale" A1 _025730_ A2 eco_stale1_n B1 _014166_ B2 eco_stale0_n Y eco_head_stale
eco_spare spare_19_0 "phase pass end, inverted" A _056145_ Y eco_estimate_set_n
eco_spare spare_29_7 "estimate set" A eco_estimate_set_n B eco_head_stale Y eco_estimate_set
eco_spare spare_29_4 "estimate set, antenna 1, inverted" A _022244_ B eco_estimate_set Y eco_estimate_set1_n
eco_connect _114719_ A2 eco_estimate_set
eco_connect _131253_ A2 eco_estimate_set1_n

# scan: each spare flop joins the chain of a flop on its own clock leaf, just ahead of it
set chain_lines [split [string trimright [read [set handle [open $start_chains]]] \n] \n]
close $handle
proc chain_position {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set index [lsearch -exact $::chain_lines "  $escaped"]
  if {$index < 0} {
    eco_error "$name is in no chain"
  }
  return $index
}
proc join_chain {spare} {
  set inst [$::block findInst $spare]
  set clock_net [[$inst findITerm CLK] getNet]
  set location [$inst getLocation]
  set best ""
  set best_distance 1e12
  foreach iterm [$clock_net getITerms] {
    set sink [$iterm getInst]
    set name [$sink getName]
    if {[string match spare_* $name] || ![string match SDF* [[$sink getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $::chain_lines "  [string map {[ \\[ ] \\]} $name]"] < 0} {
      continue
    }
    set sink_location [$sink getLocation]
    set distance [expr {abs([lindex $sink_location 0] - [lindex $location 0]) + abs([lindex $sink_location 1] - [lindex $location 1])}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_error "no chained flop on the clock of $spare"
    return
  }
  set next [$::block findInst $best]
  set scan_in [[[$next findITerm SI] getNet] getName]
  set scan_enable [[[$next findITerm SE] getNet] getName]
  eco_connect $spare SE $scan_enable
  eco_connect $spare SI $scan_in
  eco_connect $best SI [[[$inst findITerm QN] getNet] getName]
  set position [chain_position $best]
  set ::chain_lines [linsert $::chain_lines $position "  [string map {[ \\[ ] \\]} $spare]"]
  puts [format "functional_eco: %s joins the chain ahead of %s, %.1f um away" $spare $best [expr {$best_distance / 1000.0}]]
}
foreach spare {spare_28_11 spare_28_12 spare_29_11 spare_29_12} {
  join_chain $spare
}

# the registers of the patched RTL that the spare flops hold, as its synthesis names them, so
# that the equivalence check can pair them
set handle [open $out/register_names.txt w]
puts $handle {spare_28_11 u_capture.prefix_armed$_DFF_P_}
puts $handle {spare_28_12 u_capture.half_stale[0]$_DFFE_PP_}
puts $handle {spare_29_12 u_capture.half_stale[1]$_DFFE_PP_}
puts $handle {spare_29_11 u_capture.select_seen$_DFF_P_}
close $handle

# chain headers: lengths and inversions counted again
set chain_out {}
set header -1
set count 0
foreach line $chain_lines {
  if {[regexp {^chain } $line]} {
    if {$header >= 0} {
      lset chain_out $header [list $count [lindex $chain_out $header]]
    }
    set header [llength $chain_out]
    set count 0
  } elseif {[regexp {^  \S} $line]} {
    incr count
  }
  lappend chain_out $line
}
lset chain_out $header [list $count [lindex $chain_out $header]]
set handle [open $out/scan_chains.txt w]
puts $handle "# chain list of release 1.1 with the spare flops that the functional ECO joined"
foreach line $chain_out {
  if {[llength $line] == 2 && [string is integer [lindex $line 0]]} {
    set length [lindex $line 0]
    set text [lindex $line 1]
    regsub {length [0-9]+ inversion [01]} $text "length $length inversion [expr {$length % 2}]" text
    puts $handle $text
  } else {
    puts $handle $line
  }
}
close $handle

# spare table and touched nets
set handle [open $out/spares_used.txt w]
puts $handle [format "%-8s %-12s %-10s %-34s %s" cluster spare cell role net]
foreach row [lsort -integer -index 0 $spare_rows] {
  puts $handle [format "%-8s %-12s %-10s %-34s %s" {*}$row]
}
close $handle
# A net that only lost pins keeps its wire less the branches to them; every other touched net is
# routed again. So are the spare clusters' tie nets, whose kept ends would shut in the pins that
# they released.
set routed [open $out/routed_nets.txt w]
set trimmed [open $out/trimmed_nets.txt w]
set route_count 0
foreach name [lsort [dict keys $touched]] {
  if {[dict exists $gained $name] || [string match spare_*_tie_* $name]} {
    puts $routed $name
    incr route_count
  } else {
    puts $trimmed $name
  }
}
close $routed
close $trimmed
set handle [open $out/pins_lost.txt w]
foreach row $pins_lost {
  puts $handle [join $row " "]
}
close $handle
set handle [open $out/pins_kept.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[dict exists $gained $name] || [string match spare_*_tie_* $name]} {
    continue
  }
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      puts $handle [join [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] " "]
    }
  }
  if {[llength [$net getBTerms]]} {
    eco_error "net $name reaches a port and lost pins"
  }
}
close $handle
puts "functional_eco: [llength $spare_rows] spares used, [dict size $touched] nets touched, $route_count routed again"

if {$failures} {
  puts "functional_eco: $failures errors"
  exit 1
}
write_db $out/edited.odb
write_def $out/edited.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/edited.v
