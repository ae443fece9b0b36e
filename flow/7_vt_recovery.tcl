source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES AND DESIGN
# The SS views are read first. The SRAM views serve both corners and are
# read once.
foreach lib [concat $slow_libs $fast_libs] {
  if {![info exists read($lib)]} {
    read_liberty $lib
    set read($lib) 1
  }
}
read_db $design_dir/7_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $design_dir/reports
file mkdir $report_dir

# Spares stay LVT as placed, so that a later metal change finds the masters
# that the spare report lists. A spare of another threshold on entry means
# that an earlier stage changed it, and the stage stops.
proc check_spares {when} {
  set wrong {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
      lappend wrong "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  if {[llength $wrong]} {
    error "vt recovery: [llength $wrong] spare cells are not LVT $when: [lrange $wrong 0 9]"
  }
}
check_spares "on entry"

# PARASITICS
# A twin keeps every wire, so one extraction serves the whole stage.
source flow/extract.tcl
set spef [signoff_extract 7_vt_recovery]
read_spef -name routed $spef

# MODES AND CORNERS
# Sign-off times one mode at one corner a session, and each session's SDC
# picks the register that the port budgets count from at that corner. Each
# pair is therefore a mode of its own here, with a single scene. The SDC's
# helper measures the clock arrivals at every scene of the session, so while
# a mode's SDC is read the timer lists only that mode's scene. Read with
# every scene in view, bist took another reference register and read 0.4 ps
# off sign-off on run 011.
set ::clock_tree_built 1
set corner_libs [dict create slow $slow_libs fast $fast_libs]
set scenes {}
foreach mode $vt_modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set_mode $scene
    define_scene $scene -mode $scene -liberty [dict get $corner_libs $corner] -spef routed
    set ::sdc_mode $mode
    set ::scene_in_view $scene
    rename ::sta::scenes ::sta::every_scene
    proc ::sta::scenes {} {
      lmap scene [::sta::every_scene] {
        if {[$scene name] ne $::scene_in_view} continue
        set scene
      }
    }
    read_sdc -mode $scene [file dirname $sdc_file]/${design_name}_$mode.sdc
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
    lappend scenes $scene
  }
}

proc scene_slacks {} {
  global scenes
  set slacks [dict create]
  foreach scene $scenes {
    dict set slacks $scene [list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  return $slacks
}

# LEAKAGE AT SS
# A cell's leakage is the mean over its leakage states in the SS Liberty,
# in nW. The power check weights the states by activity, so these figures
# only rank the thresholds.
proc read_leakage {files} {
  set leakage [dict create]
  foreach file $files {
    if {[string match *.gz $file]} {
      set text [exec zcat $file]
    } else {
      set channel [open $file]
      set text [read $channel]
      close $channel
    }
    set scale 1e-3
    unset -nocomplain unit
    regexp {leakage_power_unit\s*:\s*"1(\w+)"} $text -> unit
    if {[info exists unit]} {
      set scale [dict get {pW 1e-3 nW 1.0 uW 1e3 mW 1e6} $unit]
    }
    set cell ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set cell $name
        set sum($cell) 0.0
        set states($cell) {}
      } elseif {$cell ne "" && [regexp {^\s*when\s*:\s*"([^"]*)"} $line -> state]} {
        if {$state ni $states($cell)} {
          lappend states($cell) $state
        }
      } elseif {$cell ne "" && [regexp {^\s*value\s*:\s*([-+0-9.eE]+)\s*;} $line -> value]} {
        set sum($cell) [expr {$sum($cell) + $value * $scale}]
      }
    }
    foreach cell [array names sum] {
      dict set leakage $cell [expr {$sum($cell) / max(1, [llength $states($cell)])}]
    }
    array unset sum
    array unset states
  }
  return $leakage
}
set leakage [read_leakage $slow_libs]

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# Counts and leakage by threshold, without fill, taps and macros
proc vt_census {} {
  global leakage
  set census [dict create L {0 0.0} SL {0 0.0} R {0 0.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set vt [vt_of [$master getName]]
    if {$vt eq ""} {
      continue
    }
    if {![dict exists $leakage [$master getName]]} {
      error "vt recovery: no SS leakage for [$master getName]"
    }
    lassign [dict get $census $vt] count power
    dict set census $vt [list [incr count] [expr {$power + [dict get $leakage [$master getName]]}]]
  }
  return $census
}

set census_before [vt_census]
set slacks_before [scene_slacks]
foreach scene $scenes {
  lassign [dict get $slacks_before $scene] setup hold
  puts [format "vt recovery before %-11s setup %8.1f ps  hold %6.1f ps" $scene $setup $hold]
}

# An input under a floor is reported. Swaps on its failing paths then stand
# only where they lose no slack there.
dict for {scene figures} $slacks_before {
  lassign $figures setup hold
  if {[string match *_slow $scene] && $setup < $vt_setup_floor} {
    puts [format "vt recovery: %s setup is %.1f ps on entry, under the floor of %d ps" $scene $setup $vt_setup_floor]
  }
  if {[string match *_fast $scene] && $hold < $vt_hold_floor} {
    puts [format "vt recovery: %s hold is %.1f ps on entry, under the floor of %d ps" $scene $hold $vt_hold_floor]
  }
}

# TWINS
# A twin must have the same size and pin shapes, so that the routed
# database keeps its wires when a cell changes over, and must be timed at
# both corners.
proc twin_of {master vt} {
  global vt_unmatched_views
  set target [dict get {SL L L R} $vt]
  set name [regsub "_ASAP7_75t_${vt}\$" [$master getName] "_ASAP7_75t_$target"]
  if {$target eq "R" && [regsub {_ASAP7_75t_R$} $name {}] in $vt_unmatched_views} {
    return ""
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [llength [get_lib_cells -quiet */$name]] != 2} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return ""
    }
    foreach side {xMin yMin xMax yMax} {
      if {[[$mterm getBBox] $side] != [[$other getBBox] $side]} {
        return ""
      }
    }
  }
  return $name
}

