source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE AND ROWS
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# M2 carries seven tracks a row at the cells' pin heights, not a plain pitch.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
foreach layer {M8 M9} {
  make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# MACROS
proc find_macros {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp $pattern [$inst getName] -> first second]} {
      lappend found [list $first $second [$inst getName]]
    }
  }
  return $found
}

proc place_and_fix {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macro %-52s %-4s at %8.3f %8.3f" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

set line_buffer_macros [find_macros $block fakeram_256x64 {g_bank\W*(\d+)\W*\.?g_slice\W*(\d+)}]
set grid_macros {}
foreach half {even odd} {
  foreach entry [find_macros $block fakeram_256x128 "(u_ram_)($half)\\M"] {
    lappend grid_macros [list $half [lindex $entry 2]]
  }
}
if {[llength $line_buffer_macros] != 12 || [llength $grid_macros] != 2} {
  error "expected 12 line-buffer and 2 grid macros, found [llength $line_buffer_macros] and [llength $grid_macros]"
}

set lb_master [[ord::get_db] findMaster fakeram_256x64]
set lb_width  [expr {double([$lb_master getWidth]) / $dbu}]
set lb_height [expr {double([$lb_master getHeight]) / $dbu}]
set grid_master [[ord::get_db] findMaster fakeram_256x128]
set grid_width  [expr {double([$grid_master getWidth]) / $dbu}]
set pair_width  [expr {2 * $lb_width + $macro_channel}]

# Banks 0 and 1 stand on the north edge and banks 2 and 3 on the south,
# slices in order, so that macro 3b+s sits at place (3b+s) mod 6 of its
# edge. The western macro of a pair is mirrored so that both face the
# channel. The north row is also flipped, which brings the clock and
# address pins (at the top of an unflipped macro) next to the band.
set south_y $core_y0
set north_y [expr {$core_y1 - $lb_height}]
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $line_buffer_macros]] {
  lassign $entry bank slice name
  set place [expr {(3 * $bank + $slice) % 6}]
  set pair [expr {$place / 2}]
  set east_side [expr {$place % 2}]
  set x [expr {$core_x0 + $pair * $pair_width + $east_side * ($lb_width + $macro_channel)}]
  if {$bank < 2} {
    set orientation [expr {$east_side ? "MX" : "R180"}]
    place_and_fix $name $x $north_y $orientation
  } else {
    set orientation [expr {$east_side ? "R0" : "MY"}]
    place_and_fix $name $x $south_y $orientation
  }
}
set line_buffer_east [expr {$core_x0 + $line_buffer_pairs * $pair_width}]

# Grid pair on the south edge: even node rows west, odd node rows east
foreach entry $grid_macros {
  lassign $entry half name
  if {$half eq "even"} {
    place_and_fix $name $line_buffer_east $south_y MY
  } else {
    place_and_fix $name [expr {$line_buffer_east + $grid_width + $macro_channel}] $south_y R0
  }
}

# KEEP-OUT
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
set keepout_cx [expr {$keepout_x_fraction * $die_width}]
set keepout_cy [expr {$keepout_y_fraction * $die_height}]
set keepout_x0 [snap_down [expr {$keepout_cx - $keepout_size / 2}] $core_x0 $site_width]
set keepout_x1 [snap_up   [expr {$keepout_cx + $keepout_size / 2}] $core_x0 $site_width]
set keepout_y0 [snap_down [expr {$keepout_cy - $keepout_size / 2}] $core_y0 $row_height]
set keepout_y1 [snap_up   [expr {$keepout_cy + $keepout_size / 2}] $core_y0 $row_height]
puts [format "keep-out %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

set keepout_box [list [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
                      [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]
lassign $keepout_box kx0 ky0 kx1 ky1
odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}$keepout_box
}

# Rows are split around the keep-out, so that no rail or tap enters it. One
# more row above and below goes too, because the rail on a row boundary
# would lie half inside, and the sides keep a small gap to the blockage.
set cut_box [list [expr {$kx0 - round($keepout_row_gap * $dbu)}] [expr {$ky0 - round($row_height * $dbu)}] \
                  [expr {$kx1 + round($keepout_row_gap * $dbu)}] [expr {$ky1 + round($row_height * $dbu)}]]
lassign $cut_box cx0 cy0 cx1 cy1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $cy1 || [$box yMax] <= $cy0 || [$box xMax] <= $cx0 || [$box xMin] >= $cx1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set x_min [$box xMin]
  set x_max [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($cx0 - $x_min) / $spacing}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x_min $y $orient HORIZONTAL $west_sites $spacing
  }
  set east_sites [expr {($x_max - $cx1) / $spacing}]
  if {$east_sites > 0} {
    set east_x [expr {$x_max - $east_sites * $spacing}]
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
  }
}

