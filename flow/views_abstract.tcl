source flow/settings.tcl
set_thread_count $thread_count

set views_dir $::env(VIEWS_DIR)
set raw_lef $views_dir/checks/abstract_raw.lef
set lef_file $views_dir/$design_name.lef
set keepout_file $views_dir/checks/keepout.txt

read_db $design_dir/$::env(FINAL_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# A via counts on its lower metal layer.
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {[string match *dbSBox $shape] ? [$shape getBlockVia] : [$shape getVia]}]
  }
  return [[$via getBottomLayer] getName]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# NETLISTS
write_verilog -remove_cells $filler_masters $views_dir/$design_name.v
write_verilog -include_pwr_gnd -remove_cells $filler_masters $views_dir/$design_name.pg.v

# KEEP-OUT
# The floorplan left one routing obstruction on each keep-out layer, all of
# the same box.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $keepout_layers || [dict exists $keepout $layer]} {
    error "routing obstruction on $layer beside the keep-out's own"
  }
  dict set keepout $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[lsort [dict keys $keepout]] ne [lsort $keepout_layers]} {
  error "keep-out obstructions on [lsort [dict keys $keepout]], expected on [lsort $keepout_layers]"
}
set keepout_box [lsort -unique [dict values $keepout]]
if {[llength $keepout_box] != 1} {
  error "keep-out obstructions differ between layers: $keepout_box"
}
lassign [lindex $keepout_box 0] kx0 ky0 kx1 ky1
puts [format "keep-out %s %s %s %s" [microns $kx0] [microns $ky0] [microns $kx1] [microns $ky1]]

# The abstract leaves the box open on the keep-out layers, so the layout
# must hold nothing there: no cell, supply shape or signal wire.
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [shape_layer $box]
      if {$layer in $keepout_layers && [overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        lappend intruders "[$net getName] supply shape on $layer"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || ![overlaps [$wire getBBox] $kx0 $ky0 $kx1 $ky1]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [shape_layer $shape]
    if {$layer in $keepout_layers && [overlaps $shape $kx0 $ky0 $kx1 $ky1]} {
      lappend intruders "[$net getName] wire on $layer"
    }
  }
}
if {[llength $intruders]} {
  puts [join [lrange $intruders 0 19] "\n"]
  error "[llength $intruders] shapes lie in the keep-out on $keepout_layers"
}

set keepout_channel [open $keepout_file w]
puts $keepout_channel "[microns $kx0] [microns $ky0] [microns $kx1] [microns $ky1] $keepout_layers"
close $keepout_channel

# ABSTRACT
# The router's abstract gives the outline and the signal pins. Its supply
# pins hold only the M9 straps and its obstructions cover every layer over
# the whole die, so both are written again below.
write_abstract_lef -bloat_occupied_layers $raw_lef

# SUPPLY PINS
# Every M8 and M9 strap is a pin of its net, so that the chip's bumps and
# mesh join the block anywhere on them.
set supply_pins {}
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict lappend rects $layer [format "        RECT  %s %s %s %s ;" \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  if {[lsort [dict keys $rects]] ne {M8 M9}} {
    error "$net_name has straps on [lsort [dict keys $rects]], expected on M8 and M9"
  }
  lappend supply_pins "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer {M8 M9} {
    lappend supply_pins "      LAYER $layer ;" {*}[dict get $rects $layer]
  }
  lappend supply_pins "    END" "  END $net_name"
  puts "$net_name pins: [llength [dict get $rects M8]] M8 and [llength [dict get $rects M9]] M9 straps"
}

# OBSTRUCTIONS
# Every signal layer, up to the top routing layer, is covered over the
# whole die, except the keep-out box on the keep-out layers, where the chip
# places its sensor and monitor.
set signal_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend signal_layers [$layer getName]
    if {[$layer getName] eq $max_routing_layer} {
      break
    }
  }
}
set x0 [microns [$die xMin]]
set y0 [microns [$die yMin]]
set x1 [microns [$die xMax]]
set y1 [microns [$die yMax]]
lassign [lmap value [list $kx0 $ky0 $kx1 $ky1] { microns $value }] hole_x0 hole_y0 hole_x1 hole_y1
set obstructions {"  OBS"}
foreach layer $signal_layers {
  lappend obstructions "    LAYER $layer ;"
  if {$layer in $keepout_layers} {
    set rects [list $x0 $y0 $x1 $hole_y0  $x0 $hole_y1 $x1 $y1  $x0 $hole_y0 $hole_x0 $hole_y1  $hole_x1 $hole_y0 $x1 $hole_y1]
  } else {
    set rects [list $x0 $y0 $x1 $y1]
  }
  foreach {rect_x0 rect_y0 rect_x1 rect_y1} $rects {
    lappend obstructions "      RECT  $rect_x0 $rect_y0 $rect_x1 $rect_y1 ;"
  }
}
lappend obstructions "  END"

# The raw abstract is copied, without its supply pins and obstructions, and
# the new ones go in before the end of the macro.
set raw_channel [open $raw_lef]
set raw_lines [split [read $raw_channel] "\n"]
close $raw_channel
set lines [list "# Generated by flow/views_abstract.tcl from the final routed layout. Do not edit."]
set skip_to ""
set macro_ended 0
foreach line $raw_lines {
  if {[string match "# generated-by:*" $line]} {
    continue
  }
  if {$skip_to ne ""} {
    if {$line eq $skip_to} {
      set skip_to ""
    }
    continue
  }
  if {$line in {"  PIN VDD" "  PIN VSS"}} {
    set skip_to "  END [lindex $line 1]"
    continue
  }
  if {$line eq "  OBS"} {
    set skip_to "  END"
    continue
  }
  if {$line eq "END $design_name"} {
    lappend lines {*}$supply_pins {*}$obstructions
    set macro_ended 1
  }
  lappend lines $line
}
if {!$macro_ended || $skip_to ne ""} {
  error "the router's abstract $raw_lef has no complete macro $design_name"
}
set lef_channel [open $lef_file w]
puts -nonewline $lef_channel [join $lines "\n"]
close $lef_channel
