# scan chains by location
# Sourced by the placement stage between its global placements. Each chain stays inside one clock
# domain and covers one angular sector of its domain's flops, seen from the south scan pins.
source flow/scan_chains.tcl

namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable chain_count 16
  variable fanout_limit 32
  variable enable_buffer BUFx4_ASAP7_75t_R
  variable roots {u_core_clock. core u_dfe_clock. dfe u_ring_clock. ring}
  variable domain_of_net [dict create]

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc signal_input {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    if {[llength $found] != 1} {
      error "scan_stitch: [$inst getName] has [llength $found] signal inputs"
    }
    return [lindex $found 0]
  }

  # clock domain of a clock net, traced back through buffers, inverters and clock gates to a root
  proc domain {net} {
    variable domain_of_net
    variable roots
    set name [$net getName]
    if {[dict exists $domain_of_net $name]} {
      return [dict get $domain_of_net $name]
    }
    set source [driver $net]
    if {$source eq ""} {
      error "scan_stitch: clock net $name has no driving cell"
    }
    set inst [$source getInst]
    set inst_name [$inst getName]
    set master [[$inst getMaster] getName]
    set found ""
    foreach {prefix kind} $roots {
      if {[string match $prefix* $inst_name]} {
        set found $kind
      }
    }
    if {$found eq ""} {
      if {[string match ICG* $master]} {
        set found [domain [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set found [domain [[signal_input $inst] getNet]]
      } else {
        error "scan_stitch: clock net $name is driven by $inst_name ($master), which is no clock root"
      }
    }
    dict set domain_of_net $name $found
    return $found
  }

  # groups of at most limit items {x y ...}, cut across their longer side in proportion to the
  # groups that each part needs
  proc bisect {items limit} {
    if {[llength $items] <= $limit} {
      return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set count [llength $sorted]
    set groups [expr {($count + $limit - 1) / $limit}]
    set half [expr {$count * (($groups + 1) / 2) / $groups}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
  }

  proc scan_port {name} {
    set bterm [$scan_stitch::block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "scan_stitch: no port $name"
    }
    return $bterm
  }

  # pieces of about equal flop count, in the order given
  proc cut_by_count {units parts} {
    set total 0
    foreach unit $units {
      incr total [llength [lindex $unit end]]
    }
    set pieces {}
    set piece {}
    set filled 0
    set index 1
    foreach unit $units {
      lappend piece $unit
      incr filled [llength [lindex $unit end]]
      if {$index < $parts && $filled >= $index * double($total) / $parts} {
        lappend pieces $piece
        set piece {}
        incr index
      }
    }
    lappend pieces $piece
    return $pieces
  }

  # flops of a sector, out from the pins and back
  proc loop_order {sector} {
    variable block
    set angles [lmap unit $sector {lindex $unit 0}]
    set reach [tcl::mathfunc::max 1.0 {*}[lmap unit $sector {lindex $unit 1}]]
    set spread [expr {max([tcl::mathfunc::max {*}$angles] - [tcl::mathfunc::min {*}$angles], 0.01)}]
    set width [expr {max(2.0 * $::row_height * [$block getDefUnits], sqrt($spread * $reach * $reach / [llength $sector]))}]
    set bands [dict create]
    foreach unit $sector {
      lassign $unit angle radius
      dict lappend bands [expr {int(floor($radius / $width))}] [list [expr {$angle * $reach}] [lindex $unit 2]]
    }
    set keys [lsort -integer [dict keys $bands]]
    set visits {}
    for {set i 0} {$i < [llength $keys]} {incr i 2} {
      lappend visits [lindex $keys $i]
    }
    for {set i [expr {[llength $keys] - 1 - [llength $keys] % 2}]} {$i > 0} {incr i -2} {
      lappend visits [lindex $keys $i]
    }
    set order {}
    set forward 1
    foreach key $visits {
      set band [lsort -real -index 0 [dict get $bands $key]]
      if {!$forward} {
        set band [lreverse $band]
      }
      foreach unit $band {
        lappend order {*}[lindex $unit 1]
      }
      set forward [expr {!$forward}]
    }
    return $order
  }

  proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create $scan_stitch::block "[$inst getName].scan_out"]
      $pin connect $net
    }
    return $net
  }

  # the net behind an input port and its port buffer
  proc port_side_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create $scan_stitch::block [$bterm getName]]
      $bterm connect $net
    }
    # a port buffer already placed on the input takes the chain's first scan input
    set loads [scan_stitch::loads $net]
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
    }
    return $net
  }

  # a net that lost its loads goes, with a tie cell that drove only it
  proc remove_if_unused {net} {
    if {[llength [$net getBTerms]]} {
      return
    }
    if {[llength [scan_stitch::loads $net]]} {
      return
    }
    set source [scan_stitch::driver $net]
    odb::dbNet_destroy $net
    if {$source ne ""} {
      set inst [$source getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        set used 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }

  # loads of the scan enable behind the buffers and inverters that placement added
  proc enable_cone {net inverted} {
    variable enable_leaves
    variable enable_old_buffers
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend enable_old_buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            enable_cone [$output getNet] [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]
          }
        }
      } elseif {$inverted} {
        error "scan_stitch: [$inst getName] ($master) takes the scan enable inverted"
      } else {
        lappend enable_leaves $iterm
      }
    }
  }
}

