source flow/settings.tcl
set_thread_count $thread_count

set start_db $::env(START_DB)
set stage $::env(ECO_STAGE)
set eco_dir $design_dir/eco
file mkdir $eco_dir $design_dir/reports

set stage_start [clock milliseconds]
proc timed {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "eco1 step %-12s %6.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# LIBRARIES, DATABASE AND MODES
# Every layout stage repairs in the mode "all". The three sign-off modes get
# scenes of their own, so that each is reported at both corners.
set timing_modes {func shift bist}
timed read {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $start_db
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set ::clock_tree_built 1
  foreach sdc_mode [list all {*}$timing_modes] {
    read_sdc -mode $sdc_mode $sdc_file
  }
  foreach mode $timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
  set_mode all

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
}
puts "eco1 start: $start_db, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Slow and fast scenes of each mode, "all" first
set scene_pairs [list slow fast]
foreach mode $timing_modes {
  lappend scene_pairs ${mode}_slow ${mode}_fast
}

# PARASITICS
# The extraction is read once for each scene. Read once for all, it would
# give the fast corner the slow clock latencies up to the clock gates.
proc extract_for_scenes {spef} {
  global rc_rules scene_pairs
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  foreach scene $scene_pairs {
    read_spef -corner $scene $spef
  }
}

# Latest register clock arrival of each clock
proc latest_arrivals {scene} {
  sta::redirect_string_begin
  report_clock_latency -scenes $scene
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
    error "no clock latency could be read for scene $scene"
  }
  return $arrivals
}

# The tree runs at FF in about 60% of its SS time. A fast latency near the
# slow one means that the scenes share parasitics or latencies.
proc check_scene_latencies {} {
  global scene_pairs
  foreach {slow_scene fast_scene} $scene_pairs {
    set slow [latest_arrivals $slow_scene]
    set fast [latest_arrivals $fast_scene]
    dict for {clock late} $slow {
      if {![dict exists $fast $clock]} {
        error "clock $clock has no latency in scene $fast_scene"
      }
      set early [dict get $fast $clock]
      puts [format "clock %s: latest arrival %.1f ps in %s, %.1f ps in %s" $clock $late $slow_scene $early $fast_scene]
      if {$early > 0.75 * $late} {
        error "clock $clock reaches its registers in $fast_scene in $early ps, too close to $late ps in $slow_scene"
      }
    }
  }
}

proc slack_figures {} {
  global scene_pairs
  set figures [dict create]
  foreach {slow fast} $scene_pairs {
    dict set figures setup_$slow [sta::worst_slack -max -corner $slow]
    dict set figures hold_$fast [sta::worst_slack -min -corner $fast]
    dict set figures hold_$slow [sta::worst_slack -min -corner $slow]
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  return $figures
}

proc report_slacks {label figures} {
  dict for {name value} $figures {
    if {[string is double -strict $value] && $value != int($value)} {
      set value [format %.1f $value]
    }
    puts [format "eco1 %-7s %-22s %s" $label $name $value]
  }
}

proc report_worst_paths {} {
  global timing_modes
  foreach mode $timing_modes {
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 3 -format end
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 3 -format end
  }
  report_checks -path_delay max -scenes func_slow -group_path_count 1 -sort_by_slack -fields {fanout cap slew}
  report_checks -path_delay min -scenes func_fast -group_path_count 1 -sort_by_slack -fields {fanout cap slew}
}

timed extract {
  extract_for_scenes $eco_dir/${stage}_start.spef
  check_scene_latencies
}
set before [slack_figures]
report_slacks before $before
report_worst_paths

# SNAPSHOT OF THE 1.0 DATABASE
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

# NETLIST EDIT
# The fence ANDs (core_probes_due == 0) into ~commit_pending and
# ~grid_pending. The probe counter's flops have only QN, so both QN nets go
# straight into an AND3, and the old pending net moves to its third input.
set fence_master_name AND3x1_ASAP7_75t_L
set probe_nets {u_cdc._0548_ u_cdc._0549_}
set probe_drivers {{u_cdc.core_probes_due\[0\]$_SDFFE_PP0P_} {u_cdc.core_probes_due\[1\]$_SDFFE_PP1P_}}
set fences {
  commit u_cdc._0587_ u_cdc._1000_ {u_cdc._1001_/A u_regs._1144_/B u_regs._2012_/B1}
    u_cdc.eco1_commit_fence u_cdc.eco1_commit_pending_n
  grid   u_cdc._0807_ u_cdc._1451_ {u_cdc._1452_/A u_regs._2024_/A1}
    u_cdc.eco1_grid_fence u_cdc.eco1_grid_pending_n
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins port/[$bterm getName]
  }
  return [lsort $pins]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return none
}

