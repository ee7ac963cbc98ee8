# openroad -exit scripts/placed_image.tcl, with LAYOUT_DEF naming the DEF and LAYOUT_IMAGE the PNG
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(LAYOUT_DEF)

# supply straps hidden, so that the cells show
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