# The stitch runs in a procedure so that it leaves the placement stage's variables alone.
proc scan_stitch::stitch {} {
  set dbu [$scan_stitch::block getDefUnits]

  # scan flops and their domains
  # A synchronizer's two stages travel together, first stage ahead, so that the first stage feeds only
  # its own second stage and no chain can end on it.
  set scan_flops {}
  foreach inst [$scan_stitch::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }
  if {![llength $scan_flops]} {
    error "scan_stitch: no scan flops in the design"
  }
  set flops_by_name [dict create]
  foreach inst $scan_flops {
    foreach pattern $::scan_exempt_patterns {
      if {[string match $pattern [$inst getName]]} {
        error "scan_stitch: [$inst getName] is a scan flop but should have stayed a plain one"
      }
    }
    dict set flops_by_name [$inst getName] $inst
  }
  set second_stages [dict create]
  foreach inst $scan_flops {
    set name [$inst getName]
    if {[string match *stage1_reg* $name]} {
      set twin [string map {stage1_reg stage2_reg} $name]
      if {![dict exists $flops_by_name $twin]} {
        error "scan_stitch: synchronizer stage $name has no second stage $twin"
      }
      dict set second_stages $twin $name
    }
  }
  set units [dict create core {} dfe {} ring {}]
  foreach inst $scan_flops {
    set name [$inst getName]
    if {[dict exists $second_stages $name]} {
      continue
    }
    set members [list $inst]
    if {[string match *stage1_reg* $name]} {
      lappend members [dict get $flops_by_name [string map {stage1_reg stage2_reg} $name]]
    }
    set kind [scan_stitch::domain [[$inst findITerm CLK] getNet]]
    foreach member $members {
      if {[scan_stitch::domain [[$member findITerm CLK] getNet]] ne $kind} {
        error "scan_stitch: synchronizer stages of $name lie in two domains"
      }
    }
    dict lappend units $kind [list {*}[scan_stitch::centre $inst] $members]
  }
  set flop_count [dict create]
  dict for {kind list} $units {
    set count 0
    foreach unit $list {
      incr count [llength [lindex $unit 2]]
    }
    dict set flop_count $kind $count
  }

  # chains per domain
  # The ring node gets one chain and the dfe side of capture one or two, by its share of the flops.
  # The core takes the rest.
  set total [tcl::mathop::+ {*}[dict values $flop_count]]
  set chain_plan [dict create]
  dict set chain_plan ring [expr {[dict get $flop_count ring] > 0 ? 1 : 0}]
  dict set chain_plan dfe [expr {[dict get $flop_count dfe] == 0 ? 0 : min(2, max(1, round(16.0 * [dict get $flop_count dfe] / $total)))}]
  dict set chain_plan core [expr {$scan_stitch::chain_count - [dict get $chain_plan ring] - [dict get $chain_plan dfe]}]
  if {[dict get $flop_count core] < [dict get $chain_plan core]} {
    error "scan_stitch: [dict get $flop_count core] core flops cannot fill [dict get $chain_plan core] chains"
  }

  # scan pins
  set pin_x {}
  set pin_y {}
  for {set i 0} {$i < $scan_stitch::chain_count} {incr i} {
    foreach port [list "scan_in\[$i\]" "scan_out\[$i\]"] {
      set box [[scan_stitch::scan_port $port] getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set origin_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set origin_y [tcl::mathfunc::min {*}$pin_y]

  # chain order
  # The units of a domain are ranked by their angle seen from the scan pins, west first, and cut into
  # sectors of equal flop count, one a chain. A chain runs outward through every other band of
  # distance from the pins and back through the bands between, so both of its ends lie as close to
  # the pins as its sector allows. Within a band it goes across the sector and back in turn.

  set chains {}
  foreach kind {core dfe ring} {
    set polar {}
    foreach unit [dict get $units $kind] {
      lassign $unit x y members
      set dx [expr {double($x - $origin_x)}]
      set dy [expr {double(max($y - $origin_y, 0))}]
      lappend polar [list [expr {atan2($dy, -$dx)}] [expr {hypot($dx, $dy)}] $members]
    }
    if {![llength $polar]} {
      continue
    }
    foreach sector [scan_stitch::cut_by_count [lsort -real -index 0 $polar] [dict get $chain_plan $kind]] {
      lappend chains [list $kind [scan_stitch::loop_order $sector]]
    }
  }
  if {[llength $chains] != $scan_stitch::chain_count} {
    error "scan_stitch: [llength $chains] chains planned, $scan_stitch::chain_count expected"
  }

  # stitching
  # Every scan flop has only an inverted output, so each one inverts the shifted bit; a chain of odd
  # length arrives at its port inverted.

  set chain_lines {}
  set index 0
  foreach chain $chains {
    lassign $chain kind flops
    set first_input [[lindex $flops 0] findITerm SI]
    $first_input disconnect
    $first_input connect [scan_stitch::port_side_net [scan_stitch::scan_port "scan_in\[$index\]"]]
    for {set k 1} {$k < [llength $flops]} {incr k} {
      set input [[lindex $flops $k] findITerm SI]
      $input disconnect
      $input connect [scan_stitch::output_net [lindex $flops [expr {$k - 1}]]]
    }
    set last_net [scan_stitch::output_net [lindex $flops end]]
    set out_port [scan_stitch::scan_port "scan_out\[$index\]"]
    set out_net [$out_port getNet]
    set port_buffer ""
    if {$out_net ne "NULL" && $out_net ne ""} {
      set source [scan_stitch::driver $out_net]
      if {$source ne "" && [regexp {^BUF} [[[$source getInst] getMaster] getName]] && [llength [$out_net getITerms]] == 1} {
        set port_buffer [$source getInst]
      }
    }
    if {$port_buffer ne ""} {
      set buffer_input [scan_stitch::signal_input $port_buffer]
      set old_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $last_net
    } else {
      if {$out_net ne "NULL" && $out_net ne ""} {
        $out_port disconnect
      }
      set buffer [odb::dbInst_create $scan_stitch::block [$scan_stitch::db findMaster $scan_stitch::enable_buffer] "scan_out_buffer_$index"]
      $buffer setLocation {*}[scan_stitch::centre [lindex $flops end]]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $last_net
      set port_net [odb::dbNet_create $scan_stitch::block "scan_out_$index"]
      [$buffer findITerm Y] connect $port_net
      $out_port connect $port_net
      set old_net $out_net
    }
    if {$old_net ne "NULL" && $old_net ne ""} {
      scan_stitch::remove_if_unused $old_net
    }
    set start [scan_stitch::centre [lindex $flops 0]]
    set end [scan_stitch::centre [lindex $flops end]]
    lappend chain_lines [list $index $kind [llength $flops] [expr {[llength $flops] % 2}] $start $end [lmap inst $flops {$inst getName}]]
    incr index
  }

  # scan enable tree
  # Buffers that placement put on the scan enable are taken out. The enable then reaches every scan
  # flop and clock gate through a root buffer at the port and a tree of buffers that drive at most
  # fanout_limit loads each, clustered by place, level by level.
  set scan_stitch::enable_leaves {}
  set scan_stitch::enable_old_buffers {}
  set enable_port [scan_stitch::scan_port scan_enable]
  set enable_port_net [$enable_port getNet]
  scan_stitch::enable_cone $enable_port_net 0
  foreach inst $scan_flops {
    if {[lsearch -exact $scan_stitch::enable_leaves [$inst findITerm SE]] < 0} {
      error "scan_stitch: the scan enable of [$inst getName] does not come from the port scan_enable"
    }
  }
  foreach inst $scan_stitch::enable_old_buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach load [scan_stitch::loads $net] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  set enable_master [$scan_stitch::db findMaster $scan_stitch::enable_buffer]
  set root [odb::dbInst_create $scan_stitch::block $enable_master scan_enable_root]
  set box [$enable_port getBBox]
  $root setLocation [$box xMin] [[$scan_stitch::block getCoreArea] yMin]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $enable_port_net
  set enable_net [odb::dbNet_create $scan_stitch::block scan_enable_root_net]
  [$root findITerm Y] connect $enable_net
  set enable_loads {}
  foreach iterm $scan_stitch::enable_leaves {
    $iterm disconnect
    $iterm connect $enable_net
    lappend enable_loads [list {*}[scan_stitch::centre [$iterm getInst]] $iterm]
  }
  set level 0
  set enable_buffers 0
  while {[llength $enable_loads] > $scan_stitch::fanout_limit} {
    set next {}
    set group 0
    foreach cluster [scan_stitch::bisect $enable_loads $scan_stitch::fanout_limit] {
      set name "scan_enable_tree_${level}_$group"
      set buffer [odb::dbInst_create $scan_stitch::block $enable_master $name]
      set net [odb::dbNet_create $scan_stitch::block ${name}_net]
      set xs [lmap item $cluster {lindex $item 0}]
      set ys [lmap item $cluster {lindex $item 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      foreach item $cluster {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $enable_net
      lappend next [list $x $y [$buffer findITerm A]]
      incr group
      incr enable_buffers
    }
    set enable_loads $next
    incr level
  }

  # chain list for the shift test
  write_chain_list $::env(FLOW_RESULTS)/scan_chains.txt flow/scan_stitch.tcl $chain_lines $dbu
  set lengths [lmap line $chain_lines {lindex $line 2}]
  puts "scan_stitch: [llength $chain_lines] chains, [dict get $chain_plan core] core, [dict get $chain_plan dfe] dfe,\
   [dict get $chain_plan ring] ring; lengths [join $lengths {, }]; $enable_buffers scan enable buffers in $level levels"
}

scan_stitch::stitch
