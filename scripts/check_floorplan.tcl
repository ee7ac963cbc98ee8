# openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_DEF naming the placed DEF
source flow/settings.tcl

set def_file $::env(FLOORPLAN_DEF)
if {![file readable $def_file]} {
  puts "check_floorplan: FAIL cannot read $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# utilization and aspect
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set cell_area 0.0
set decap_count 0
set decap_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fillers and decaps, which fill the gaps after the tree, are no utilization
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  if {[string match DECAP* [$master getName]]} {
    incr decap_count
    set decap_area [expr {$decap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
# The outline holds 66% of the synthesized cells and macros. Scan flops, repair, the tree, hold
# buffers and spares add 4.7 points to astoria_tae and 5.3 to the derivative by the routed layout,
# so the band reaches 6 points above the target.
set utilization [expr {$cell_area / ($core_width * $core_height)}]
if {$utilization < $target_utilization - 0.04 || $utilization > $target_utilization + 0.06} {
  fail [format "utilization %.1f %% is not within 4 points below and 6 above %.0f %%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}]]
}
if {abs($core_width - $frozen_core_width) > 0.001 || abs($core_height - $frozen_core_height) > 0.001} {
  fail [format "core %.3f x %.3f um is not the frozen %.3f x %.3f um" $core_width $core_height \
    $frozen_core_width $frozen_core_height]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_ratio) > 0.02} {
  fail [format "core aspect %.3f is not %.2f" $aspect $aspect_ratio]
}

# macros
# South tier macros stand upright (R0, MY), north tier macros upside down (MX, R180). The pins lie
# on the west edge for R0 and MX and on the east edge for MY and R180, and each pin edge faces
# the pin edge of its partner across the channel.
if {[llength $macros] != 24} {
  fail "[llength $macros] macros of $macro_master, 24 expected"
}
set centre_y [expr {[$core yMin] + [$core dy] / 2}]
set pin_edges {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set north [expr {[$box yMin] > $centre_y}]
  set allowed [expr {$north ? {MX R180} : {R0 MY}}]
  if {$orient ni $allowed} {
    fail "macro $name is $orient, the [expr {$north ? "north" : "south"}] tier allows $allowed"
    continue
  }
  if {abs([um [$box getDX]] - $macro_width) > 0.001 || abs([um [$box getDY]] - $macro_height) > 0.001} {
    fail "macro $name is not upright"
    continue
  }
  set pins_west [expr {$orient in {R0 MX}}]
  dict set pin_edges $name [list $north $pins_west [$box xMin] [$box xMax]]
  if {[regexp {_b([0-3])\.u_macro$|_([0-3])\.u_macro$} $name -> lane other_lane]} {
    if {$lane eq ""} {
      set lane $other_lane
    }
    if {$north != ($lane < 2)} {
      fail "macro $name of lane $lane is in the wrong tier"
    }
  }
}
set channel [expr {round($pin_channel * $dbu)}]
dict for {name edges} $pin_edges {
  lassign $edges north pins_west xmin xmax
  set partner_found 0
  dict for {other other_edges} $pin_edges {
    lassign $other_edges other_north other_pins_west other_xmin other_xmax
    if {$other_north != $north || $other_pins_west == $pins_west} {
      continue
    }
    if {$pins_west && $xmin - $other_xmax == $channel} {
      set partner_found 1
    }
    if {!$pins_west && $other_xmin - $xmax == $channel} {
      set partner_found 1
    }
  }
  if {!$partner_found} {
    fail "macro $name has no partner facing its pins across a $pin_channel um channel"
  }
}

# keep-outs
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend keep_outs [list "halo of [$inst getName]" \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out what x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {[incr intruders] <= 5} {
        fail "cell [$inst getName] lies in the $what"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in keep-outs"
}

# pins
set die [$block getDieArea]
set placed_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  dict set placed_pins $name [list $edge [[$box getTechLayer] getName] $x $y]
}
set listed {}
dict for {edge layers} $pin_order {
  foreach {layer pins} $layers {
    set last ""
    foreach pin $pins {
      lappend listed $pin
      if {![dict exists $placed_pins $pin]} {
        fail "port $pin has no pin"
        continue
      }
      lassign [dict get $placed_pins $pin] placed_edge placed_layer x y
      if {$placed_edge ne $edge || $placed_layer ne $layer} {
        fail "port $pin is on the $placed_edge edge on $placed_layer, the order puts it $edge on $layer"
        continue
      }
      set along [expr {$edge in {west east} ? $y : $x}]
      if {$last ne "" && $along <= $last} {
        fail "port $pin is out of order on the $edge edge"
      }
      set last $along
    }
  }
}
dict for {pin placement} $placed_pins {
  if {$pin ni $listed} {
    fail "port $pin is in no edge's pin order"
  }
}

# routing layers
set top_signal 7
foreach range [list $signal_layers $clock_layers] {
  if {![regexp {^M([0-9])-M([0-9])$} $range -> low high] || $high > $top_signal} {
    fail "routing layer range $range reaches above M$top_signal"
  }
}
dict for {pin placement} $placed_pins {
  set layer [lindex $placement 1]
  if {![regexp {^M([0-9])$} $layer -> level] || $level > $top_signal} {
    fail "port $pin is on $layer, above M$top_signal"
  }
}

# power grid widths
# Every supply shape on M6 and M7, straps and via pads alike, stays within the kit's 640 nm
# maximum width across the layer's direction, so no via stack can leave a wide pad anywhere.
set max_grid_width 0.640
set grid_shapes 0
set wide_shapes [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes {}
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box getDX] [$box getDY] [$via getName]]
        }
      } else {
        lappend boxes [list [[$sbox getTechLayer] getName] [$sbox getDX] [$sbox getDY] wire]
      }
      foreach box $boxes {
        lassign $box layer dx dy shape
        if {$layer ni {M6 M7}} {
          continue
        }
        incr grid_shapes
        set width [um [expr {$layer eq "M7" ? $dx : $dy}]]
        if {$width > $max_grid_width + 1e-6} {
          set key "$net_name $layer"
          if {![dict exists $wide_shapes $key]} {
            dict set wide_shapes $key [list 0 $shape $width]
          }
          dict set wide_shapes $key [lreplace [dict get $wide_shapes $key] 0 0 \
            [expr {[lindex [dict get $wide_shapes $key] 0] + 1}]]
        }
      }
    }
  }
}
dict for {key entry} $wide_shapes {
  lassign $entry count shape width
  fail [format "%s shapes over %.3f um wide: %d, such as %s at %.3f um" $key $max_grid_width $count $shape $width]
}
if {$grid_shapes == 0} {
  fail "no supply shapes on M6 or M7"
}