# The edit stops on any net or pin that differs from what it was written for.
foreach probe_net $probe_nets probe_driver $probe_drivers {
  set net [$block findNet $probe_net]
  if {$net eq "NULL"} {
    error "no net $probe_net"
  }
  if {[driver_pin $net] ne "$probe_driver/QN"} {
    error "$probe_net is driven by [driver_pin $net], not $probe_driver/QN"
  }
  puts "eco1 probe net $probe_net: [net_pins $net]"
}
foreach {kind pending_name driver_name loads fence_name fenced_name} $fences {
  set net [$block findNet $pending_name]
  if {$net eq "NULL"} {
    error "no net $pending_name"
  }
  set expected [lsort [list $driver_name/Y {*}$loads]]
  if {[net_pins $net] ne $expected} {
    error "$pending_name connects [net_pins $net], not $expected"
  }
  if {[[[$block findInst $driver_name] getMaster] getName] ne $fence_master_name} {
    error "$driver_name is not an $fence_master_name"
  }
  if {[$block findInst $fence_name] ne "NULL" || [$block findNet $fenced_name] ne "NULL"} {
    error "$fence_name or $fenced_name exists already"
  }
  puts "eco1 $kind pending net $pending_name: [net_pins $net]"
}

# The incremental routing session must be open before the first edit.
timed groute_open {
  global_route -start_incremental
}

set fence_master [[ord::get_db] findMaster $fence_master_name]
set new_cells [dict create]
set touched_nets [dict create]
timed edit {
  foreach {kind pending_name driver_name loads fence_name fenced_name} $fences {
    set pending [$block findNet $pending_name]
    set fence [odb::dbInst_create $block $fence_master $fence_name]
    set fenced [odb::dbNet_create $block $fenced_name]
    $fenced setSigType SIGNAL
    foreach load $loads {
      lassign [split $load /] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      $iterm disconnect
      $iterm connect $fenced
    }
    [$fence findITerm A] connect $pending
    [$fence findITerm B] connect [$block findNet [lindex $probe_nets 0]]
    [$fence findITerm C] connect [$block findNet [lindex $probe_nets 1]]
    [$fence findITerm Y] connect $fenced
    dict set new_cells $fence_name $fence
    dict set touched_nets $pending_name $pending
    dict set touched_nets $fenced_name $fenced
    puts "eco1 edit $kind: $fence_name ($fence_master_name) drives $fenced_name: [net_pins $fenced]"
    puts "eco1 edit $kind: $pending_name now connects [net_pins $pending]"
  }
  foreach probe_net $probe_nets {
    dict set touched_nets $probe_net [$block findNet $probe_net]
  }
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  dict for {name fence} $new_cells {
    foreach pin {VDD VSS} {
      set net [[$fence findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$name/$pin is on no net after global_connect"
      }
      puts "eco1 supply: $name/$pin on [$net getName]"
    }
  }
}

# PLACEMENT
# Each new cell replaces a run of fill cells that is exactly its width, the
# run nearest the mean of the cells on its nets. No gap is left for fill,
# and no 1.0 cell is touched.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [cell_centre [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc fill_rows_near {x y reach} {
  global block
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) > $reach || abs([$box yMin] - $y) > $reach} {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

# Ties in distance go to the lower row, then to the west, so that runs repeat.
proc comes_first {a b} {
  foreach p $a q $b {
    if {$p != $q} {
      return [expr {$p < $q}]
    }
  }
  return 0
}

# Best run of fill: {distance x y fill_cells}
proc nearest_fill_run {width height x y reach} {
  set best {}
  dict for {row_y cells} [fill_rows_near $x $y $reach] {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set run_x [lindex $cells $first 0]
      set end $run_x
      set run {}
      for {set index $first} {$index < $count && $end - $run_x < $width} {incr index} {
        lassign [lindex $cells $index] cell_x cell_end inst
        if {$cell_x != $end} {
          break
        }
        set end $cell_end
        lappend run $inst
      }
      if {$end - $run_x != $width} {
        continue
      }
      set distance [expr {abs($run_x + $width / 2.0 - $x) + abs($row_y + $height / 2.0 - $y)}]
      set candidate [list $distance $run_x $row_y $run]
      if {$best eq "" || [comes_first [lrange $candidate 0 2] [lrange $best 0 2]]} {
        set best $candidate
      }
    }
  }
  return $best
}

