source flow/settings.tcl

set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)
set image_width [expr {[info exists ::env(LAYOUT_IMAGE_WIDTH)] ? $::env(LAYOUT_IMAGE_WIDTH) : 1800}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# The supply grid would hide the cells, and fill cells the routing, so
# neither is drawn.
save_image -width $image_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $png_file