proc pin_slacks {pins field} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin $field]
    lappend slacks [expr {[string is double -strict $slack] ? $slack : 1e30}]
  }
  return $slacks
}

# The scene where a pin has its worst slack on one side. An endpoint or a
# startpoint may not count as a point that paths pass through.
proc worst_scene {pin side} {
  global scenes
  set worst ""
  set worst_slack 1e30
  foreach option {-through -to -from} {
    foreach scene $scenes {
      foreach end [sta::find_timing_paths $option $pin -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$slack < $worst_slack} {
          set worst_slack $slack
          set worst $scene
        }
      }
    }
    if {$worst ne ""} {
      return [format "%s %.1f" $worst $worst_slack]
    }
  }
  error "vt recovery: no $side path through [get_full_name $pin] in any scene"
}

# CLOCK TREE
# Cells between the clock ports and the registers, found by walking the
# clock nets down to the first sequential cell or macro
proc clock_tree_cells {} {
  global clock_nets
  set clock_nets [dict create]
  set tree [dict create]
  set nets {}
  foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
      lappend nets [get_nets -quiet -of_objects $source]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
      continue
    }
    dict set clock_nets [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $tree $name]
          || ([get_property $cell is_sequential] && ![get_property $cell is_clock_gate])
          || [get_property $cell is_macro]} {
        continue
      }
      dict set tree $name 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend nets [get_nets -quiet -of_objects $output]
      }
    }
  }
  return $tree
}
set clock_tree [clock_tree_cells]
puts "vt recovery: [dict size $clock_tree] cells on the clock tree"

