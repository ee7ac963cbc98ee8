# worst setup paths at SS and hold paths at FF of each mode on the extracted route, by path class
# PATH_CORNER names the corner (SS for setup, FF for hold) and PATH_REPORT the report file.
source flow/load.tcl
source flow/timing_corners.tcl

set corner $::env(PATH_CORNER)
set report_file $::env(PATH_REPORT)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set path_count 400

set ::clock_tree_built 1
set modes [open_corners final [list $corner]]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $reports path_classes_$corner.spef]
write_spef $spef
read_spef $spef
file delete $spef

# class of a path from its two ends
proc path_class {start end} {
  if {[string match "*u_macro*" $start]} {
    return "SRAM read"
  }
  if {[string match "*u_macro*" $end]} {
    return "SRAM write"
  }
  if {[string match "*/SI" $end]} {
    return "scan shift"
  }
  if {[string match "*/ENA" $end]} {
    return "gate enable"
  }
  if {[string match "*stage1_reg*/D" $end]} {
    return "crossing bound"
  }
  if {![string match "*/*" $start] || ![string match "*/*" $end]} {
    return "port"
  }
  if {[string match "u_fft.*" $start] || [string match "u_fft.*" $end] || [string match "*u_butterfly*" $end]} {
    return "butterfly"
  }
  return "other register"
}

proc pin_name {pin} {
  if {[catch {get_full_name $pin} name]} {
    set name [get_name $pin]
  }
  return $name
}

set out [open $report_file w]
puts $out "path classes: $side paths at $corner of every mode, the $path_count worst of each mode classed"
foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$corner
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -scenes $scene]
  set worst [dict create]
  set count [dict create]
  set rows {}
  foreach path_end $ends {
    set start [pin_name [get_property $path_end startpoint]]
    set end [pin_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    dict incr count $class
    if {![dict exists $worst $class]} {
      dict set worst $class [list $slack $start $end]
    }
    if {[llength $rows] < 10} {
      lappend rows [list $slack $class $start $end]
    }
  }
  puts $out ""
  puts $out "mode $mode $corner $side: [llength $ends] paths"
  puts $out "ten worst"
  foreach row $rows {
    lassign $row slack class start end
    puts $out [format "  %8.1f  %-15s %s -> %s" $slack $class $start $end]
  }
  puts $out "worst of each class"
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    puts $out [format "  %-15s %8.1f  %4d of the worst paths  %s -> %s" $class $slack [dict get $count $class] $start $end]
  }

  # each class by its own ends, so that a class outside the worst paths still shows
  puts $out "worst path of each class, found by its ends"
  set macros [get_cells -hierarchical *u_macro]
  set stages [get_pins -hierarchical *stage1_reg*/D]
  set butterflies [get_pins -hierarchical u_fft.u_butterfly*/D]
  set enables [get_pins -hierarchical *_gate.u_cell/ENA]
  foreach {class filter} [list \
      "port in" [list -from [all_inputs]] \
      "port out" [list -to [all_outputs]] \
      "SRAM read" [list -from $macros] \
      "SRAM write" [list -to $macros] \
      "butterfly" [list -to $butterflies] \
      "gate enable" [list -to $enables] \
      "crossing bound" [list -to $stages]] {
    set found [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -scenes $scene {*}$filter]
    if {![llength $found]} {
      puts $out [format "  %-15s none" $class]
      continue
    }
    set path_end [lindex $found 0]
    puts $out [format "  %-15s %8.1f  %s -> %s" $class [get_property $path_end slack] \
      [pin_name [get_property $path_end startpoint]] [pin_name [get_property $path_end endpoint]]]
  }
}
close $out
puts "path_classes: wrote $report_file"
