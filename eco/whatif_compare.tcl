source eco/edit.tcl

set count_register u_capture.sample_index
set prefix_register u_capture.symbol_prefix
if {[info exists ::env(ECO_PREFIX_REGISTER)]} {
  set prefix_register $::env(ECO_PREFIX_REGISTER)
}
set width 9
regexp {^\w+-(\w+)$} $::env(ECO_SIGNAL_LAYERS) -> top_layer
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]

# registers
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach base [list $count_register $prefix_register] {
    if {[string first $base\[ $name] == 0 && [regexp {^[^\[]*\[([0-9]+)\]\$} $name -> bit] && $bit < $width} {
      dict set registers $base $bit $inst
    }
  }
}
foreach base [list $count_register $prefix_register] {
  for {set bit 0} {$bit < $width} {incr bit} {
    if {![dict exists $registers $base $bit]} {
      eco_error "no register $base\[$bit\]"
    }
  }
}
if {$failures} {
  exit 1
}

proc register {base bit} {
  return [dict get $::registers $base $bit]
}

proc centre_of {base} {
  set x 0
  set y 0
  for {set bit 0} {$bit < $::width} {incr bit} {
    lassign [eco_centre [register $base $bit]] bit_x bit_y
    incr x $bit_x
    incr y $bit_y
  }
  return [list [expr {$x / $::width}] [expr {$y / $::width}]]
}

# the clusters nearest to the count and to the prefix registers
set count_cluster [lindex [eco_nearest_clusters [centre_of $count_register]] 0 0]
foreach row [eco_nearest_clusters [centre_of $prefix_register]] {
  if {[lindex $row 0] ne $count_cluster} {
    set prefix_cluster [lindex $row 0]
    break
  }
}
set sites [eco_clusters]
set handle [open $out/register_distances.txt w]
puts $handle [format "%-28s %12s %12s" register "cluster $count_cluster" "cluster $prefix_cluster"]
foreach base [list $count_register $prefix_register] {
  for {set bit 0} {$bit < $width} {incr bit} {
    set location [eco_centre [register $base $bit]]
    set row [format "%-28s %9.1f um %9.1f um" "$base\[$bit\]" \
      [eco_distance $location [dict get $sites $count_cluster]] [eco_distance $location [dict get $sites $prefix_cluster]]]
    puts $handle $row
    puts "eco_edit: distance $row"
  }
}
close $handle

# both polarities of each bit
# A register drives only QN. The true value comes from the least loaded inverter on QN, or else
# from a spare inverter of the nearest cluster with one left. A net whose old wire reaches above
# the top ECO layer cannot take a new pin.
proc polarities {base bit label} {
  set qn [[[register $base $bit] findITerm QN] getNet]
  set true ""
  set fanout 1e9
  foreach iterm [$qn getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [eco_wire_level $output] <= $::top_level && [llength [$output getITerms]] < $fanout} {
      set true [$output getName]
      set fanout [llength [$output getITerms]]
    }
  }
  if {[eco_wire_level $qn] > $::top_level} {
    eco_error "the QN net of $base\[$bit\], [$qn getName], has wire above $::top_layer"
  }
  if {$true eq ""} {
    set true eco_${label}_$bit
    eco_spare [eco_take_nearest [eco_centre [register $base $bit]] INVx2] "$label\[$bit\], true" \
      A [$qn getName] Y $true
  }
  return [list [$qn getName] $true]
}

for {set bit 0} {$bit < $width} {incr bit} {
  lassign [polarities $count_register $bit count] count_inverted($bit) count_true($bit)
  lassign [polarities $prefix_register $bit prefix] prefix_inverted($bit) prefix_true($bit)
}

# carry chains
# The compare is the carry out of count + ~prefix + 1. Since the majority of the complements is
# the complement of the majority, a stage on the inverted carry takes ~count and prefix. A chain
# starts from a constant carry, as a NAND2 of the complements where that carry is 1 on the
# chain's side and a NOR2 where it is 0. AO22 and AOI22 take x + y from a NAND2 of the
# complements, OAI22 takes xy from a NOR2 of them, and AOI22 and OAI22 flip the carry.
proc operands {bit inverted} {
  set true [list $::count_true($bit) $::prefix_inverted($bit)]
  set complements [list $::count_inverted($bit) $::prefix_true($bit)]
  if {$inverted} {
    return [concat $complements $true]
  }
  return [concat $true $complements]
}

