source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES, DATABASE AND MODES
# Routing runs in the mode "all", as the base was routed. The three sign-off
# modes get scenes of their own, so that each is timed at both corners.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $design_dir/7_eco.odb
set block [ord::get_db_block]

set timing_modes {func shift bist}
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "metal_eco base: $design_dir/7_eco.odb, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

set eco_dir $design_dir/eco
file mkdir $eco_dir $design_dir/reports

# THE CHANGE
# Grid writes wait while a memory test is requested or being taken (design
# review R3-5). The base builds the write enable from the grid store's
# no-conflict term (u_grid_store._0529_) in four gates: write_taken's next
# state, the two macro address selects and the write gate. The spare AND3 of
# group g44 ANDs that term with the QN nets of u_mbist.requested and
# u_cdc.bist_start, and its Y takes over all four loads.
set spare spare_g44_and3_0
set spare_location {161298 107190}
set spare_tie spare_g44_low
set term_net u_grid_store._0529_
set term_loads {u_grid_store._1195_/A2 u_grid_store._1052_/A3 u_grid_store._1045_/B u_grid_store._1043_/A1}
set request_flop {u_mbist.requested$_SDFFE_PP0P_}
set start_flop {u_cdc.bist_start$_SDFF_PP0_}
set start_scan_load {u_coef_interp.last_column\[4\]$_DFFE_PP_}  ;# the database keeps the DEF escapes
set allowed_net u_grid_store.eco_write_allowed

# Masters, and every pin of each net, as the base has them
set base_masters [list \
  $spare AND3x1_ASAP7_75t_L \
  spare_g44_tielo TIELOx1_ASAP7_75t_L \
  u_grid_store._1040_ AO221x1_ASAP7_75t_L \
  u_grid_store._1195_ AO32x1_ASAP7_75t_L \
  u_grid_store._1052_ AO32x1_ASAP7_75t_L \
  u_grid_store._1045_ AND3x1_ASAP7_75t_L \
  u_grid_store._1043_ AO21x1_ASAP7_75t_L \
  $request_flop SDFHx1_ASAP7_75t_L \
  $start_flop SDFHx1_ASAP7_75t_L]
set base_nets [list \
  $term_net [list u_grid_store._1040_/Y {*}$term_loads] \
  u_mbist._042_ [list $request_flop/QN u_mbist._191_/A hold5149/A] \
  u_cdc._0578_ [list $start_flop/QN u_cdc._1468_/A $start_scan_load/SI]]
set base_drivers [list $term_net u_grid_store._1040_/Y u_mbist._042_ $request_flop/QN \
  u_cdc._0578_ $start_flop/QN $spare_tie spare_g44_tielo/L]
# Spare pin, net it joins
set spare_joins [list A $term_net B u_mbist._042_ C u_cdc._0578_ Y $allowed_net]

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

proc net_drivers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $name in the base"
  }
  return $net
}

proc find_iterm {pin} {
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance [file dirname $pin] in the base"
  }
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL"} {
    error "metal_eco: [file dirname $pin] has no pin [file tail $pin]"
  }
  return $iterm
}

# CHECKS ON THE BASE
# The edit stops on any cell, pin or net that differs from the plan.
foreach {name master} $base_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $name in the base"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "metal_eco: $name is [[$inst getMaster] getName], not $master"
  }
}
foreach {name pins} $base_nets {
  set net [find_net $name]
  if {[net_pins $net] ne [lsort $pins]} {
    error "metal_eco: $name connects [join [net_pins $net]], not [join [lsort $pins]]"
  }
}
foreach {name driver} $base_drivers {
  set net [find_net $name]
  if {[net_drivers $net] ne [list $driver]} {
    error "metal_eco: $name is driven by [join [net_drivers $net]], not $driver"
  }
}
set spare_inst [$block findInst $spare]
foreach {pin net} $spare_joins {
  set now [[find_iterm $spare/$pin] getNet]
  set now [expr {$now eq "NULL" ? "none" : [$now getName]}]
  set expected [expr {$pin eq "Y" ? "none" : $spare_tie}]
  if {$now ne $expected} {
    error "metal_eco: $spare/$pin is on $now, not $expected"
  }
}
if {[$spare_inst getLocation] ne $spare_location} {
  error "metal_eco: $spare stands at [$spare_inst getLocation], not $spare_location"
}
if {[$block findNet $allowed_net] ne "NULL"} {
  error "metal_eco: net $allowed_net exists already"
}
set tie [find_net $spare_tie]
foreach {name pins} $base_nets {
  puts "metal_eco base net $name: [join [net_pins [find_net $name]]]"
}