# CHANNELS
# Pin channels carry no cells. Their buffers go to the mouths, in the band.
proc add_blockage {block dbu x0 y0 x1 y1} {
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  puts [format "channel blockage %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
}
set grid_height [expr {double([$grid_master getHeight]) / $dbu}]
for {set pair 0} {$pair < $line_buffer_pairs} {incr pair} {
  set x0 [expr {$core_x0 + $pair * $pair_width + $lb_width}]
  set x1 [expr {$x0 + $macro_channel}]
  add_blockage $block $dbu $x0 $south_y $x1 [expr {$south_y + $lb_height}]
  add_blockage $block $dbu $x0 $north_y $x1 $core_y1
}
set x0 [expr {$line_buffer_east + $grid_width}]
add_blockage $block $dbu $x0 $south_y [expr {$x0 + $macro_channel}] [expr {$south_y + $grid_height}]

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $row_halo -halo_width_y $row_halo \
  -row_min_width $row_min_width

# PINS
proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# The pin plan gives every signal pin its edge, layer, place along the edge
# (the centre) and size, so that the layout keeps the pins of release 1.1.
# Without a plan the pins are placed afresh.
set pin_plan [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : ""}]

proc read_pin_plan {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set header {name edge layer place_um width_um depth_um}
  set pins {}
  set seen_header 0
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line ","]
    if {!$seen_header} {
      if {$fields ne $header} {
        error "$path:$number: the header is not [join $header ,]"
      }
      set seen_header 1
      continue
    }
    if {[llength $fields] != 6} {
      error "$path:$number: [llength $fields] fields, not 6"
    }
    lassign $fields name edge layer place width depth
    if {$edge ni {north south east west}} {
      error "$path:$number: edge $edge is none of north, south, east and west"
    }
    foreach value [list $place $width $depth] {
      if {![string is double -strict $value] || $value < 0} {
        error "$path:$number: $value is not a length in microns"
      }
    }
    lappend pins [list $name $edge $layer $place $width $depth]
  }
  if {!$seen_header} {
    error "$path holds no header"
  }
  return $pins
}

if {$pin_plan ne ""} {
  set pins [read_pin_plan $pin_plan]
  set planned {}
  foreach pin $pins {
    lappend planned [lindex $pin 0]
  }
  set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
  if {[lsort -unique $planned] ne $ports || [llength $planned] != [llength $ports]} {
    error "$pin_plan plans [llength $planned] pins, the netlist has [llength $ports] ports, and the names differ"
  }

  # The centre lies half the depth inside the die edge.
  set die [$block getDieArea]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]
  foreach pin $pins {
    lassign $pin name edge layer place width depth
    switch $edge {
      north { set location [list $place [expr {$die_y1 - $depth / 2}]] }
      south { set location [list $place [expr {$depth / 2}]] }
      east  { set location [list [expr {$die_x1 - $depth / 2}] $place] }
      west  { set location [list [expr {$depth / 2}] $place] }
    }
    set size [expr {$edge in {north south} ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  puts "pins placed from $pin_plan: [llength $pins]"
} else {
  # Core scan ports start above seven equal strips of the die, and the ring
  # chain's join the clocks, resets and ring east of the line buffer. The
  # stitching step later moves each pair above its chain's ends.
  set core_chains [expr {$scan_chain_count - 1}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set x [expr {($chain + 0.5) * $die_width / $core_chains}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical \
      -location [list [expr {$x - 1.0}] $die_height] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
      -location [list [expr {$x + 1.0}] $die_height] -force_to_die_boundary
  }

  set band_y0 [expr {$south_y + $lb_height}]
  set band_y1 $north_y
  set west_names  [port_names $block $west_pins]
  set east_names  [port_names $block $east_pins]
  set north_names {}
  foreach name [port_names $block $north_pins] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] || $chain == $scan_ring_chain} {
      lappend north_names $name
    }
  }
  set_io_pin_constraint -pin_names $west_names -region [format "left:%.3f-%.3f" $band_y0 $band_y1]
  set_io_pin_constraint -pin_names $east_names -region [format "right:%.3f-%.3f" $band_y0 $band_y1]
  set_io_pin_constraint -pin_names $north_names \
    -region [format "top:%.3f-%.3f" [expr {$line_buffer_east + $pin_corner_avoidance}] \
      [expr {$die_width - $pin_corner_avoidance}]]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_avoidance
}

# REPORT
puts "rows after cutting: [llength [$block getRows]]"
report_design_area

write_db $design_dir/2_1_floorplan.odb
