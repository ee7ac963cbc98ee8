# start database
set out $::env(ECO_OUT)
file mkdir $out
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set touched [dict create]
set gained [dict create]
set pins_lost {}
set spare_rows {}
set taken [dict create]
set failures 0

# chain list
set handle [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $handle] \n] \n]
close $handle
set chains_changed 0

proc eco_error {message} {
  puts "eco_edit: ERROR $message"
  incr ::failures
}

proc eco_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no instance $name"
  }
  return $inst
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::micron)}]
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

# highest routing level of a net's wire, 0 where it has none
proc eco_wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set level 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

# move one pin to a net
# The old net keeps its wire less the branch to the pin unless it also gains a pin, and the new
# net is routed again.
proc eco_connect {instance pin net_name} {
  set inst [eco_instance $instance]
  if {$inst eq "NULL"} {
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
    $iterm disconnect
  }
  set net [eco_net $net_name]
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched $net_name 1
    dict set ::gained $net_name 1
  }
}

# spare clusters by their cells' mean centre
proc eco_clusters {} {
  if {[info exists ::cluster_sites]} {
    return $::cluster_sites
  }
  set sums [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> cluster]} {
      continue
    }
    lassign [eco_centre $inst] x y
    dict lappend sums $cluster [list $x $y]
  }
  set ::cluster_sites [dict create]
  dict for {cluster points} $sums {
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set ::cluster_sites $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  return $::cluster_sites
}

proc eco_nearest_clusters {location} {
  set rows {}
  dict for {cluster site} [eco_clusters] {
    lappend rows [list $cluster [eco_distance $location $site]]
  }
  return [lsort -real -index 1 $rows]
}

# A spare is free while every input is tied, its outputs are open and no earlier call took it.
proc eco_spare_free {inst} {
  if {[dict exists $::taken [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# the free spares of one cell in a cluster, by index
proc eco_free_spares {cluster cell} {
  set found {}
  for {set index 0} {[set inst [$::block findInst spare_${cluster}_$index]] ne "NULL"} {incr index} {
    if {[string match ${cell}_* [[$inst getMaster] getName]] && [eco_spare_free $inst]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc eco_take {cluster cell} {
  set free [eco_free_spares $cluster $cell]
  if {![llength $free]} {
    eco_error "cluster $cluster has no free $cell"
    return spare_none
  }
  return [lindex $free 0]
}

proc eco_take_nearest {location cell} {
  foreach row [eco_nearest_clusters $location] {
    set free [eco_free_spares [lindex $row 0] $cell]
    if {[llength $free]} {
      return [lindex $free 0]
    }
  }
  eco_error "no cluster has a free $cell"
  return spare_none
}

# a spare gate or flop taken into the logic: pins as name/net pairs, the output last
proc eco_spare {instance role args} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL" || ![regexp {^spare_([0-9]+)_[0-9]+$} $instance -> cluster]} {
    eco_error "no spare $instance"
    return
  }
  if {[dict exists $::taken $instance]} {
    eco_error "spare $instance is taken twice"
  }
  dict set ::taken $instance 1
  # the placement flow holds spare gates by dont_touch, which would refuse the new connections
  $inst setDoNotTouch 0
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set old [[$iterm getNet] getName]
      if {![string match spare_*_tie_* $old] && ![string match eco_* $old]} {
        eco_error "spare $instance pin $pin is already in use on $old"
      }
    }
    eco_connect $instance $pin $net
  }
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "" cell
  lappend ::spare_rows [list $cluster $instance $cell $role [lindex $args end]]
}

# a pin tied low by a tie cell of the nearest cluster
proc eco_tie {instance pin} {
  set inst [eco_instance $instance]
  if {$inst eq "NULL"} {
    return
  }
  set cluster [lindex [eco_nearest_clusters [eco_centre $inst]] 0 0]
  set ties [lsort -dictionary [lmap net [$::block getNets] {
    set name [$net getName]
    if {![string match spare_${cluster}_tie_* $name]} {
      continue
    }
    set name
  }]]
  if {![llength $ties]} {
    eco_error "cluster $cluster has no tie net for $instance/$pin"
    return
  }
  eco_connect $instance $pin [lindex $ties 0]
  puts "eco_edit: $instance/$pin tied low on [lindex $ties 0]"
}

# the nearest leaf net of the clock tree that clocks a register
# A leaf whose old wire reaches above the ECO's top routing layer would lose that wire, so it is
# passed over.
proc eco_nearest_leaf {spare register top_level} {
  set clock [[[eco_instance $register] findITerm CLK] getNet]
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$clock getName] -> root]} {
    eco_error "the clock of $register, [$clock getName], is not a leaf of a clock tree"
    return {}
  }
  set location [eco_centre [eco_instance $spare]]
  set best ""
  set best_distance 1e12
  foreach net [$::block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> net_root] || $net_root ne $root} {
      continue
    }
    set distance 1e12
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set distance [expr {min($distance, [eco_distance $location [eco_centre [$iterm getInst]]])}]
      }
    }
    if {$distance < $best_distance && [eco_wire_level $net] <= $top_level} {
      set best [$net getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_error "no leaf of [$clock getName]'s tree reaches $spare below routing level $top_level"
    return {}
  }
  return [list $best $best_distance]
}

