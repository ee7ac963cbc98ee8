# clock insertion and skew of the core tree, one corner a session
# CLOCK_STAGE names the database (5_cts, or final, whose routes are extracted), CLOCK_CORNER the
# corner (SS, TT or FF), CLOCK_REPORT the report file and CLOCK_MODES the modes that must appear.
source flow/load.tcl
source flow/timing_corners.tcl

set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set required_modes $::env(CLOCK_MODES)

# budgets in ps
set port_and_mux_limit 110
set tree_limit 270
set insertion_limit 380
set skew_limit 60
set output_register_limit 290
set core_root_pin u_core_clock.u_test_select.u_cell/Y
set sram_hold_margin 15
set sram_offset_limit 250
set output_ports {timing_word[*] timing_valid}

set ::clock_tree_built 1
set modes [open_corners $stage [list $corner]]
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join $reports clock_report_$corner.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# (early late) rise arrival of each clock at a pin
proc rise_arrivals {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set found [dict create]
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [list $early $late]
  }
  return $found
}

# registers that drive the east output ports, through buffers and inverters
proc output_registers {} {
  global output_ports
  set found {}
  foreach port [get_ports $output_ports] {
    set pins [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    while {[llength $pins] == 1} {
      set cell [get_cells -of_objects $pins]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend found [get_full_name $cell]
        break
      }
      if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
        break
      }
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set pins [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
  }
  return [lsort -unique $found]
}

set early_registers [output_registers]
set lines {}
set misses {}
proc judge {name value limit} {
  upvar lines lines misses misses section section
  set verdict [expr {$value <= $limit ? "pass" : "MISS"}]
  lappend lines [format "  %-34s %8.1f ps  limit %5.1f  %s" $name $value $limit $verdict]
  if {$verdict ne "pass"} {
    lappend misses "$section $name [format %.1f $value] over [format %.1f $limit]"
  }
}

foreach mode $required_modes {
  if {$mode ni $modes} {
    lappend misses "$mode: no constraints loaded"
    continue
  }
  set_mode $mode
  set scene ${mode}_$corner

  # the clock that reaches the core root in this mode
  set root [rise_arrivals $core_root_pin $scene]
  if {[dict size $root] != 1} {
    lappend misses "$mode $corner: [dict size $root] clocks reach $core_root_pin"
    continue
  }
  lassign [dict keys $root] clock
  set root_late [lindex [dict get $root $clock] 1]
  set section "$mode $corner $clock"

  # sinks: every register below the root, the mux's own registers aside
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match u_core_clock.* [get_full_name $cell]] && [get_property $cell ref_name] ne $macro_master} {
      lappend sinks $pin
    }
  }
  set latest ""
  set earliest ""
  set tree_sinks 0
  set early_sinks 0
  set insertion -1e9
  set skew_high -1e9
  set skew_low 1e9
  set early_high -1e9
  set early_low 1e9
  foreach pin [lsort -unique $sinks] {
    set name [get_full_name $pin]
    set arrivals [rise_arrivals $name $scene]
    if {![dict exists $arrivals $clock]} {
      lappend misses "$section: no arrival of $clock at $name"
      continue
    }
    lassign [dict get $arrivals $clock] early late
    set middle [expr {($early + $late) / 2.0}]
    if {[get_full_name [get_cells -of_objects $pin]] in $early_registers} {
      incr early_sinks
      set early_high [expr {max($early_high, $late)}]
      set early_low [expr {min($early_low, $late)}]
      continue
    }
    incr tree_sinks
    if {$late > $insertion} {
      set insertion $late
      set latest $name
    }
    if {$middle > $skew_high} {
      set skew_high $middle
    }
    if {$middle < $skew_low} {
      set skew_low $middle
      set earliest $name
    }
  }
  if {!$tree_sinks} {
    lappend misses "$section: no sinks below $core_root_pin"
    continue
  }

  lappend lines "section $mode $corner clock $clock sinks $tree_sinks"
  judge "port and mux (root arrival)" $root_late $port_and_mux_limit
  judge "tree (latest sink after root)" [expr {$insertion - $root_late}] $tree_limit
  judge "insertion (latest sink)" $insertion $insertion_limit
  judge "skew over all sinks" [expr {$skew_high - $skew_low}] $skew_limit
  if {$early_sinks} {
    judge "output registers, latest" $early_high $output_register_limit
    lappend lines [format "  %-34s %8.1f ps  (%d registers)" "output registers, earliest" $early_low $early_sinks]
  } else {
    lappend misses "$section: no output registers found"
  }
  lappend lines "  latest sink   $latest"
  lappend lines "  earliest sink $earliest"

  # SRAM clock pins, a group of their own
  # Each macro's offset is the late arrival of its earliest pin-side register less that of its
  # clock pin. Its minimum is the offset at which the worst hold slack at the macro's inputs would
  # be the margin, which the specification derives from the macro's own shortest data path; it is
  # judged at TT and FF, and reported at SS.
  set offsets {}
  set judged [expr {$corner in {TT FF}}]
  foreach cell [get_cells -filter "ref_name == $macro_master" *] {
    set macro [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
    set arrivals [rise_arrivals [get_full_name $clock_pin] $scene]
    if {![dict exists $arrivals $clock]} {
      lappend misses "$section: no arrival of $clock at $macro/clk"
      continue
    }
    set sram_late [lindex [dict get $arrivals $clock] 1]
    set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
    set register_late {}
    foreach register [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      if {[get_full_name $register] eq "" || ![regexp {^(SDF|DFF)} [get_property $register ref_name]]} {
        continue
      }
      set pin [get_pins -of_objects $register -filter "name == CLK"]
      set register_arrivals [rise_arrivals [get_full_name $pin] $scene]
      if {[dict exists $register_arrivals $clock]} {
        lappend register_late [lindex [dict get $register_arrivals $clock] 1]
      }
    }
    set hold 1e9
    foreach pin $inputs {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
    }
    if {![llength $register_late] || $hold >= 1e9} {
      lappend misses "$section: no pin-side register or hold check of $macro"
      continue
    }
    set offset [expr {[tcl::mathfunc::min {*}$register_late] - $sram_late}]
    set minimum [expr {$offset - ($hold - $sram_hold_margin)}]
    lappend offsets $offset
    set verdict [expr {!$judged ? "reported" : ($offset >= $minimum && $offset <= $sram_offset_limit ? "pass" : "MISS")}]
    lappend lines [format "  sram %-34s clock %6.1f  registers from %6.1f  offset %5.1f  minimum %5.1f  hold %5.1f  %s" \
      $macro $sram_late [tcl::mathfunc::min {*}$register_late] $offset $minimum $hold $verdict]
    if {$verdict eq "MISS"} {
      lappend misses "$section SRAM $macro offset [format %.1f $offset] outside [format %.1f $minimum] to $sram_offset_limit"
    }
  }
  if {[llength $offsets] != 24} {
    lappend misses "$section: [llength $offsets] SRAM offsets, 24 macros"
  } else {
    lappend lines [format "  %-34s %8.1f to %.1f ps" "SRAM offsets" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

set out [open $report_file w]
puts $out "# clock report of $stage at $corner, written by scripts/clock_report.tcl"
puts $out "# insertion is the late arrival from the clock port; skew is taken between the midpoints of early"
puts $out "# and late arrivals, so that the derates do not count as skew"
puts $out [join $lines \n]
foreach miss $misses {
  puts $out "miss: $miss"
}
puts $out "result: [expr {[llength $misses] ? "FAIL, [llength $misses] misses" : "pass"}]"
close $out
puts [join $lines \n]
foreach miss $misses {
  puts "clock_report: miss: $miss"
}
if {[llength $misses]} {
  puts "clock_report: FAIL ($stage $corner)"
  exit 1
}
puts "clock_report: pass ($stage $corner)"
