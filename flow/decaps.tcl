# decap cells
# Decaps go into the gaps that the placement leaves, first beside the clock cells, whose edges
# draw the largest current, then everywhere else. Each gap keeps room at its right end for the
# buffers and resized cells of the repairs after global routing (specification, Decap cells), and
# the decaps take the threshold voltage of the cell on their left, so that its implant continues.
set decap_block [ord::get_db_block]
set decap_db [ord::get_db]
set decap_dbu [$decap_block getDbUnitsPerMicron]
set decap_sizes {10 6 4 2 1}
set decap_clock_window [expr {round($decap_clock_window_um * $decap_dbu)}]

# rows and what stands in them
set row_height 0
set row_spans [dict create]
set row_orients [dict create]
foreach row [$decap_block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set occupied [dict create]
foreach inst [$decap_block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  set vt R
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax] $vt]
  }
}

# gaps, each with the threshold voltage on its left
set gaps {}
dict for {y spans} $row_spans {
  set cells [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  foreach span $spans {
    lassign $span row_low row_high
    set position $row_low
    set vt R
    foreach cell $cells {
      lassign $cell low high cell_vt
      if {$high <= $row_low || $low >= $row_high} {
        continue
      }
      if {$low > $position} {
        lappend gaps [list $y $position $low $vt]
      }
      if {$high > $position} {
        set position $high
        set vt $cell_vt
      }
    }
    if {$position < $row_high} {
      lappend gaps [list $y $position $row_high $vt]
    }
  }
}

# gaps beside the clock cells: the core, dfe and ring clock cells, the clock gates and every cell
# that drives a clock net
set clock_boxes {}
foreach inst [$decap_block getInsts] {
  set master [[$inst getMaster] getName]
  set clock_cell [string match ICG* $master]
  foreach pattern $clock_cell_instances {
    if {[string match $pattern [$inst getName]]} {
      set clock_cell 1
    }
  }
  if {!$clock_cell && [regexp {^(BUF|INV|CKINV)} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
  }
  if {$clock_cell} {
    set box [$inst getBBox]
    lappend clock_boxes [list [expr {[$box xMin] - $decap_clock_window}] [expr {[$box yMin] - $row_height}] \
      [expr {[$box xMax] + $decap_clock_window}] [expr {[$box yMax] + $row_height}]]
  }
}
set clock_rows [dict create]
foreach box $clock_boxes {
  lassign $box x0 y0 x1 y1
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    dict lappend clock_rows $y [list $x0 $x1]
  }
}
proc beside_clock {y low high} {
  global clock_rows
  if {![dict exists $clock_rows $y]} {
    return 0
  }
  foreach span [dict get $clock_rows $y] {
    if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
      return 1
    }
  }
  return 0
}

# fill each gap from its left end, clock gaps first
set decap_count 0
set decap_area 0.0
set decap_clock_count 0
set widths [dict create]
foreach vt {R L SL} {
  foreach size $decap_sizes {
    set master [$decap_db findMaster DECAPx${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "decaps: no DECAPx${size}_ASAP7_75t_$vt in the libraries"
    }
    dict set widths $vt $size [list $master [$master getWidth]]
  }
}
foreach pass {clock other} {
  foreach gap $gaps {
    lassign $gap y low high vt
    set clock_gap [beside_clock $y $low $high]
    if {($pass eq "clock") != $clock_gap} {
      continue
    }
    set keep [expr {round(($clock_gap ? $decap_clock_keep_um : $decap_keep_um) * $decap_dbu)}]
    set position $low
    foreach size $decap_sizes {
      lassign [dict get $widths $vt $size] master width
      while {$position + $width + $keep <= $high} {
        set inst [odb::dbInst_create $decap_block $master decap_$decap_count]
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation $position $y
        $inst setPlacementStatus PLACED
        incr decap_count
        incr decap_clock_count $clock_gap
        set decap_area [expr {$decap_area + double($width) * $row_height / ($decap_dbu * $decap_dbu)}]
        set position [expr {$position + $width}]
      }
    }
  }
}
global_connect

set free_area 0.0
foreach gap $gaps {
  lassign $gap y low high
  set free_area [expr {$free_area + double($high - $low) * $row_height / ($decap_dbu * $decap_dbu)}]
}
puts [format "decaps: %d cells, %d beside clock cells, %.0f um2, %.1f %% of the %.0f um2 free in the rows" \
  $decap_count $decap_clock_count $decap_area [expr {100 * $decap_area / $free_area}] $free_area]
