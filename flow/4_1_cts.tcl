source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $design_dir/3_3_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ideal clocks for the tree. Every mode's paths are repaired at once, as in
# placement, so that shift paths get hold repair too.
set sdc_mode all
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# DESIGN REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their registers. Their clock pins are taken off before the
# tree and hung on the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  lappend sram_clocks [list $iterm [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# CLOCK TREE
# Clock gates are kept as they are, and the branches behind them are
# balanced against the rest of the tree. BUFx12 stays off the list: with it
# the builder padded each gated branch with extra levels of large cells to
# match the latency behind the trunk gate, and the tree drew about a quarter
# more clock power at the same skew.
clock_tree_synthesis -buf_list $cts_tree_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_slew $cts_max_slew -no_gate_clones \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# Walks up from a clock net through buffers and inverters. Returns the net
# reached at the first cell that is neither (a clock gate, or the port), and
# whether the path inverts.
proc tree_root {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list $net $inverted]
    }
    set cell [lindex [get_lib_cells -quiet [[$driver getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return [list $net $inverted]
    }
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Register and SRAM clock pins, by their database handles
set clock_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_sinks [sta::sta_to_db_pin $pin] 1
}

# Leaf nets of each tree: driven by a tree cell, loaded by registers, and
# reached from the original clock net by buffers and an even number of
# inverters.
set leaves [dict create]
foreach net [$block getNets] {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[dict exists $clock_sinks $iterm]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  lassign [tree_root $net] root inverted
  if {$inverted || $root eq $net} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          dict lappend leaves [$root getName] [list [$input getNet] $x $y]
        }
      }
    }
  }
}

# Each SRAM gets a leaf buffer of its own at its clock pin, fed from the net
# that feeds the nearest register leaf of its clock. A leaf net itself would
# carry the long wire and the 25 fF pin, and clocked the SRAMs some 100 ps
# late. Where the SRAM is still late against the registers, its buffer moves
# up the tree a level at a time, as long as that brings it nearer.
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          return [$input getNet]
        }
      }
    }
  }
  return ""
}

proc late_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

estimate_parasitics -placement
set arrival_sum 0.0
set arrival_count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr arrival_count
  }
}
set register_arrival [expr {$arrival_sum / $arrival_count}]
puts [format "mean register clock arrival %.1f ps" $register_arrival]

foreach entry $sram_clocks {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  if {![dict exists $leaves $root_name]} {
    error "no register tree on $root_name for [$inst getName]"
  }
  set box [$iterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root_name] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  set buffer [insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [get_pins [$iterm getName]] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] -buffer_name sram_clock]
  set buffer_input [[sta::sta_to_db_inst $buffer] findITerm A]
  estimate_parasitics -placement
  set arrival [late_arrival $iterm]
  set level 1
  while {$arrival > $register_arrival + $sram_clock_lateness} {
    set up [parent_net [$buffer_input getNet]]
    if {$up eq "" || [llength [$up getBTerms]] > 0} {
      break
    }
    set down [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $up
    estimate_parasitics -placement
    set higher [late_arrival $iterm]
    if {abs($higher - $register_arrival) > abs($arrival - $register_arrival)} {
      $buffer_input disconnect
      $buffer_input connect $down
      estimate_parasitics -placement
      break
    }
    set arrival $higher
    incr level
  }
  puts [format "SRAM %s clocked at %.1f ps, from %s, %d level(s) above a leaf %.1f um away" \
    [$inst getName] $arrival [[$buffer_input getNet] getName] $level [expr {double($best_distance) / $dbu}]]
}

# The tree builder leaves small gated clocks without a tree (up to 37
# registers were seen). Such a net, driven straight from a clock gate or the
# port, gets one buffer. The spares' tie nets, which reach their flops' clock
# pins, are passed over.
set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[dict exists $clock_sinks $iterm]} {
      incr sinks
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$sinks == 0} {
    continue
  }
  if {$driver ne ""} {
    set cell [lindex [get_lib_cells -quiet [[$driver getMaster] getName]] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      continue
    }
  } elseif {[llength [$net getBTerms]] == 0} {
    continue
  }
  puts "clock net [$net getName] with $sinks sinks has no tree: buffered"
  lappend leaf_buffers [insert_buffer -buffer_cell $clock_leaf_buffer -net [$net getName] -buffer_name clock_leaf]
}
puts "clock nets buffered after the tree: [llength $leaf_buffers]"

# Each such buffer takes the smallest tree buffer that keeps the slew at its
# registers within the tree's limit. A BUFx4 on 33 registers gave 110 ps at SS.
proc worst_load_slew {buffer} {
  set worst 0.0
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

estimate_parasitics -placement
foreach buffer $leaf_buffers {
  foreach master $cts_buffers {
    replace_cell $buffer $master
    set slew [worst_load_slew $buffer]
    if {$slew <= $cts_max_slew} {
      break
    }
  }
  puts [format "clock leaf %s: %s, %.1f ps at its registers" [get_full_name $buffer] $master $slew]
}

# TIMING REPAIR
# The port budgets follow the tree from here on, so the SDC is read again
# with the tree built. It can be read only once so in a session.
set ::clock_tree_built 1
read_sdc $sdc_file
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_clock_skew -hold
report_clock_latency

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_design
detailed_placement
check_placement -verbose

write_db $design_dir/4_1_cts.odb

# REPORT
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