# CANDIDATES
# Clock buffers and clock gates set latency and skew, which the tree and
# the hold repair were built on, and keep their threshold. Flip-flops may
# change. An entry is: instance, from, to, result, reason, limiting pin,
# its slack, and the cell's own setup and hold slack after a swap.
set entries {}
set candidates {SL {} L {}}
set names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![[$inst getMaster] isBlock]} {
    lappend names [$inst getName]
  }
}
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set vt [vt_of [$master getName]]
  set reason ""
  if {[$master getType] eq "CORE_WELLTAP"} {
    set reason "tap cell"
  } elseif {$vt eq "R"} {
    continue
  } elseif {$vt eq ""} {
    set reason "no threshold in the master name"
  } elseif {[string match spare_* $name]} {
    set reason "spare"
  } elseif {[$inst isDoNotTouch]} {
    set reason "dont_touch"
  } elseif {[dict exists $clock_tree $name]} {
    set reason [expr {[get_property [sta::find_instance $name] is_clock_gate] ? "clock gate" : "clock tree"}]
  } elseif {[set twin [twin_of $master $vt]] eq ""} {
    set reason "no twin"
  }
  if {$reason ne ""} {
    lappend entries [list $name [$master getName] - refused $reason - - - -]
    continue
  }
  set cell [sta::find_instance $name]
  set own [get_pins -of_objects $cell]
  set slacks [pin_slacks $own slack_max]
  set setup [tcl::mathfunc::min {*}$slacks]
  if {$setup < $vt_setup_floor + $vt_trial_margin} {
    set worst [lindex $own [lsearch -real -exact $slacks $setup]]
    lassign [worst_scene $worst max] scene slack
    lappend entries [list $name [$master getName] $twin refused "setup at $scene, under the trial margin" \
                       [get_full_name $worst] $slack - -]
    continue
  }
  if {$vt eq "L" && $setup < $vt_lvt_trial_slack} {
    lappend entries [list $name [$master getName] $twin refused "not tried, under $vt_lvt_trial_slack ps of setup" \
                       - - [format %.1f $setup] -]
    continue
  }
  dict lappend candidates $vt [list $cell $name [$master getName] $twin $setup]
}
puts "vt recovery: [llength [dict get $candidates SL]] SLVT and [llength [dict get $candidates L]] LVT candidates, [llength $entries] cells refused outright"

# SWAPS
# SLVT cells go back to LVT first, since each saves several times what an
# LVT to RVT swap saves. Within a pass, cells with the most setup slack at
# entry go first, in groups. A group stands when every mode keeps setup at
# SS and hold at FF at or above its floor, or no worse than on entry where
# the entry was already under it. A group that breaks a floor is undone and
# split in halves. A group of vt_min_group cells or fewer (vt_min_group_slvt
# in the SLVT pass) that still breaks one is refused as a whole, with the mode, corner and worst slack that
# stopped it. Judging every scene's worst slack needs one timing update a
# group, where watching each cell's own pins took over half an hour.
proc floor_broken {} {
  global scenes slacks_before vt_setup_floor vt_hold_floor
  foreach scene $scenes {
    lassign [dict get $slacks_before $scene] setup_entry hold_entry
    if {[string match *_slow $scene]} {
      set setup [sta::worst_slack -max -scene $scene]
      if {$setup < min($vt_setup_floor, $setup_entry - 0.001)} {
        return [list setup $scene $setup]
      }
    } else {
      set hold [sta::worst_slack -min -scene $scene]
      if {$hold < min($vt_hold_floor, $hold_entry - 0.001)} {
        return [list hold $scene $hold]
      }
    }
  }
  return {}
}

proc record_swap {candidate} {
  global entries swap_count
  lassign $candidate cell name from to setup
  dict incr swap_count [vt_of $from]
  lappend entries [list $name $from $to swapped - - - [format %.1f $setup] -]
}

proc swap_group {group min_group} {
  global entries group_count
  incr group_count
  foreach candidate $group {
    replace_cell [lindex $candidate 0] [lindex $candidate 3]
  }
  set broken [floor_broken]
  if {[llength $broken] == 0} {
    foreach candidate $group {
      record_swap $candidate
    }
    return
  }
  foreach candidate $group {
    replace_cell [lindex $candidate 0] [lindex $candidate 2]
  }
  if {[llength $group] <= $min_group} {
    lassign $broken side scene slack
    foreach candidate $group {
      lassign $candidate cell name from to setup
      lappend entries [list $name $from $to refused "$side at $scene with its group of [llength $group]" \
                         worst [format %.1f $slack] [format %.1f $setup] -]
    }
    return
  }
  set half [expr {[llength $group] / 2}]
  swap_group [lrange $group 0 [expr {$half - 1}]] $min_group
  swap_group [lrange $group $half end] $min_group
}

