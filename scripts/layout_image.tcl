source flow/settings.tcl

set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)
set image_width [expr {[info exists ::env(LAYOUT_IMAGE_WIDTH)] ? $::env(LAYOUT_IMAGE_WIDTH) : 1800}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# VIEW
# The view is the die and a margin for the pin marks, given explicitly so
# that the scale of the picture is known.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set view_margin 4.0
set view [list [expr {double([$die xMin]) / $dbu - $view_margin}] [expr {double([$die yMin]) / $dbu - $view_margin}] \
               [expr {double([$die xMax]) / $dbu + $view_margin}] [expr {double([$die yMax]) / $dbu + $view_margin}]]
set pixels_per_um [expr {$image_width / ($die_width + 2 * $view_margin)}]

# The supply grid would hide the cells, and fill cells the routing, so
# neither is drawn.
set raw_channel [file tempfile raw_file /tmp/layout_image.png]
close $raw_channel
save_image -area $view -width $image_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $raw_file

# TITLE AND SCALE
# The viewer's picture of a routed die holds too many colours to stay
# under 1 MB. It is framed with a title and a scale bar and written with a
# 256-colour palette.
set stage [file rootname [file tail $def_file]]
set note [format "%s: die %.2f x %.2f um, drawn by the OpenROAD viewer. Supply nets and fill cells are hidden." \
  $def_file $die_width $die_height]
set status [catch {
  exec klayout -z -nc -rx -rd raw_file=$raw_file -rd out_file=$png_file -rd width=$image_width \
    -rd "title=kazoo_dbl layout, stage $stage" -rd "note=$note" -rd pixels_per_um=$pixels_per_um \
    -r scripts/frame_image.py 2>@1
} message]
file delete $raw_file
puts $message
if {$status} {
  error "the picture could not be framed"
}