# SNAPSHOT OF THE BASE
# Every instance, fill included, with its master, place, orientation and status
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set cells_before [cell_snapshot]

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

# TIMING
set scene_pairs {}
foreach mode $timing_modes {
  lappend scene_pairs ${mode}_slow ${mode}_fast
}

# The extraction is read once for each scene. Read once for all, it would
# give the fast corner the slow clock latencies up to the clock gates.
proc extract_for_scenes {spef} {
  global rc_rules scene_pairs
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  foreach scene [list slow fast {*}$scene_pairs] {
    read_spef -corner $scene $spef
  }
}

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
    error "metal_eco: no clock latency could be read for scene $scene"
  }
  return $arrivals
}

# The tree runs at FF in about 60% of its SS time. A fast latency near the
# slow one means that the scenes share parasitics.
proc check_scene_latencies {} {
  global scene_pairs
  foreach {slow_scene fast_scene} $scene_pairs {
    set slow [latest_arrivals $slow_scene]
    set fast [latest_arrivals $fast_scene]
    dict for {clock late} $slow {
      if {![dict exists $fast $clock]} {
        error "metal_eco: clock $clock has no latency in scene $fast_scene"
      }
      set early [dict get $fast $clock]
      puts [format "clock %s: latest arrival %.1f ps in %s, %.1f ps in %s" $clock $late $slow_scene $early $fast_scene]
      if {$early > 0.75 * $late} {
        error "metal_eco: clock $clock reaches its registers in $fast_scene in $early ps,\
          too close to $late ps in $slow_scene"
      }
    }
  }
}

