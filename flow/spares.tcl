# spare cells
# Clusters of spare gates and scan flops are spread over the cell band between the two macro
# tiers, and more follow the logic into the channels between the macros, so that every register
# has a cluster within reach of a change in metal only. Every input is tied low through a tie cell
# of the cluster, outputs are left open, and the flops' clock pins are tied too, so no spare joins
# a clock tree. The library has no two-input mux, so AO22x1 stands for one. XOR2, XNOR2 and MAJ
# build compares and counters in few stages.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_kinds {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  MAJx2_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R 2
}
set spare_columns 10
set spare_rows 3
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12
set spare_micron [$spare_block getDbUnitsPerMicron]

# Channel clusters are placed until every register lies within this radius of a cluster's
# location, which leaves 5 um of the 30 um aim for legalisation to spread the cluster.
set spare_reach 25.0

# the band between the tiers
set core_box [$spare_block getCoreArea]
set band_low [$core_box yMin]
set band_high [$core_box yMax]
set band_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $band_middle} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
if {$band_high - $band_low < 10 * $spare_micron} {
  error "spares: no cell band between the macro tiers"
}

proc spare_cluster {cluster x y} {
  global spare_block spare_db spare_kinds spare_tie spare_tie_fanout spare_cells spare_gates
  set inputs {}
  set index 0
  foreach {master count} $spare_kinds {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $spare_block [$spare_db findMaster $master] spare_${cluster}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      lappend spare_cells $inst
      if {![string match SDF* $master]} {
        lappend spare_gates [$inst getName]
      }
      incr index
    }
  }
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $spare_block [$spare_db findMaster $spare_tie] spare_${cluster}_$index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $spare_block spare_${cluster}_tie_$index]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend spare_cells $tie
    lappend spare_gates [$tie getName]
    incr index
  }
}

# band clusters on an even grid
set spare_cells {}
set spare_gates {}
set spare_sites {}
set cluster 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {int([$core_box xMin] + ([$core_box xMax] - [$core_box xMin]) * ($column + 0.5) / $spare_columns)}]
    set y [expr {int($band_low + ($band_high - $band_low) * ($row + 0.5) / $spare_rows)}]
    spare_cluster $cluster $x $y
    lappend spare_sites [list $x $y]
    incr cluster
  }
}
set band_clusters $cluster

# channel clusters
# The register farthest from every cluster gets the next one, until all lie within reach.
set registers {}
foreach inst [$spare_block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set reach [expr {$spare_reach * $spare_micron}]
set nearest {}
foreach register $registers {
  lassign $register x y
  set distance 1e18
  foreach site $spare_sites {
    lassign $site site_x site_y
    set distance [expr {min($distance, hypot($x - $site_x, $y - $site_y))}]
  }
  lappend nearest $distance
}
while {1} {
  set farthest -1
  set farthest_distance 0
  set i 0
  foreach distance $nearest {
    if {$distance > $farthest_distance} {
      set farthest_distance $distance
      set farthest $i
    }
    incr i
  }
  if {$farthest < 0 || $farthest_distance <= $reach} {
    break
  }
  lassign [lindex $registers $farthest] site_x site_y
  spare_cluster $cluster $site_x $site_y
  lappend spare_sites [list $site_x $site_y]
  incr cluster
  set i 0
  foreach register $registers distance $nearest {
    lassign $register x y
    lset nearest $i [expr {min($distance, hypot($x - $site_x, $y - $site_y))}]
    incr i
  }
}
global_connect

# A flop held by dont_touch stops the tree builder, so only the gates and ties are held.
set_dont_touch $spare_gates
puts [format "spares: %d cells in %d clusters, %d over the band from %.1f to %.1f um and %d in the channels" \
  [llength $spare_cells] $cluster $band_clusters [expr {$band_low / double($spare_micron)}] \
  [expr {$band_high / double($spare_micron)}] [expr {$cluster - $band_clusters}]]
