# scan chains by clock leaf
# Sourced by the clock tree stage behind the tree and ahead of the hold repair. Shift hold buffers
# go where a chain steps from one leaf of the tree to a later one, so each chain keeps its flops but
# takes them leaf by leaf, the leaves in the order that the chain first reaches them. Within a leaf
# the order by place stays. The chains are traced from the database, so a rerun of the stage from
# the placed database gives the same order.
source flow/scan_chains.tcl

namespace eval scan_reorder {
  variable block [ord::get_db_block]

  proc driver {net} {
    set iterm [$net getFirstOutput]
    return [expr {$iterm eq "NULL" ? "" : $iterm}]
  }

  proc loaded {net} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    return [expr {[lsearch -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] >= 0}]
  }

  # the flop or port behind a scan input, through the buffers and inverter pairs of placement, whose
  # repair may also use the kit's clock inverters
  proc source_of {net {from_port 0}} {
    set inverted 0
    set cells {}
    while 1 {
      if {[llength [$net getBTerms]] && !$from_port} {
        return [list port [lindex [$net getBTerms] 0] $inverted $cells]
      }
      set source [driver $net]
      if {$source eq ""} {
        error "scan_reorder: scan net [$net getName] has no driver"
      }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        return [list flop $inst $inverted $cells]
      }
      if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
        return [list other $inst $inverted $cells]
      }
      if {[regexp {^(CK)?INV} $master]} {
        set inverted [expr {!$inverted}]
      }
      set from_port 0
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }

  # The scan output's path from its port back to the chain's last flop: the buffer that drives the
  # port, and the cells behind it up to the first net that has another load or is the flop's own
  # output. Only the port buffer is rewired, so the old tail's functional loads keep their drivers;
  # the others serve only the scan output and go. The path keeps its polarity: the port buffer
  # must not invert, and the old path must not have inverted either.
  proc output_path {bterm inverted} {
    set net [$bterm getNet]
    set source [driver $net]
    if {$source eq ""} {
      error "scan_reorder: [$bterm getName] has no driver"
    }
    set port_buffer [$source getInst]
    if {![string match BUF* [[$port_buffer getMaster] getName]]} {
      error "scan_reorder: [$bterm getName] is not driven by a buffer"
    }
    if {$inverted} {
      error "scan_reorder: the path to [$bterm getName] inverts"
    }
    set exclusive {}
    set cell $port_buffer
    while 1 {
      set input ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      set loads [llength [lsearch -all -exact [lmap iterm [$input getITerms] {$iterm isInputSignal}] 1]]
      set source [driver $input]
      if {$source eq "" || $loads != 1 || [llength [$input getBTerms]]} {
        break
      }
      set cell [$source getInst]
      if {[string match SDFH* [[$cell getMaster] getName]]} {
        break
      }
      lappend exclusive [$cell getName]
    }
    return [list $port_buffer $exclusive]
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # buffers and inverters left without loads go, from the scan input back towards the chain
  proc remove_unloaded {names} {
    variable block
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $inst eq ""} {
        return
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output ne "" && $output ne "NULL" && [loaded $output]} {
        return
      }
      odb::dbInst_destroy $inst
      if {$output ne "" && $output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }
}

proc scan_reorder::run {} {
  set dbu [$scan_reorder::block getDefUnits]

  # chains as stitched
  set next [dict create]
  set heads [dict create]
  set tails [dict create]
  foreach inst [$scan_reorder::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    lassign [scan_reorder::source_of $net] kind source inverted cells
    if {$inverted} {
      error "scan_reorder: the scan input of [$inst getName] is inverted on its way"
    }
    switch $kind {
      flop {
        dict set next [$source getName] $inst
      }
      port {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$source getName] -> index]} {
          error "scan_reorder: [$inst getName] takes its scan input from port [$source getName]"
        }
        dict set heads $index $inst
      }
    }
  }
  foreach bterm [$scan_reorder::block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lassign [scan_reorder::source_of [$bterm getNet] 1] kind source inverted cells
      if {$kind ne "flop"} {
        error "scan_reorder: scan_out\[$index\] is not driven from a flop"
      }
      dict set tails $index [list $source [scan_reorder::output_path $bterm $inverted]]
    }
  }

  set chain_lines {}
  set old_links 0
  set new_links 0
  foreach index [lsort -integer [dict keys $heads]] {
    set flops [list [dict get $heads $index]]
    while {[dict exists $next [[lindex $flops end] getName]]} {
      lappend flops [dict get $next [[lindex $flops end] getName]]
    }
    lassign [dict get $tails $index] tail out_cell
    if {[lindex $flops end] ne $tail} {
      error "scan_reorder: chain $index does not end at its scan output"
    }

    # leaves in the order first reached; a synchronizer's stages stay together, first stage ahead
    set leaves {}
    set members [dict create]
    for {set k 0} {$k < [llength $flops]} {incr k} {
      set inst [lindex $flops $k]
      set unit [list $inst]
      if {[string match *stage1_reg* [$inst getName]]} {
        incr k
        lappend unit [lindex $flops $k]
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $members $leaf]} {
        lappend leaves $leaf
      }
      dict lappend members $leaf {*}$unit
    }
    set order {}
    foreach leaf $leaves {
      lappend order {*}[dict get $members $leaf]
    }
    if {[llength $order] != [llength $flops]} {
      error "scan_reorder: chain $index lost flops"
    }
    incr old_links [llength $flops]
    incr new_links [llength $leaves]

    # stitching
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set paths {}
    foreach inst $order {
      set input [$inst findITerm SI]
      lappend paths [lmap cell [lindex [scan_reorder::source_of [$input getNet]] 3] {$cell getName}]
      $input disconnect
    }
    [[lindex $order 0] findITerm SI] connect $head_net
    for {set k 1} {$k < [llength $order]} {incr k} {
      [[lindex $order $k] findITerm SI] connect [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
    }
    # the port's buffer alone stays on the scan output: the cells behind it that serve only the
    # scan output go, and the cells that the old tail shares with its functional loads stay there
    lassign $out_cell port_buffer exclusive
    foreach iterm [$port_buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect [[[lindex $order end] findITerm QN] getNet]
      }
    }
    scan_reorder::remove_unloaded $exclusive
    foreach path $paths {
      scan_reorder::remove_unloaded $path
    }

    set start [scan_reorder::centre [lindex $order 0]]
    set end [scan_reorder::centre [lindex $order end]]
    set kind [expr {$index < 14 ? "core" : ($index == 14 ? "dfe" : "ring")}]
    lappend chain_lines [list $index $kind [llength $order] [expr {[llength $order] % 2}] $start $end \
      [lmap inst $order {$inst getName}]]
  }

  # chain list for the shift test
  write_chain_list $::env(FLOW_RESULTS)/scan_chains.txt flow/scan_reorder.tcl $chain_lines $dbu
  puts "scan_reorder: [llength $chain_lines] chains, $old_links flops taken leaf by leaf in $new_links leaf runs"
}

scan_reorder::run
