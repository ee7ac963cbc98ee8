# hand-off views of the routed block
# One session a corner (HANDOFF_CORNER), since a session with several corners loaded writes the fast
# view with slow delays. Each mode gets its timing reports and a timing view at that corner. The slow
# session also writes the LEF abstract and the netlists, and the typical one the IR drop of both rails.
source flow/load.tcl
source flow/timing_corners.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set_thread_count $::env(HANDOFF_THREADS)
file mkdir $out/reports $work

# libraries, layout and scenes
# Every scene exists before the parasitics are read, since read_spef annotates only the scenes
# that are defined at that time.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $results/final.odb

set ::clock_tree_built 1
set modes {}
foreach entry $::env(FLOW_SDC) {
  lassign [split $entry =] mode file
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
  lappend modes $mode
}
set_wire_values
read_spef $results/final.spef

# sign-off constraints
# They are read behind the parasitics, so that the port budgets count from the routed tree.
foreach entry $::env(FLOW_SDC) {
  lassign [split $entry =] mode file
  read_sdc -mode $mode $file
  write_sdc -mode $mode $work/${mode}_$corner.sdc
}

# view constraints
# The views are written from each mode's constraints without the driving cell of the ports
# (BUFx4), so that an input arc holds the block's own pin capacitance and delay, and the top level
# adds its real driver. Every input gets an ideal edge. The arcs are tables over the slew at the
# port itself, so the top level looks up its own slew in them. Each view scene is made after the
# sign-off constraints, which read faster with fewer scenes, and gets the parasitics of its own.
set view_slew 0
foreach mode $modes {
  set source [open $work/${mode}_$corner.sdc]
  set target [open $work/${mode}_view_$corner.sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  puts $target "set_input_transition $view_slew \[all_inputs\]"
  close $source
  close $target
  set_mode ${mode}_view
  define_scene ${mode}_view_$corner -mode ${mode}_view -liberty [corner_libs $corner]
  read_spef -corner ${mode}_view_$corner $results/final.spef
  read_sdc -mode ${mode}_view $work/${mode}_view_$corner.sdc
}

# The timing model's header gives the typical conditions at every corner; each view takes the
# nominal process, temperature and supply of its corner's cell libraries, so that a top level
# reading it beside them sees one set of conditions.
proc corner_conditions {corner} {
  set channel [open [lindex [corner_libs $corner] 0] rb]
  if {[string match *.gz [lindex [corner_libs $corner] 0]]} {
    zlib push gunzip $channel
  }
  set text [read $channel 20000]
  close $channel
  set conditions {}
  foreach name {nom_process nom_temperature nom_voltage} {
    if {![regexp "\\m$name\\s*:\\s*(\[-0-9.\]+)" $text match value]} {
      error "handoff: no $name in the $corner libraries"
    }
    dict set conditions $name $value
  }
  return $conditions
}

proc set_view_conditions {file conditions} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach name {nom_process nom_temperature nom_voltage} {
    set value [dict get $conditions $name]
    if {![regsub "\\m$name : \[-0-9.\]+;" $text "$name : $value;" text]} {
      error "handoff: no $name line in $file"
    }
  }
  set volts [dict get $conditions nom_voltage]
  if {![regsub {voltage_map\("VDD", [0-9.]+\);} $text "voltage_map(\"VDD\", $volts);" text]} {
    error "handoff: no VDD voltage_map line in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

set view_conditions [corner_conditions $corner]
foreach mode $modes {
  set_mode ${mode}_view
  write_timing_model -scene ${mode}_view_$corner -library_name astoria_tae_${mode}_$corner \
    -cell_name astoria_tae $out/astoria_tae_${mode}_$corner.lib
  set_view_conditions $out/astoria_tae_${mode}_$corner.lib $view_conditions
}

# timing reports
# Port slacks are taken by group from report_checks, because a port's slack property holds the
# worst over every scene of the session.
set port_groups {
  "west samples"      from {sample_data[*] sample_valid sample_symbol_start}
  "east strobes"      from {slot_strobe timing_ready}
  "east timing word"  to   {timing_word[*] timing_valid}
  "north ring in"     from {ring_in[*]}
  "north ring out"    to   {ring_out[*]}
  "scan in"           from {scan_in[*] scan_enable}
  "scan out"          to   {scan_out[*]}
  "resets"            from {core_reset_n dfe_reset_n ring_reset_n}
}

proc worst_group_slack {scene direction ports side} {
  with_output_to_variable text {
    report_checks -$direction [get_ports $ports] -path_delay $side -scenes $scene -format end
  }
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [format %.1f $worst]
}

foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$corner
  set report [open $out/reports/timing_${mode}_$corner.txt w]
  puts $report "timing of astoria_tae, $mode at $corner, from the routed database and its SPEF (ps)\n"

  puts $report [format "%-10s %10s %10s" check WNS TNS]
  foreach side {max min} label {setup hold} {
    puts $report [format "%-10s %10.1f %10.1f" $label [worst_slack -$side -scene $scene] \
      [total_negative_slack -$side -scene $scene]]
  }

  puts $report "\nport budgets, worst slack of each group (- where no path is timed)"
  puts $report [format "%-18s %-7s %6s %10s %10s" group ports count setup hold]
  foreach {group direction patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    puts $report [format "%-18s %-7s %6d %10s %10s" $group [expr {$direction eq "from" ? "input" : "output"}] \
      [llength $ports] [worst_group_slack $scene $direction $patterns max] \
      [worst_group_slack $scene $direction $patterns min]]
  }

  with_output_to_variable clocks {
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -setup -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
  }
  puts $report "\nclock insertion and skew\n$clocks"

  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -scenes $scene -format end
    report_checks -path_delay min -group_path_count 10 -scenes $scene -format end
    report_checks -path_delay max -group_path_count 1 -scenes $scene -fields {slew capacitance} -digits 1
    report_checks -path_delay min -group_path_count 1 -scenes $scene -fields {slew capacitance} -digits 1
  }
  puts $report "worst paths of each path group\n$paths"
  close $report
}