proc row_at {y} {
  global block
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  error "no row starts at y = $y"
}

# Fill aside, every 1.0 cell keeps its place, orientation and status.
proc check_1_0_places {places_before} {
  global block
  set moved {}
  set gone {}
  dict for {name place} $places_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {![string match FILLER_* $name]} {
        lappend gone $name
      }
    } elseif {![[$inst getMaster] isFiller]
              && [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
      lappend moved $name
    }
  }
  puts "eco1 1.0 cells moved: [llength $moved], removed: [llength $gone]"
  if {[llength $moved] > 0 || [llength $gone] > 0} {
    error "1.0 cells changed place: [lrange [concat $moved $gone] 0 19]"
  }
}

set fill_reach [expr {int(20.0 * $dbu)}]       ;# search box half-size, 20 um
set removed_fill {}
set new_places [dict create]
timed place {
  dict for {name fence} $new_cells {
    lassign [neighbour_centre $fence] target_x target_y
    set master [$fence getMaster]
    set best [nearest_fill_run [$master getWidth] [$master getHeight] $target_x $target_y $fill_reach]
    if {$best eq ""} {
      error "no run of fill cells [$master getWidth] units wide within 20 um of $name's neighbours"
    }
    lassign $best distance run_x run_y run
    foreach inst $run {
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
    }
    $fence setOrient [[row_at $run_y] getOrient]
    $fence setLocation $run_x $run_y
    $fence setPlacementStatus PLACED
    dict set new_places $name [list $run_x $run_y]
    puts [format "eco1 place %s at (%.3f, %.3f) %s, %d fill cells removed, %.2f um from the mean of its neighbours" \
      $name [expr {$run_x / double($dbu)}] [expr {$run_y / double($dbu)}] [$fence getOrient] [llength $run] \
      [expr {$distance / $dbu}]]
  }
  puts "eco1 fill removed: [llength $removed_fill] ([join $removed_fill {, }])"

  # Every other placed cell is locked while the new ones are legalized, and
  # gets its own status back afterwards. The fill stays in, so DPL-0037 is
  # expected.
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  dict for {name fence} $new_cells {
    lassign [dict get $new_places $name] want_x want_y
    lassign [$fence getLocation] x y
    if {$x != $want_x || $y != $want_y} {
      error "detailed_placement moved $name from ($want_x, $want_y) to ($x, $y)"
    }
    set driver [$block findInst [lindex [split [driver_pin [[$fence findITerm A] getNet]] /] 0]]
    lassign [cell_centre $fence] fence_x fence_y
    lassign [cell_centre $driver] driver_x driver_y
    puts [format "eco1 place %s: %.2f um from its driver %s (Manhattan, centre to centre)" $name \
      [expr {(abs($fence_x - $driver_x) + abs($fence_y - $driver_y)) / $dbu}] [$driver getName]]
  }

  check_1_0_places $places_before
  check_placement -verbose
}

# ROUTING
set route_report $design_dir/reports/${stage}_route_drc.rpt
set route_options [list -output_drc $route_report -droute_end_iter $droute_end_iter -or_seed $droute_seed \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
set rerouted [dict create]
timed groute {
  dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  puts "eco1 nets routed again: [dict size $touched_nets] ([join [lsort [dict keys $touched_nets]] {, }])"
  global_route -end_incremental
}

# On a routed design the router can stop with DRT-1231 (a pin without an
# access point) on nets that the ECO left alone. The wires on the cells
# that the message names are then destroyed too, and routing runs once more.
proc route_in_detail {} {
  global block route_options rerouted
  if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked {}
    foreach word [regexp -all -inline {[^\s:,'"()]+} $message] {
      set inst [$block findInst [lindex [split [string map {\\ {}} $word] /] 0]]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend blocked [$net getName]
          dict set rerouted [$net getName] 1
        }
      }
    }
    if {[llength $blocked] == 0} {
      error "DRT-1231 names no cell of the design: $message"
    }
    puts "eco1 DRT-1231: [llength $blocked] more nets routed again ([join $blocked {, }])"
    detailed_route {*}$route_options
  }
}

timed droute {
  route_in_detail
}
puts "eco1 nets whose wires were destroyed and routed again: [dict size $rerouted]"