# Cells come in falling order of slack, so once two whole batches in a row
# gave no swap, the rest of the pass is refused untried to bound the run
# time.
set swap_count {SL 0 L 0}
set group_count 0
foreach vt {SL L} {
  set queue [lsort -real -decreasing -index 4 [dict get $candidates $vt]]
  set barren 0
  for {set first 0} {$first < [llength $queue]} {incr first $vt_batch} {
    set before [dict get $swap_count $vt]
    swap_group [lrange $queue $first [expr {$first + $vt_batch - 1}]] \
      [expr {$vt eq "SL" ? $vt_min_group_slvt : $vt_min_group}]
    puts "vt recovery: [expr {min($first + $vt_batch, [llength $queue])}] of [llength $queue] $vt candidates tried, $group_count groups timed"
    set barren [expr {[dict get $swap_count $vt] == $before ? $barren + 1 : 0}]
    if {$barren == 2} {
      foreach candidate [lrange $queue [expr {$first + $vt_batch}] end] {
        lassign $candidate cell name from to setup
        lappend entries [list $name $from $to refused "not tried, two batches with more slack gave no swap" \
                           - - [format %.1f $setup] -]
      }
      break
    }
  }
}
puts "vt recovery: [dict get $swap_count SL] SLVT to LVT, [dict get $swap_count L] LVT to RVT"

# RESULT
# Every swap was judged on its own paths. Each scene's worst slack is held
# to the same rule, or the stage stops.
check_spares "after the swaps"
set slacks_after [scene_slacks]
set failures {}
foreach scene $scenes {
  lassign [dict get $slacks_before $scene] setup hold
  lassign [dict get $slacks_after $scene] setup_after hold_after
  puts [format "vt recovery after  %-11s setup %8.1f ps  hold %6.1f ps" $scene $setup_after $hold_after]
  if {$setup_after < $vt_setup_floor && $setup_after < $setup - 0.001} {
    lappend failures "$scene setup fell from $setup to $setup_after ps"
  }
  if {$hold_after < $vt_hold_floor && $hold_after < $hold - 0.001} {
    lappend failures "$scene hold fell from $hold to $hold_after ps"
  }
}
if {[llength $failures]} {
  error "vt recovery: [join $failures {; }]"
}
set census_after [vt_census]

# REPORT
set report [open $report_dir/7_vt_recovery.rpt w]
puts $report "Vt recovery on $design_dir/7_eco.odb"
puts $report "floors: setup $vt_setup_floor ps, hold $vt_hold_floor ps, worst of modes [join $vt_modes {, }] at SS and FF"
puts $report ""
puts $report [format "%-4s %8s %8s %12s %12s" vt before after "before_nW" "after_nW"]
set totals {0 0 0.0 0.0}
foreach vt {L SL R} {
  lassign [dict get $census_before $vt] count_before power_before
  lassign [dict get $census_after $vt] count_after power_after
  puts $report [format "%-4s %8d %8d %12.1f %12.1f" $vt $count_before $count_after $power_before $power_after]
  set totals [list [expr {[lindex $totals 0] + $count_before}] [expr {[lindex $totals 1] + $count_after}] \
                [expr {[lindex $totals 2] + $power_before}] [expr {[lindex $totals 3] + $power_after}]]
}
puts $report [format "%-4s %8d %8d %12.1f %12.1f" all {*}$totals]
puts $report ""
puts $report [format "%-11s %10s %10s %10s %10s" scene setup_before hold_before setup_after hold_after]
foreach scene $scenes {
  puts $report [format "%-11s %10.1f %10.1f %10.1f %10.1f" $scene {*}[dict get $slacks_before $scene] \
                  {*}[dict get $slacks_after $scene]]
}
set refused [llength [lsearch -all -index 3 $entries refused]]
puts $report ""
puts $report "swapped [expr {[dict get $swap_count SL] + [dict get $swap_count L]}], refused $refused"
puts $report ""
puts $report "instance from to result reason limiting_pin limiting_slack_ps own_setup_ps own_hold_ps"
foreach entry [lsort -index 0 $entries] {
  puts $report [join [lreplace $entry 4 4 [string map {{ } _} [lindex $entry 4]]]]
}
close $report

# OUTPUTS
write_db $design_dir/7_vt_recovery.odb
write_def $design_dir/7_vt_recovery.def
write_verilog -remove_cells $filler_masters $design_dir/7_vt_recovery.v
file copy -force $spef $design_dir/7_vt_recovery.spef