# scan chains
# The chain list of the scan stitch, beside the DEF unless SCAN_CHAINS names it: sixteen chains,
# 0 to 13 in the core, 14 in the dfe domain and 15 in the ring domain, that hold every scan flop of
# the layout once, and none that ends on a synchronizer's first stage.
set chain_file [file join [file dirname $def_file] scan_chains.txt]
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set chain_file $::env(SCAN_CHAINS)
}
set chain_count 0
if {![file readable $chain_file]} {
  fail "cannot read the chain list $chain_file"
} else {
  set chains [dict create]
  set current ""
  set handle [open $chain_file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain ([0-9]+) domain ([a-z]+) length ([0-9]+) } $line -> index domain length]} {
      if {[dict exists $chains $index]} {
        fail "chain $index is listed twice"
      }
      set current $index
      dict set chains $index [dict create domain $domain length $length flops {}]
    } elseif {$current ne "" && [regexp {^  (\S+)$} $line -> name]} {
      dict with chains $current {
        lappend flops $name
      }
    } else {
      fail "$chain_file:$number: cannot read the line"
    }
  }
  close $handle
  set chain_count [dict size $chains]
  set expected {}
  for {set i 0} {$i < 16} {incr i} {
    lappend expected $i
  }
  if {[lsort -integer [dict keys $chains]] ne $expected} {
    fail "the chains are numbered [lsort -integer [dict keys $chains]], not 0 to 15"
  }
  set chained [dict create]
  dict for {index chain} $chains {
    set flops [dict get $chain flops]
    if {[llength $flops] != [dict get $chain length]} {
      fail "chain $index has length [dict get $chain length] but lists [llength $flops] flops"
    }
    if {![llength $flops]} {
      continue
    }
    if {[string match *stage1_reg* [lindex $flops end]]} {
      fail "chain $index ends on the synchronizer first stage [lindex $flops end]"
    }
    foreach name $flops {
      if {[dict exists $chained $name]} {
        fail "flop $name is in chains [dict get $chained $name] and $index"
      }
      dict set chained $name $index
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "chain $index lists $name, which the layout does not hold"
      } elseif {![string match SDF* [[$inst getMaster] getName]]} {
        fail "chain $index lists $name, a [[$inst getMaster] getName] and no scan flop"
      }
    }
  }
  # the functional modes' constraints time each scan port on the clock of its chain's domain
  dict for {index chain} $chains {
    set expected_domain [expr {$index < 14 ? "core" : ($index == 14 ? "dfe" : "ring")}]
    if {[dict get $chain domain] ne $expected_domain} {
      fail "chain $index is in the [dict get $chain domain] domain, the constraints expect $expected_domain"
    }
  }
  # spare flops stay off the chains, with their clock pins tied low
  set spare_flops 0
  foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
      set clock_net [[$inst findITerm CLK] getNet]
      set tied 0
      if {$clock_net ne "NULL"} {
        foreach iterm [$clock_net getITerms] {
          if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {[string match spare_* [$inst getName]] && $tied} {
        incr spare_flops
      } else {
        fail "scan flop [$inst getName] is in no chain"
      }
    }
  }
  puts "check_floorplan: $spare_flops spare flops with tied clocks left off the chains"
  # spare flops that an ECO took as registers are chained like any other
  set joined [lsort [lsearch -all -inline [dict keys $chained] spare_*]]
  if {[llength $joined]} {
    puts "check_floorplan: [llength $joined] spare flops joined to the chains: [join $joined { }]"
  }
}

