# spare cells
# Clusters of spare gates and scan flops are spread over the cell band between the two macro
# tiers, for later changes in metal only. Every input is tied low through a tie cell of the
# cluster, outputs are left open, and the flops' clock pins are tied too, so no spare joins a
# clock tree. The library has no two-input mux, so AO22x1 stands for one.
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
  SDFHx1_ASAP7_75t_R 2
}
set spare_columns 10
set spare_rows 3
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12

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
if {$band_high - $band_low < 10 * [$spare_block getDbUnitsPerMicron]} {
  error "spares: no cell band between the macro tiers"
}

# clusters on an even grid over the band
set spare_cells {}
set spare_gates {}
set cluster 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {int([$core_box xMin] + ([$core_box xMax] - [$core_box xMin]) * ($column + 0.5) / $spare_columns)}]
    set y [expr {int($band_low + ($band_high - $band_low) * ($row + 0.5) / $spare_rows)}]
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
    incr cluster
  }
}
global_connect

# A flop held by dont_touch stops the tree builder, so only the gates and ties are held.
set_dont_touch $spare_gates
puts "spares: [llength $spare_cells] cells in $cluster clusters over the band from [expr {$band_low / 1000.0}] to [expr {$band_high / 1000.0}] um"
