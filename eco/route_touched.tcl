source flow/settings.tcl

proc peak_memory_mb {} {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  regexp {VmHWM:\s+(\d+)} $text -> kilobytes
  return [expr {$kilobytes / 1024}]
}

proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# technology and layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

# read back
# A fresh session reads the spliced DEF and writes the database beside it.
if {[info exists ::env(ECO_READ_BACK)]} {
  read_def $::env(ECO_READ_BACK)
  write_db [file rootname $::env(ECO_READ_BACK)].odb
  puts "eco: [file rootname $::env(ECO_READ_BACK)].odb written from $::env(ECO_READ_BACK)"
  exit
}

set out $::env(ECO_OUT)
file mkdir $out
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
}
set_thread_count $threads

set start [clock milliseconds]
read_def $::env(ECO_DEF)
puts "eco: $::env(ECO_DEF) read in [expr {([clock milliseconds] - $start) / 1000.0}] s, peak [peak_memory_mb] MB"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# touched nets
set touched [dict create]
set list [open $::env(ECO_NETS)]
foreach name [split [read $list] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is not in $::env(ECO_DEF)"
  }
  dict set touched $name $net
}
close $list

# layer range
set range $::env(ECO_SIGNAL_LAYERS)
if {![regexp {^(\w+)-(\w+)$} $range -> bottom_layer top_layer]
    || [$tech findLayer $bottom_layer] eq "NULL" || [$tech findLayer $top_layer] eq "NULL"} {
  error "eco: ECO_SIGNAL_LAYERS is '$range', not two routing layers such as M2-M5"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Old wire above the range would be lost from the held masks, so such nets stop the run.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set above {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set layer [[shape_via $shape] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend above $name
      break
    }
  }
}
if {[llength $above] > 0} {
  error "eco: [llength $above] touched nets have wire above $top_layer, which the held masks would lose: [join $above { }]"
}

# held nets
# Every other net becomes special, its wire copied shape by shape into special wiring, so that
# the routers take it as fixed. Regular wire with FIXED status or dont_touch is still moved.
set held_start [clock milliseconds]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  $net setSpecial
  incr held_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via \
        [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
set held_seconds [expr {([clock milliseconds] - $held_start) / 1000.0}]
puts "eco: $held_nets nets held as $held_shapes special shapes in $held_seconds s, peak [peak_memory_mb] MB"

# old wire of the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# routing
set_routing_layers -signal $range -clock $range
global_route -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]

# The held nets' wiring goes to SPECIALNETS, so that only the touched nets carry wiring under NETS.
write_def $out/touched_routing.def

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set summary [open $out/route_summary.txt w]
puts $summary "touched nets [dict size $touched]"
puts $summary "signal layers $range"
puts $summary "threads $threads"
puts $summary "held nets $held_nets"
puts $summary "held shapes $held_shapes"
puts $summary "held conversion s $held_seconds"
puts $summary "router violations $violations"
puts $summary "run time s $seconds"
puts $summary "peak memory MB [peak_memory_mb]"
close $summary
puts "eco: [dict size $touched] touched nets routed on $range, $violations violations, $seconds s"
