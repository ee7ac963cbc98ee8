# gatesyn tools/synth.tcl -files LIST -sdc SDC -netlist FILE -reports DIR [-top NAME] [-parameters {NAME VALUE ..}]
#   [-defines {NAME=VALUE ..}] [-stages DIR]
set options [dict create -top astoria_tae -parameters {} -defines {}]
foreach {key value} $argv {
  if {$key ni {-top -files -sdc -netlist -reports -parameters -defines -stages}} {
    error "synth.tcl: unknown option $key"
  }
  dict set options $key $value
}
foreach key {-files -sdc -netlist -reports} {
  if {![dict exists $options $key]} {
    error "synth.tcl: $key is required"
  }
}
set top [dict get $options -top]
set reports [dict get $options -reports]
file mkdir $reports

source flow/settings.tcl
set_thread_count $threads

# libraries
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs $macro_lef
flow_source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# sources
set sources {}
set list_file [open [dict get $options -files]]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $list_file
if {![llength $sources]} {
  error "synth.tcl: no sources in [dict get $options -files]"
}
set rtl_options {}
foreach folder [lsort -unique [lmap source $sources {file dirname $source}]] {
  lappend rtl_options -include $folder
}
foreach {name value} [dict get $options -parameters] {
  lappend rtl_options -parameter $name=$value
}
foreach define [dict get $options -defines] {
  lappend rtl_options -define $define
}
read_rtl -top $top {*}$rtl_options $sources

# registers as written
# Constant and duplicate registers stay, so that the netlist pairs register by register with the
# RTL in the equivalence check and in the sign-off bench, and each register stores its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

# clock cells placed by hand
set kept [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
foreach pattern $clock_cell_instances {
  lappend kept {*}[get_cells -hierarchical -quiet -filter "is_hierarchical == false" $pattern]
}
set kept [lsort -unique $kept]
if {[llength $kept]} {
  set_dont_touch $kept
}
puts "synth.tcl: [llength $kept] hand-placed clock cells kept"

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# inner stages for the equivalence check, which leave the netlist as it is
set stage_options {}
if {[dict exists $options -stages]} {
  file delete -force [dict get $options -stages]
  lappend stage_options -stages [dict get $options -stages]
}
synthesize {*}$stage_options

# results
report_results > $reports/synth_results.txt
report_results
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_delay max -group_path_count 20 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt
write_netlist [dict get $options -netlist]

# threshold voltage share
set counts [dict create R 0 L 0 SL 0 other 0]
set cell_count 0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} {
    dict incr counts $vt
    incr cell_count
  }
}
set share [expr {$cell_count ? double([dict get $counts SL]) / $cell_count : 0.0}]
set vt_file [open $reports/synth_vt.txt w]
puts $vt_file [format "cells %d" $cell_count]
foreach vt {R L SL} {
  puts $vt_file [format "%-3s %7d %5.1f%%" $vt [dict get $counts $vt] [expr {$cell_count ? 100.0 * [dict get $counts $vt] / $cell_count : 0}]]
}
close $vt_file
puts [format "synth.tcl: SLVT share %.1f%% of %d cells" [expr {100 * $share}] $cell_count]
if {$share > $slvt_share_limit} {
  error [format "synth.tcl: SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]
}