# abstract and netlists
# The abstract blocks M1 to M7 over the whole block, where signals and the lower grid run, and
# leaves M8 and M9 open between the supply straps, which are its VDD and VSS pins, so that the
# top level can run its own grid there.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set physical_cells {FILLER* DECAP* TAPCELL*}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $work/astoria_tae_abstract.lef
  set source [open $work/astoria_tae_abstract.lef]
  set target [open $out/astoria_tae.lef w]
  set obstruction 0
  set keep 1
  foreach line [split [string trimright [read $source]] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
      set keep 1
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in $obstruction_layers}]
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target

  write_verilog -remove_cells $physical_cells $out/astoria_tae.v
  write_verilog -include_pwr_gnd $out/astoria_tae_physical.v

  # contents and caveats
  set counts [dict create FILLER 0 DECAP 0 TAPCELL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach kind [dict keys $counts] {
      if {[string match $kind* $master]} {
        dict incr counts $kind
      }
    }
  }
  set fill_rules [glob -nocomplain $platform_dir/*fill*.json]
  set readme [open $out/README.txt w]
  puts $readme "astoria_tae hand-off views, written by make handoff from the routed database

astoria_tae.gds               layout, with the kit's cell layouts
astoria_tae.def               routed database as DEF
astoria_tae.odb               routed database in the router's own format
astoria_tae.lef               abstract: outline, pins, VDD and VSS straps on M8 and M9, M1 to M7 blocked
astoria_tae.v                 netlist without fillers, decaps and taps
astoria_tae_physical.v        netlist with every cell and the supply connections
astoria_tae.spef              parasitics of the routed nets
astoria_tae_MODE.sdc          constraints of each mode in one file, for a plain timing session
astoria_tae_MODE_CORNER.lib   timing view of each mode at SS, TT and FF
pin_order.csv                 pins: direction, side, layer, position and clock in each mode
reports/                      timing of each mode and corner, power, IR drop of VDD and VSS

The layout holds [dict get $counts FILLER] fillers, [dict get $counts TAPCELL] tap cells and\
 [dict get $counts DECAP] decap cells."
  if {![llength $fill_rules]} {
    puts $readme "The platform has no metal fill rule set, so the GDS holds no metal fill."
  }
  puts $readme "The extraction has one rule set, so one SPEF serves the SS, TT and FF views.
The views are written without the BUFx4 that the constraints put on every input. Their arcs are
tables over the slew at the port, and the constraints of the views give every input an ideal edge
(set_input_transition $view_slew). The views leave out the path exceptions given with -to or
-through, such as the bounds of the clock domain crossings, so they time those paths tighter than
the constraints do.
The constraints take their port budgets from the register nearest each clock's mean arrival in
this layout at SS, named in each file."
  close $readme
}

# static IR drop of both rails
# Each rail is fed over the whole of its M9 pins, as squares of the strap width set edge to edge,
# which stands for a top level that holds the straps at the supply. The hand-off has no simulation
# of its own, so every net switches at 0.1 a cycle of the fastest clock. The M8 and M9 resistances
# are those of set_wire_values.
set ir_mode mode_a
set supply_voltage 0.7
set activity 0.1

proc write_sources {net file volts} {
  set block [ord::get_db_block]
  set sources [open $file w]
  set count 0
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set width [expr {([$box xMax] - [$box xMin]) / 1000.0}]
        set top [expr {[$box yMax] / 1000.0}]
        for {set y [expr {[$box yMin] / 1000.0 + $width / 2}]} {$y + $width / 2 <= $top} {set y [expr {$y + $width}]} {
          puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $volts]
          incr count
        }
      }
    }
  }
  close $sources
  return $count
}

if {$corner eq "TT"} {
  set_mode $ir_mode
  set scene ${ir_mode}_$corner
  set_power_activity -global -activity $activity
  set_power_activity -input -activity $activity
  with_output_to_variable power { report_power -scene $scene }
  set report [open $out/reports/power_$scene.txt w]
  puts $report "power of astoria_tae, $ir_mode at $corner, activity $activity on every net\n$power"
  close $report
  foreach net {VDD VSS} volts [list $supply_voltage 0] {
    set count [write_sources $net $work/$net.vsrc $volts]
    set_pdnsim_net_voltage -net $net -voltage $volts
    with_output_to_variable drop {
      analyze_power_grid -net $net -corner $scene -vsrc $work/$net.vsrc -voltage_file $work/${net}_voltage.csv
    }
    set report [open $out/reports/ir_$net.txt w]
    puts $report "static IR drop of $net, $ir_mode at $corner, $count sources on its M9 pins\n$drop"
    close $report
  }
}
puts "handoff: views of [llength $modes] modes at $corner written to $out"
