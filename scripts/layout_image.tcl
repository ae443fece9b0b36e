source flow/settings.tcl

set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# The supply grid would hide the cells, so only signal wires are drawn.
save_image -width 1800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $png_file
