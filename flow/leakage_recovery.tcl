proc pin_slacks {pins field} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin $field]
    lappend slacks [expr {[string is double -strict $slack] ? $slack : 1e30}]
  }
  return $slacks
}

# Returns 1 when a pin that ends below the limit has lost slack.
proc slack_lost {before after limit} {
  foreach old $before new $after {
    if {$new < $limit && $new < $old - 0.001} {
      return 1
    }
  }
  return 0
}

proc scene_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    lappend slacks [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  }
  return $slacks
}

# LVT TWINS
# A twin must have the same size and pin shapes, so that a routed database
# keeps its wires when a cell changes over.
proc lvt_twin {master} {
  set db [ord::get_db]
  set twin [$db findMaster [regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L}]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [llength [get_lib_cells -quiet */[$twin getName]]] == 0} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return ""
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return ""
      }
    }
  }
  return $twin
}

# WATCHED PINS
# A swap moves the paths through the cell, through the cells that drive it,
# whose load changes, and through the cells that it drives, whose output
# slew follows the slowest input. On a clock net the load change moves every
# register on the net, and a cell that drives a clock moves every register
# below it.
proc clocked_registers {net} {
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_clock_gate] && ([get_property $cell is_sequential] || [get_property $cell is_macro])} {
      lappend registers $cell
    } else {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend registers {*}[clocked_registers [get_nets -quiet -of_objects $output]]
      }
    }
  }
  return $registers
}

proc watched_pins {cell} {
  set pins [get_pins -of_objects $cell]
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    } else {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
    }
    if {[get_property $pin is_clock]} {
      foreach register [clocked_registers $net] {
        lappend pins {*}[get_pins -of_objects $register]
      }
    }
  }
  return $pins
}

# CANDIDATES
set slacks_before [scene_slacks]
set candidates {}
set twinless 0
foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set twin [lvt_twin $master]
  if {$twin eq "" || [$inst isDoNotTouch]} {
    incr twinless
    continue
  }
  set pins [watched_pins $cell]
  lappend candidates [list $cell [$master getName] [$twin getName] $pins [tcl::mathfunc::min {*}[pin_slacks $pins slack_max]]]
}
puts "leakage recovery: [llength $candidates] SLVT cells with an LVT twin, $twinless without"

# SWAPS
# Cells with the most setup slack go first. A swap is undone where a watched
# pin ends below the setup margin or the hold floor with less slack than it
# had. Pin slacks are the worst of both corners.
set swapped {}
set setup_refused 0
set hold_refused 0
foreach candidate [lsort -real -decreasing -index 4 $candidates] {
  lassign $candidate cell slvt lvt pins
  set setup_before [pin_slacks $pins slack_max]
  set hold_before [pin_slacks $pins slack_min]
  replace_cell $cell $lvt
  set setup_after [pin_slacks $pins slack_max]
  set hold_after [pin_slacks $pins slack_min]
  if {[slack_lost $setup_before $setup_after $leakage_setup_margin]} {
    replace_cell $cell $slvt
    incr setup_refused
  } elseif {[slack_lost $hold_before $hold_after $leakage_hold_floor]} {
    replace_cell $cell $slvt
    incr hold_refused
  } else {
    set own [get_pins -of_objects $cell]
    lappend swapped [list [get_full_name $cell] $slvt $lvt [tcl::mathfunc::min {*}[pin_slacks $own slack_max]] \
                       [tcl::mathfunc::min {*}[pin_slacks $own slack_min]]]
  }
}

# RESULT
# Every swap was judged on its own paths. The design's worst slacks are held
# to the same rule, or the stage stops.
foreach {scene setup hold} $slacks_before {scene_after setup_after hold_after} [scene_slacks] {
  puts [format "leakage recovery: %s setup %.1f to %.1f ps, hold %.1f to %.1f ps" $scene $setup $setup_after $hold $hold_after]
  if {$setup_after < $leakage_setup_margin && $setup_after < $setup - 0.001} {
    error "leakage recovery: worst setup slack at $scene fell from $setup to $setup_after ps"
  }
  if {$hold_after < $leakage_hold_floor && $hold_after < $hold - 0.001} {
    error "leakage recovery: worst hold slack at $scene fell from $hold to $hold_after ps"
  }
}
puts "leakage recovery: [llength $swapped] swapped to LVT, $setup_refused kept for setup, $hold_refused kept for hold"

file mkdir $design_dir/reports
set report [open $design_dir/reports/leakage_recovery.rpt w]
puts $report "instance from to setup_slack_ps hold_slack_ps (worst through the cell, both corners)"
foreach entry $swapped {
  puts $report [format "%s %s %s %.1f %.1f" {*}$entry]
}
close $report
