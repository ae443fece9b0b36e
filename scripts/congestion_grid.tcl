set db_file $::env(GROUTE_DB)
set grid_file $::env(GRID_FILE)

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  error "$db_file holds no gcell grid: it was saved before global routing"
}

proc microns {values} {
  global dbu
  set result {}
  foreach value $values {
    lappend result [format %.4f [expr {double($value) / $dbu}]]
  }
  return $result
}

set out [open $grid_file w]
set die [$block getDieArea]
puts $out "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $out "grid_x [microns $grid_x]"
puts $out "grid_y [microns $grid_y]"

# USAGE AND CAPACITY
# One line per layer and gcell row, west to east. Usage counts wires and
# the tracks taken by blockages and layer adjustments.
set columns [llength $grid_x]
set rows [llength $grid_y]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set total 0.0
  set lines {}
  for {set row 0} {$row < $rows} {incr row} {
    set capacity {}
    set usage {}
    for {set column 0} {$column < $columns} {incr column} {
      set value [$grid getCapacity $layer $column $row]
      lappend capacity $value
      lappend usage [$grid getUsage $layer $column $row]
      set total [expr {$total + $value}]
    }
    lappend lines "capacity $name $row $capacity" "usage $name $row $usage"
  }
  # Layers outside the routing range carry no capacity and are left out.
  if {$total > 0} {
    puts $out "layer $name [string tolower [$layer getDirection]]"
    puts $out [join $lines "\n"]
  }
}

# MACROS AND BLOCKAGES
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage placement [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "blockage [[$box getTechLayer] getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}
close $out
puts "wrote $grid_file: $columns x $rows gcells"