# Worst path of one kind: slack in ps, startpoint and endpoint, or none
proc worst_path {args} {
  sta::redirect_string_begin
  report_checks {*}$args -group_path_count 1 -sort_by_slack -format full -digits 1
  set text [sta::redirect_string_end]
  set slack ""
  set from ""
  set to ""
  foreach line [split $text "\n"] {
    regexp {^Startpoint: (\S+)} $line -> from
    regexp {^Endpoint: (\S+)} $line -> to
    if {$slack eq "" && [regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    if {[string match "*No paths found*" $text] || [string trim $text] eq ""} {
      return none
    }
    error "metal_eco: unread path report for $args: [string range $text 0 400]"
  }
  return [list $slack $from $to]
}

# Worst paths of each mode, and of the paths that the change touches
proc report_timing {label} {
  global timing_modes spare request_flop start_flop start_scan_load
  set macro_pins [get_pins -quiet {u_grid_store.u_ram_*.u_macro/addr_in* u_grid_store.u_ram_*.u_macro/ce_in
    u_grid_store.u_ram_*.u_macro/we_in}]
  if {[llength $macro_pins] != 20} {
    error "metal_eco: [llength $macro_pins] address, CE and WE pins found on the grid macros, not 20"
  }
  set rows [list "worst" {}]
  if {[llength [get_nets -quiet -of_objects [get_pins $spare/Y]]] > 0} {
    lappend rows "through $spare/Y" [list -through [get_pins $spare/Y]]
  }
  lappend rows "through u_grid_store._1045_/Y" [list -through [get_pins u_grid_store._1045_/Y]] \
    "to grid macro address, CE, WE" [list -to $macro_pins] \
    "to u_grid_store.write_taken" [list -to [get_pins {u_grid_store.write_taken$_SDFFE_PP0P_/D}]] \
    "from u_mbist.requested" [list -from [get_cells $request_flop]] \
    "from u_cdc.bist_start" [list -from [get_cells $start_flop]] \
    "scan link u_cdc.bist_start to last_column[4]" \
      [list -from [get_cells $start_flop] -to [get_pins $start_scan_load/SI]]
  foreach mode $timing_modes {
    foreach {check scene} [list setup ${mode}_slow hold ${mode}_fast hold ${mode}_slow] {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      set corner [expr {[string match *_slow $scene] ? "SS" : "FF"}]
      foreach {name filter} $rows {
        if {$scene eq "${mode}_slow" && $check eq "hold" && $name ne "worst"} {
          continue
        }
        set path [worst_path -path_delay $delay -scenes $scene {*}$filter]
        if {$path eq "none"} {
          puts [format "metal_eco %-6s %-5s %-5s %-2s %-46s no timed path" $label $mode $check $corner $name]
        } else {
          lassign $path slack from to
          puts [format "metal_eco %-6s %-5s %-5s %-2s %-46s %+9.1f ps  %s -> %s" \
            $label $mode $check $corner $name $slack $from $to]
        }
      }
    }
  }
}

proc report_change_paths {} {
  global timing_modes spare
  foreach mode $timing_modes {
    report_checks -path_delay max -scenes ${mode}_slow -through [get_pins $spare/Y] -fields {cap slew fanout} -digits 1
    report_checks -path_delay min -scenes ${mode}_fast -through [get_pins $spare/Y] -fields {cap slew fanout} -digits 1
  }
}

extract_for_scenes $eco_dir/8_metal_eco_base.spef
check_scene_latencies
report_timing before

# EDIT
# The incremental routing session must be open before the first edit. The
# spare and its tie net are dont_touch, which refuses new connections, so
# the mark is lifted for the edit and put back after it.
global_route -start_incremental

$spare_inst setDoNotTouch 0
$tie setDoNotTouch 0
set allowed [odb::dbNet_create $block $allowed_net]
$allowed setSigType SIGNAL
foreach pin $term_loads {
  set iterm [find_iterm $pin]
  $iterm disconnect
  $iterm connect $allowed
}
foreach {pin name} $spare_joins {
  set iterm [find_iterm $spare/$pin]
  $iterm disconnect
  $iterm connect [find_net $name]
}
$spare_inst setDoNotTouch 1
$tie setDoNotTouch 1

set touched {}
foreach name [list $term_net u_mbist._042_ u_cdc._0578_ $spare_tie $allowed_net] {
  set net [find_net $name]
  lappend touched $net
  puts "metal_eco edit $name: [join [net_pins $net]]"
}

# ROUTING
# Only the touched nets lose their wires. The tie net must go too, since
# its wires still reach the spare's joined inputs.
set rerouted {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "metal_eco nets routed again: [llength $rerouted] ([join [lsort $rerouted] {, }])"
global_route -end_incremental

set route_report $design_dir/reports/8_metal_eco_route_drc.rpt
detailed_route -output_drc $route_report -droute_end_iter $droute_end_iter -or_seed $droute_seed \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    error "metal_eco: net [$net getName] has no wire after routing"
  }
}

# The router may also move wires of nets beside the rerouted ones.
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
set changed [lsort $changed]
puts "metal_eco nets whose wires changed (length, segment count or extent): [llength $changed] ([join $changed {, }])"

# CELLS AFTER THE EDIT
set cells_after [cell_snapshot]
set added 0
set removed 0
set moved 0
set resized 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  } elseif {[lindex $cell 0] ne [lindex [dict get $cells_after $name] 0]} {
    incr resized
  } elseif {[lrange $cell 1 end] ne [lrange [dict get $cells_after $name] 1 end]} {
    incr moved
  }
}
puts "metal_eco cells added $added, removed $removed, moved $moved, resized $resized,\
  of [dict size $cells_before] with fill"
if {$added + $removed + $moved + $resized > 0} {
  error "metal_eco: the edit changed cells of the base"
}
check_placement -verbose

# TIMING AFTER THE EDIT
extract_for_scenes $eco_dir/8_metal_eco.spef
check_scene_latencies
report_timing after
report_change_paths

# ROUTER DRC
set drc_report $design_dir/reports/8_metal_eco_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
  error "metal_eco: the router's check wrote no report"
}
set violations 0
set report [open $drc_report]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "metal_eco router violations: $violations"
if {$violations > 0} {
  error "metal_eco: $violations router violations, listed in $drc_report"
}

# OUTPUTS
write_db $design_dir/8_metal_eco.odb
write_def $design_dir/8_metal_eco.def
write_verilog -remove_cells $filler_masters $design_dir/8_metal_eco.v

report_design_area