# The router may also move wires of nets next to the rerouted ones.
proc changed_wires {wires_before} {
  global block
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

set changed [changed_wires $wires_before]
puts "eco1 nets whose wires changed (length, segment count or extent): [llength $changed] ([join $changed {, }])"
foreach name [lsort [dict keys $touched_nets]] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "net $name has no wire after routing"
  }
}

# FILL AND SUPPLIES
# Each new cell took the exact width of the fill it replaced, so no gap is
# expected. Any that filler_placement finds is reported.
proc fill_count {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}

timed fill {
  set fill_before [fill_count]
  filler_placement $filler_masters
  puts "eco1 fill cells added by filler_placement: [expr {[fill_count] - $fill_before}]"
  global_connect
  check_placement -verbose
}

# TIMING AFTER THE EDIT
proc report_fence_paths {} {
  global new_cells
  dict for {name fence} $new_cells {
    report_checks -path_delay max -scenes func_slow -through [get_pins $name/Y] -format end
    report_checks -path_delay min -scenes func_fast -through [get_pins $name/Y] -format end
  }
}

timed extract {
  extract_for_scenes $eco_dir/${stage}_routed.spef
  check_scene_latencies
}
set after [slack_figures]
report_slacks after $after
report_fence_paths

# REPAIR
# The edit may not leave a figure under the ECO margins that the 1.0
# database met, nor make one that was already under them worse. Hold at
# 1.0's own figure, under the margin, is left as released.
proc repair_reasons {before after} {
  global scene_pairs eco_setup_margin eco_hold_margin
  set reasons {}
  foreach {slow fast} $scene_pairs {
    foreach {figure margin} [list setup_$slow $eco_setup_margin hold_$fast $eco_hold_margin hold_$slow $eco_hold_margin] {
      set old [dict get $before $figure]
      set new [dict get $after $figure]
      if {$new < $margin && $new < $old} {
        lappend reasons [format "%s %.1f ps (1.0: %.1f ps, margin %d ps)" $figure $new $old $margin]
      }
    }
  }
  foreach figure {slew_violations capacitance_violations} {
    if {[dict get $after $figure] > [dict get $before $figure]} {
      lappend reasons "$figure [dict get $after $figure] (1.0: [dict get $before $figure])"
    }
  }
  return $reasons
}

set reasons [repair_reasons $before $after]
if {[llength $reasons] == 0} {
  puts "eco1 repair: none needed"
} else {
  puts "eco1 repair needed: [join $reasons {; }]"
  timed repair {
    # Repair needs free sites, so the fill goes first and comes back at the
    # end. Fill is named by row and site, so cells that keep their place get
    # their old names back.
    set cells_before [dict create]
    foreach inst [$block getInsts] {
      dict set cells_before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_pin_swap -skip_remap -skip_cell_moves
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves \
      -max_buffer_percent $hold_buffer_percent

    set repaired [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
        dict set repaired $name $inst
      }
    }
    puts "eco1 repair cells: [dict size $repaired] new or resized ([join [dict keys $repaired] {, }])"
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $repaired [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    dict for {name inst} $repaired {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          dict set rerouted [$net getName] 1
        }
      }
    }
    global_route -end_incremental
    route_in_detail
    filler_placement $filler_masters
    global_connect
    check_1_0_places $places_before
    check_placement -verbose
    puts "eco1 nets routed again, repair included: [dict size $rerouted]"
    set changed [changed_wires $wires_before]
    puts "eco1 nets whose wires changed, repair included: [llength $changed]"

    extract_for_scenes $eco_dir/${stage}_repaired.spef
    check_scene_latencies
    set after [slack_figures]
    report_slacks after $after
    set reasons [repair_reasons $before $after]
    if {[llength $reasons] > 0} {
      puts "eco1 repair left: [join $reasons {; }]"
    }
  }
}
report_worst_paths

# ROUTER DRC
timed drc {
  set drc_report $design_dir/reports/${stage}_drc.rpt
  file delete $drc_report
  drt::check_drc -output_file $drc_report
  if {![file exists $drc_report]} {
    error "drt::check_drc wrote no report"
  }
  set violations 0
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
  puts "eco1 router violations: $violations"
  if {$violations > 0} {
    error "the router finds $violations violations, listed in $drc_report"
  }
}

# OUTPUTS
timed write {
  write_db $design_dir/$stage.odb
  write_def $design_dir/$stage.def
  write_verilog -remove_cells $filler_masters $design_dir/$stage.v
}

report_design_area
puts [format "eco1 stage: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