# the first stage of a chain names its side, the others their cell
proc chain {name carry_in stages} {
  set carry ""
  foreach {bit role cell} $stages {
    set cluster [set ::${role}_cluster]
    set output eco_${name}_carry_[expr {$bit + 1}]
    if {$carry eq ""} {
      set inverted [expr {$cell eq "inverted"}]
      set cell [expr {($carry_in ^ $inverted) ? "NAND2" : "NOR2"}]
    }
    set side [expr {$inverted ? "inverted" : "true"}]
    if {$cell in {AOI22 OAI22}} {
      set side [expr {$inverted ? "true" : "inverted"}]
    }
    set label "$name carry [expr {$bit + 1}], $side"
    lassign [operands $bit $inverted] x y x_complement y_complement
    switch $cell {
      NAND2 - NOR2 {
        eco_spare [eco_take $cluster ${cell}x1] $label A $x_complement B $y_complement Y $output
      }
      MAJx2 {
        eco_spare [eco_take $cluster MAJx2] $label A $x B $y C $carry Y $output
      }
      AO22 - AOI22 {
        set either eco_${name}_either_$bit
        eco_spare [eco_take $cluster NAND2x1] "$name bit $bit either" A $x_complement B $y_complement Y $either
        eco_spare [eco_take $cluster ${cell}x1] $label A1 $x A2 $y B1 $carry B2 $either Y $output
      }
      OAI22 {
        set both eco_${name}_both_$bit
        eco_spare [eco_take $cluster NOR2x1] "$name bit $bit both" A $x_complement B $y_complement Y $both
        eco_spare [eco_take $cluster OAI22x1] $label A1 $x A2 $y B1 $carry B2 $both Y $output
      }
      default {
        eco_error "no carry stage of cell $cell"
      }
    }
    set inverted [expr {$side eq "inverted"}]
    set carry $output
  }
  return [list $carry $inverted]
}

# Carry select: bits 6 to 8 run twice, from a carry of 0 and of 1, beside the low chain, which
# keeps the longest path to seven stages.
lassign [chain low 1 {
  0 count inverted
  1 count AOI22
  2 count AO22
  3 count OAI22
  4 count MAJx2
  5 count MAJx2
}] low low_inverted
lassign [chain high0 0 {
  6 prefix inverted
  7 prefix MAJx2
  8 prefix MAJx2
}] high0 high0_inverted
lassign [chain high1 1 {
  6 prefix inverted
  7 prefix AOI22
  8 prefix OAI22
}] high1 high1_inverted
if {$low_inverted != $high0_inverted || $low_inverted != $high1_inverted} {
  eco_error "the chains end on different polarities"
}

# The carry out is high0 + low high1, since high0 implies high1, and on the inverted carries
# ~high0 (~low + ~high1).
set cluster $prefix_cluster
set compare eco_compare
if {$low_inverted} {
  eco_spare [eco_take $cluster AO22x1] "count < prefix" A1 $high0 A2 $low B1 $high0 B2 $high1 Y $compare
} else {
  eco_spare [eco_take $cluster AO22x1] "count >= prefix" A1 $low A2 $high1 B1 $high0 B2 $high0 Y $compare
}

# compare flop
# It takes the compare on D, keeps SI and SE tied and QN open, and joins no scan chain.
set flop [eco_take $cluster SDFHx1]
lassign [eco_nearest_leaf $flop [[register $count_register 0] getName] $top_level] leaf leaf_distance
eco_spare $flop [expr {$low_inverted ? "count >= prefix on QN" : "count >= prefix"}] CLK $leaf D $compare
puts [format "eco_edit: %s clocked from %s, %.1f um from its nearest sink" $flop $leaf $leaf_distance]

foreach row $spare_rows {
  puts "eco_edit: spare [join $row { }]"
}
eco_write
