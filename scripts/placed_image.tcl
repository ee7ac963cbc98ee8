# openroad -exit scripts/placed_image.tcl, with LAYOUT_DEF naming the DEF and LAYOUT_IMAGE the PNG
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(LAYOUT_DEF)

# supply straps hidden, so that the cells show, and with LAYOUT_NETS at 0 the signal wires too
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(LAYOUT_NETS)] && !$::env(LAYOUT_NETS)} {
  foreach kind {Signal Clock} {
    lappend options -display_option [list Nets/$kind false]
  }
  lappend options -display_option [list {Instances/Physical/Fill cell} false]
}
# With LAYOUT_DIE at 1 the picture spans exactly the die, so that marks can be drawn on it later.
if {[info exists ::env(LAYOUT_DIE)] && $::env(LAYOUT_DIE)} {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lappend options -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $units}
  }]
}
save_image -width 1600 {*}$options $::env(LAYOUT_IMAGE)
