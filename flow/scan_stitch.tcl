source flow/settings.tcl
set_thread_count $thread_count

read_db $design_dir/3_1_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK net leads back to, through
# buffers, inverters and the clock gates' CLK pins.
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_root {net} {
  global clock_root_of
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists clock_root_of($net)]} {
      set clock_root_of($start) $clock_root_of($net)
      return $clock_root_of($net)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_root_of($start) [[lindex $bterms 0] getName]
      return $clock_root_of($start)
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set next [$driver findITerm CLK]
    } else {
      set inputs [signal_inputs $driver]
      if {[llength $inputs] != 1} {
        error "clock of [$start getName] passes $master_name [$driver getName], which is no buffer, inverter or clock gate"
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      error "clock path through [$driver getName] is open"
    }
  }
  error "clock path of [$start getName] is deeper than 64 cells"
}

# Spare flops stay off the chains, with their clock and scan pins tied.
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set root [clock_root $clock_net]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  switch -- $root {
    core_clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default  { error "scan flop [$inst getName] is clocked from $root" }
  }
}
puts "scan flops: [llength $core_flops] on core_clk, [llength $ring_flops] on ring_clk"

# ORDER
# Core flops are dealt into seven strips of equal count from west to east.
# Each chain runs down the western half of its strip and back up the
# eastern half, so that both ends stand near the north edge.
# Within a half it snakes across bands of a few rows.

proc snake {flops descending} {
  global scan_band_height
  set bands [dict create]
  foreach entry $flops {
    dict lappend bands [expr {int(floor([lindex $entry 2] / $scan_band_height))}] $entry
  }
  set order {}
  set band_keys [lsort -integer [dict keys $bands]]
  if {$descending} {
    set band_keys [lreverse $band_keys]
  }
  set eastward 1
  foreach key $band_keys {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  return [concat [snake $west 1] [snake $east 0]]
}

proc excluded {inst} {
  global scan_end_exclude
  foreach pattern $scan_end_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A synchronizer stage at either end is swapped with the nearest flop inward
# that may end a chain.
proc clear_ends {order} {
  foreach end {first last} {
    if {$end eq "last"} {
      set order [lreverse $order]
    }
    if {[excluded [lindex $order 0 0]]} {
      set found 0
      for {set i 1} {$i < [llength $order]} {incr i} {
        if {![excluded [lindex $order $i 0]]} {
          set swap [lindex $order $i]
          lset order $i [lindex $order 0]
          lset order 0 $swap
          set found 1
          break
        }
      }
      if {!$found} {
        error "a chain holds only synchronizer stages"
      }
    }
    if {$end eq "last"} {
      set order [lreverse $order]
    }
  }
  return $order
}

set core_chains [expr {$scan_chain_count - 1}]
set chains [dict create]
set by_x [lsort -real -index 1 $core_flops]
set strip_size [expr {double([llength $by_x]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {int(round($chain * $strip_size))}]
  set last [expr {int(round(($chain + 1) * $strip_size)) - 1}]
  dict set chains $chain [clear_ends [chain_order [lrange $by_x $first $last]]]
}
dict set chains $scan_ring_chain [clear_ends [chain_order $ring_flops]]

# STITCH
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. The old drivers are taken off, and any
# cell left driving nothing is removed with them.
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set loaded 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set sinks 0
      foreach other [$input getITerms] {
        if {[$other isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks == 0 && [llength [$input getBTerms]] == 0} {
        remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Unless the pins are held, the scan ports move along the north edge to
# above their chain's ends, clear of every other pin there.
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set north_pins_x {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] == [[$block getDieArea] yMax] && ![string match scan_* [$bterm getName]]} {
      lappend north_pins_x [expr {double([$box xCenter]) / $dbu}]
    }
  }
}

proc move_scan_pin {name x} {
  global north_pins_x die_top pin_layer_vertical
  set spacing 0.2
  set free 0
  for {set step 0} {$step < 200 && !$free} {incr step} {
    set candidate [expr {$x + ($step % 2 ? 1 : -1) * ($step + 1) / 2 * $spacing}]
    set free 1
    foreach used $north_pins_x {
      if {abs($used - $candidate) < $spacing} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    error "no free place on the north edge near $x for $name"
  }
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $candidate $die_top] \
    -force_to_die_boundary
  lappend north_pins_x $candidate
}

set buffer_master [$db findMaster $scan_buffer_master]
set report [open $design_dir/scan_chains.txt w]
puts $report "# chain position instance (written by the scan stitching step)"
dict for {chain order} $chains {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $previous
  }

  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_q"]
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  set out_net [$out_term getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_term connect $out_net
  }
  remove_driver $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end 0] getLocation]
  $buffer setPlacementStatus PLACED

  set first [lindex $order 0]
  set last [lindex $order end]
  if {!$held_pins} {
    move_scan_pin "scan_in\[$chain\]" [lindex $first 1]
    move_scan_pin "scan_out\[$chain\]" [lindex $last 1]
  }
  puts [format "chain %d: %5d flops, %-8s from %s to %s" $chain [llength $order] \
    [expr {$chain == $scan_ring_chain ? "ring_clk" : "core_clk"}] [[lindex $first 0] getName] [[lindex $last 0] getName]]
}
close $report
global_connect

# Every scan input but the spares' must now be on a chain.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "scan flop [$inst getName] was left off the chains"
    }
  }
}

write_db $design_dir/3_2_scan_stitch.odb
