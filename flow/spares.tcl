source flow/settings.tcl
set_thread_count $thread_count

read_db $design_dir/2_3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# FREE ROW SPACE
# Rows by height, each a list of segments. Taps and placement blockages
# take space, so do the spares as they go in.
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend segments($y) [list [$box xMin] [$box xMax] [$row getOrient]]
  lappend row_ys $y
}
set row_ys [lsort -integer -unique $row_ys]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y $row_ys {
    if {$y + $row_step > [$box yMin] && $y < [$box yMax]} {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

# Orientation of the row segment that holds x0 to x1 at height y, or "" if
# that stretch is not free.
proc free_orient {y x0 x1} {
  global segments taken
  if {![info exists segments($y)]} {
    return ""
  }
  set orient ""
  foreach segment $segments($y) {
    lassign $segment lo hi row_orient
    if {$x0 >= $lo && $x1 <= $hi} {
      set orient $row_orient
    }
  }
  if {$orient eq "" || ![info exists taken($y)]} {
    return $orient
  }
  foreach span $taken($y) {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return ""
    }
  }
  return $orient
}

# GROUP PACKING
# Cells go in order into the row at the place and the row above (or below
# at the top), each into the row whose run ends further west, at the first
# free sites from there. Returns the cell places, or "" if the group does
# not fit within the span.
proc pack_group {cells x y} {
  global row_ys row_step site_step spare_group_span dbu
  set index [lsearch -exact -integer $row_ys $y]
  if {$index < 0} {
    return ""
  }
  set second [lindex $row_ys [expr {$index + 1}]]
  if {$second eq "" || $second != $y + $row_step} {
    set second [lindex $row_ys [expr {$index - 1}]]
  }
  if {$second eq "" || abs($second - $y) != $row_step} {
    return ""
  }
  set limit [expr {$x + round($spare_group_span * $dbu)}]
  set cursor($y) $x
  set cursor($second) $x
  set places {}
  set used {}
  foreach entry $cells {
    lassign $entry name master
    set width [$master getWidth]
    if {$cursor($second) < $cursor($y)} {
      set order [list $second $y]
    } else {
      set order [list $y $second]
    }
    set placed 0
    foreach row_y $order {
      for {set left $cursor($row_y)} {$left + $width <= $limit} {incr left $site_step} {
        set orient [free_orient $row_y $left [expr {$left + $width}]]
        set clash 0
        foreach span $used {
          lassign $span used_y used_x0 used_x1
          if {$used_y == $row_y && $left < $used_x1 && $left + $width > $used_x0} {
            set clash 1
            break
          }
        }
        if {$orient ne "" && !$clash} {
          lappend places [list $name $master $left $row_y $orient]
          lappend used [list $row_y $left [expr {$left + $width}]]
          set cursor($row_y) [expr {$left + $width}]
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      return ""
    }
  }
  return $places
}

# Nearest place within the snap distance (Manhattan) where the whole group
# fits, searched row by row outward from the point.
proc find_place {cells px py} {
  global row_ys site_step spare_snap_distance dbu core_x0_dbu
  set reach [expr {round($spare_snap_distance * $dbu)}]
  set best ""
  set best_distance [expr {$reach + 1}]
  foreach y $row_ys {
    set dy [expr {abs($y - $py)}]
    if {$dy >= $best_distance} {
      continue
    }
    set x_center [expr {$core_x0_dbu + round(double($px - $core_x0_dbu) / $site_step) * $site_step}]
    for {set step 0} {$dy + $step * $site_step < $best_distance} {incr step} {
      foreach x [list [expr {$x_center + $step * $site_step}] [expr {$x_center - $step * $site_step}]] {
        set distance [expr {$dy + abs($x - $px)}]
        if {$distance >= $best_distance} {
          continue
        }
        set places [pack_group $cells $x $y]
        if {$places ne ""} {
          set best $places
          set best_distance $distance
          break
        }
      }
    }
  }
  return $best
}

# GROUP POINTS
set core [$block getCoreArea]
set core_x0_dbu [$core xMin]
set column_pitch [expr {double([$core dx]) / $spare_grid_columns}]
set row_pitch [expr {double([$core dy]) / $spare_grid_rows}]
set points {}
for {set j 0} {$j < $spare_grid_rows} {incr j} {
  for {set i 0} {$i < $spare_grid_columns} {incr i} {
    lappend points [list [expr {round([$core xMin] + ($i + 0.5) * $column_pitch)}] \
                      [expr {round([$core yMin] + ($j + 0.5) * $row_pitch)}]]
  }
}

# INSERTION
set vt_suffix _ASAP7_75t_$spare_vt
set tie_low [$db findMaster TIELOx1$vt_suffix]
set tie_high [$db findMaster TIEHIx1$vt_suffix]

proc group_cells {group kind_list} {
  global db vt_suffix tie_low tie_high
  set cells [list [list spare_${group}_tielo $tie_low] [list spare_${group}_tiehi $tie_high]]
  set numbers [dict create]
  foreach {kind master_name count} $kind_list {
    set master [$db findMaster $master_name$vt_suffix]
    if {$master eq "NULL"} {
      error "no spare master $master_name$vt_suffix"
    }
    for {set k 0} {$k < $count} {incr k} {
      set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
      lappend cells [list spare_${group}_${kind}_$number $master]
      dict set numbers $kind [expr {$number + 1}]
    }
  }
  return $cells
}

set group_count 0
set dropped 0
set report [open $design_dir/spare_groups.txt w]
puts $report "# group x_um y_um point_x_um point_y_um cells (written by the spare cell stage)"
foreach point $points {
  lassign $point px py
  set group [format g%02d $group_count]
  set cells [group_cells $group $spare_group_cells]
  set places [find_place $cells $px $py]
  if {$places eq ""} {
    puts [format "spare point %.2f %.2f: no free place within %.1f um, dropped" \
      [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] $spare_snap_distance]
    incr dropped
    continue
  }

  set low_net [odb::dbNet_create $block spare_${group}_low]
  set high_net [odb::dbNet_create $block spare_${group}_high]
  foreach place $places {
    lassign $place name master x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken($y) [list $x [expr {$x + [$master getWidth]}]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      } elseif {$master eq $tie_low && $pin eq "L"} {
        $iterm connect $low_net
      } elseif {$master eq $tie_high && $pin eq "H"} {
        $iterm connect $high_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$pin in $spare_high_pins ? $high_net : $low_net}]
      }
    }
  }
  lassign [lindex $places 0] first_name first_master x y
  puts $report [format "%s %.3f %.3f %.3f %.3f %d" $group [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] [llength $places]]
  incr group_count
}
close $report

# SUPPLY PINS
add_global_connection -net VDD -inst_pattern {^spare_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^spare_.*} -pin_pattern {^VSS$} -ground
global_connect

# Marked only now, since a dont_touch instance refuses new connections.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# REPORT
set counts [dict create]
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set total 0
dict for {master count} $counts {
  puts [format "spare %5d  %s" $count $master]
  incr total $count
}
puts [format "spare groups %d (%d points dropped), %d cells, %.1f um2" $group_count $dropped $total $area]

write_db $design_dir/2_4_spares.odb