# scan: a spare flop joins the chain of the nearest chained flop on its own clock leaf, just
# ahead of it
proc eco_join_chain {spare} {
  set inst [eco_instance $spare]
  set clock_net [[$inst findITerm CLK] getNet]
  set location [eco_centre $inst]
  set best ""
  set best_distance 1e12
  foreach iterm [$clock_net getITerms] {
    set sink [$iterm getInst]
    set name [$sink getName]
    if {[string match spare_* $name] || ![string match SDF* [[$sink getMaster] getName]]
        || [lsearch -exact $::chain_lines "  $name"] < 0} {
      continue
    }
    set distance [eco_distance $location [eco_centre $sink]]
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
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    eco_connect $spare QN eco_scan_$spare
    set output [[$inst findITerm QN] getNet]
  }
  eco_connect $spare SE [[[$next findITerm SE] getNet] getName]
  eco_connect $spare SI [[[$next findITerm SI] getNet] getName]
  eco_connect $best SI [$output getName]
  set position [lsearch -exact $::chain_lines "  $best"]
  set ::chain_lines [linsert $::chain_lines $position "  $spare"]
  set ::chains_changed 1
  puts [format "eco_edit: %s joins the chain ahead of %s, %.1f um away" $spare $best $best_distance]
}

# the lists, the edited database and netlist
proc eco_write {} {
  global out block touched gained pins_lost spare_rows chain_lines

  # chain list with lengths and inversions counted again
  set lines $chain_lines
  set counts [dict create]
  set header -1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string match "chain *" $line]} {
      set header $i
      dict set counts $i 0
    } elseif {[regexp {^  \S} $line]} {
      dict incr counts $header
    }
  }
  dict for {i count} $counts {
    regsub {length [0-9]+ inversion [01]} [lindex $lines $i] "length $count inversion [expr {$count % 2}]" line
    lset lines $i $line
  }
  set handle [open $out/scan_chains.txt w]
  if {$::chains_changed} {
    puts $handle "# chain list of the start database with the spare flops that the ECO joined"
  }
  puts $handle [join $lines \n]
  close $handle

  # spare table
  set handle [open $out/spares_used.txt w]
  puts $handle [format "%-8s %-12s %-10s %-34s %s" cluster spare cell role net]
  foreach row [lsort -integer -index 0 $spare_rows] {
    puts $handle [format "%-8s %-12s %-10s %-34s %s" {*}$row]
  }
  close $handle

  # touched nets
  # A net that only lost pins keeps its wire less the branches to them, and every other touched
  # net is routed again. So are the clusters' tie nets, whose kept ends would shut in the pins
  # that they released.
  set routed [open $out/routed_nets.txt w]
  set trimmed [open $out/trimmed_nets.txt w]
  set kept [open $out/pins_kept.txt w]
  set route_count 0
  foreach name [lsort [dict keys $touched]] {
    if {[dict exists $gained $name] || [string match spare_*_tie_* $name]} {
      puts $routed $name
      incr route_count
      continue
    }
    puts $trimmed $name
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        puts $kept [join [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] " "]
      }
    }
    if {[llength [$net getBTerms]]} {
      eco_error "net $name reaches a port and lost pins"
    }
  }
  close $routed
  close $trimmed
  close $kept
  set handle [open $out/pins_lost.txt w]
  foreach row $pins_lost {
    puts $handle [join $row " "]
  }
  close $handle
  puts "eco_edit: [llength $spare_rows] spares used, [dict size $touched] nets touched, $route_count routed again"

  if {$::failures} {
    puts "eco_edit: $::failures errors"
    exit 1
  }
  write_db $out/edited.odb
  write_def $out/edited.def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/edited.v
}
