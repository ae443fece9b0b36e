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
read_db $design_dir/6_final.odb
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# The extraction is read once for each corner. Read once for both, it would
# give the fast corner the slow clock latencies up to the clock gates.
set eco_dir $design_dir/eco
file mkdir $eco_dir $design_dir/reports

source flow/extract.tcl
proc extract_for_corners {name} {
  set spef [signoff_extract $name]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Latest register clock arrival of each clock
proc latest_arrivals {corner} {
  sta::redirect_string_begin
  report_clock_latency -corner $corner
  set text [sta::redirect_string_end]
  set arrivals [dict create]
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set clock $name
    } elseif {$clock ne "" && [regexp {^\s+[-\d.]+\s+([-\d.]+) latency$} $line -> latest]} {
      if {![dict exists $arrivals $clock] || $latest > [dict get $arrivals $clock]} {
        dict set arrivals $clock $latest
      }
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no clock latency could be read for the $corner corner"
  }
  return $arrivals
}

# The tree runs at FF in about 60% of its SS time. A fast latency near the
# slow one means that the corners share parasitics or latencies.
proc check_corner_latencies {} {
  set slow [latest_arrivals slow]
  set fast [latest_arrivals fast]
  dict for {clock late} $slow {
    if {![dict exists $fast $clock]} {
      error "clock $clock has no latency at the fast corner"
    }
    set early [dict get $fast $clock]
    puts [format "clock %s: latest arrival %.1f ps at SS, %.1f ps at FF" $clock $late $early]
    if {$early > 0.75 * $late} {
      error "clock $clock reaches its registers at FF in $early ps, too close to $late ps at SS"
    }
  }
}

proc report_slacks {label} {
  set figures [list \
    setup_slow [sta::worst_slack -max -corner slow] \
    hold_fast [sta::worst_slack -min -corner fast] \
    hold_slow [sta::worst_slack -min -corner slow] \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count]]
  foreach {name value} $figures {
    if {[string is double -strict $value] && $value != int($value)} {
      set value [format %.1f $value]
    }
    puts [format "eco %-7s %-22s %s" $label $name $value]
  }
  return $figures
}

extract_for_corners 7_eco_routed

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds when it is read. It is read after the parasitics, as
# sign-off reads it, or the budgets take another register.
set ::clock_tree_built 1
set sdc_mode all
read_sdc $sdc_file
check_corner_latencies
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -format end

# CELLS BEFORE THE ECO
set masters_before [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}

# A cell that takes a master of the same outline and pin shapes, such as
# its twin of another threshold, keeps its place and its wires.
proc same_footprint {name_a name_b} {
  set db [ord::get_db]
  set a [$db findMaster $name_a]
  set b [$db findMaster $name_b]
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    foreach side {xMin yMin xMax yMax} {
      if {[[$mterm getBBox] $side] != [[$other getBBox] $side]} {
        return 0
      }
    }
  }
  return 1
}

# Cells that are new or changed their footprint since the snapshot
proc changed_cells {masters_before} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $masters_before $name]
        || ([dict get $masters_before $name] ne $master && ![same_footprint [dict get $masters_before $name] $master])} {
      dict set changed $name $inst
    }
  }
  return $changed
}

# WHAT IS LEFT TO REPAIR
set before [report_slacks before]
set needs_repair [expr {[dict get $before setup_slow] < $eco_setup_margin
  || [dict get $before hold_fast] < $eco_hold_margin
  || [dict get $before hold_slow] < $eco_hold_margin
  || [dict get $before slew_violations] > 0
  || [dict get $before capacitance_violations] > 0}]

if {!$needs_repair} {
  puts "eco: nothing to repair; the outputs are the final stage's, unchanged"
} else {
  # REPAIR
  remove_fillers
  global_route -start_incremental
  if {[dict get $before slew_violations] > 0 || [dict get $before capacitance_violations] > 0} {
    repair_design
  }
  repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_pin_swap -skip_remap -skip_cell_moves
  # Ends that miss are aimed 1 ps past the margin, so that routing does not
  # leave them just under it.
  repair_timing -hold -hold_margin $eco_hold_margin -hold_beyond 1 -hold_missed_only -skip_cell_moves \
    -max_buffer_percent $hold_buffer_percent

  # PLACEMENT
  # Only new cells and cells with another footprint may move. The others are
  # locked around legalization and then get their own status back.
  set changed [changed_cells $masters_before]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed 0
  dict for {name master} $masters_before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "eco cells: [dict size $changed] new or with another footprint, $removed removed"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTING
  # Nets on new or changed cells
  set touched [dict create]
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco nets routed again: [dict size $touched]"
  global_route -end_incremental

  set drc_report $design_dir/reports/7_eco_route_drc.rpt
  set route_options [list -output_drc $drc_report -droute_end_iter $droute_end_iter -or_seed $droute_seed \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]

  # On a routed design the router can stop with DRT-1231 (a pin without an
  # access point) on nets that the ECO left alone. The wires on the cells
  # that the message names are then destroyed too, and routing runs once more.
  if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked 0
    foreach word [regexp -all -inline {[^\s:,'"()]+} $message] {
      set inst [$block findInst [lindex [split [string map {\\ {}} $word] /] 0]]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr blocked
        }
      }
    }
    if {$blocked == 0} {
      error "DRT-1231 names no cell of the design: $message"
    }
    puts "eco: DRT-1231, $blocked more nets routed again"
    detailed_route {*}$route_options
  }

  # FILL AND SUPPLIES
  filler_placement $filler_masters
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose

  # TIMING AFTER THE ECO
  extract_for_corners 7_eco_final
  check_corner_latencies
  set after [report_slacks after]
  foreach {name margin} [list setup_slow $eco_setup_margin hold_fast $eco_hold_margin hold_slow $eco_hold_margin] {
    if {[dict get $after $name] < $margin} {
      puts [format "eco: %s ends at %.1f ps, under the margin of %d ps" $name [dict get $after $name] $margin]
    }
  }
  report_checks -path_delay min -corner fast -group_path_count 3 -format end
  report_checks -path_delay max -corner slow -group_path_count 3 -format end
}

# ROUTER DRC
set drc_report $design_dir/reports/7_eco_drc.rpt
drt::check_drc -output_file $drc_report
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "router violations after the eco: $violations"

# OUTPUTS
write_db $design_dir/7_eco.odb
write_def $design_dir/7_eco.def
write_verilog -remove_cells $filler_masters $design_dir/7_eco.v

# REPORT
report_design_area