# decaps
puts [format "check_floorplan: %d decaps, %.0f um2 (%.1f %% of the core)" $decap_count $decap_area \
  [expr {100 * $decap_area / ($core_width * $core_height)}]]

# spares within reach
# A cluster stands at the centre of its cells. Every register must have one within the reach that
# a change in metal only can afford.
set spare_reach_limit 30.0
set clusters [dict create]
set spare_flop_sites {}
set registers {}
foreach inst $cells {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster [list $x $y]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend spare_flop_sites [list $x $y]
    }
  } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend registers [list [$inst getName] $x $y]
  }
}
set cluster_sites {}
dict for {cluster points} $clusters {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend cluster_sites [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc nearest_distance {x y sites} {
  set best 1e9
  foreach site $sites {
    set best [expr {min($best, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
  }
  return $best
}
if {![llength $cluster_sites] || ![llength $spare_flop_sites]} {
  fail "no spare clusters or no spare flops"
} else {
  set worst_cluster [list "" 0.0]
  set worst_flop [list "" 0.0]
  foreach register $registers {
    lassign $register name x y
    set distance [nearest_distance $x $y $cluster_sites]
    if {$distance > [lindex $worst_cluster 1]} {
      set worst_cluster [list $name $distance]
    }
    set distance [nearest_distance $x $y $spare_flop_sites]
    if {$distance > [lindex $worst_flop 1]} {
      set worst_flop [list $name $distance]
    }
  }
  puts [format "check_floorplan: %d spare clusters; worst register to its nearest cluster %.1f um (%s), to its nearest spare flop %.1f um (%s)" \
    [llength $cluster_sites] [lindex $worst_cluster 1] [lindex $worst_cluster 0] [lindex $worst_flop 1] [lindex $worst_flop 0]]
  if {[lindex $worst_cluster 1] > $spare_reach_limit} {
    fail [format "register %s lies %.1f um from the nearest spare cluster, over %.0f um" [lindex $worst_cluster 0] \
      [lindex $worst_cluster 1] $spare_reach_limit]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_floorplan: FAIL $failure"
  }
  exit 1
}
puts [format "check_floorplan: pass (utilization %.1f %%, aspect %.3f, %d macros, %d pins, %d scan chains)" \
  [expr {100 * $utilization}] $aspect [llength $macros] [dict size $placed_pins] $chain_count]
exit 0
