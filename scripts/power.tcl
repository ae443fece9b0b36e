source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES
# SS at 0.63 V and 100 C, LVT and SLVT, and the SRAM views.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
set reports $::env(POWER_REPORTS)
set out [open $reports/libraries.txt w]
puts $out [join $slow_libs \n]
close $out

# DESIGN
read_def $::env(POWER_DEF)
set sdc_mode func
read_sdc $::env(POWER_SDC)
source $platform_dir/setRC.tcl

# PARASITICS
switch $::env(POWER_PARASITICS) {
  spef {
    read_spef $::env(POWER_SPEF)
  }
  extract {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $reports/extracted.spef
    read_spef $reports/extracted.spef
  }
  estimate {
    estimate_parasitics -placement
  }
  default {
    error "POWER_PARASITICS must be spef, extract or estimate"
  }
}
report_parasitic_annotation

# CLOCK NETWORK
# Each clock is walked from its port through buffers and inverters. Tree
# cells that reach the gates' clock inputs are the trunk. Behind a gate the
# tree cells and registers are gated. Tree cells that feed registers
# straight from the trunk, and those registers, are ungated.
# Spare registers have their clock pins tied low and are left out.
set block [ord::get_db_block]
set used_spares $::env(POWER_USED_SPARES)
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst_name [[$iterm getInst] getName]
  if {![[[$iterm getInst] getMaster] isBlock]
      && (![string match spare_* $inst_name] || $inst_name in $used_spares)} {
    dict set clock_pins $iterm 1
  }
}

proc tree_kind {master} {
  global tree_kinds
  if {![info exists tree_kinds($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
      set tree_kinds($master) other
    } elseif {[string match ICG* $master]} {
      set tree_kinds($master) gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set tree_kinds($master) buffer
    } else {
      set tree_kinds($master) other
    }
  }
  return $tree_kinds($master)
}

# Returns 1 when a gate lies below the net. Classes are kept by database
# instance.
proc walk_clock {net gated} {
  global clock_pins clock_class register_class
  set feeds_gate 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $clock_pins $iterm]} {
      set register_class($inst) [expr {$gated ? "gated" : "ungated"}]
      continue
    }
    set master [[$inst getMaster] getName]
    set kind [tree_kind $master]
    if {$kind eq "other"} {
      error "clock net [$net getName] reaches [$inst getName] ($master), neither a tree cell, a gate nor a register"
    }
    set below 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set below [expr {[walk_clock [$output getNet] [expr {$gated || $kind eq "gate"}]] || $below}]
      }
    }
    if {$kind eq "gate"} {
      set clock_class($inst) gate
      set feeds_gate 1
    } elseif {$below} {
      set clock_class($inst) trunk
    } else {
      set clock_class($inst) [expr {$gated ? "gated_tree" : "ungated_tree"}]
    }
    set feeds_gate [expr {$feeds_gate || $below}]
  }
  return $feeds_gate
}

foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    walk_clock [[$block findBTerm [get_full_name $port]] getNet] 0
  }
}
set unreached [expr {[dict size $clock_pins] - [array size register_class]}]
if {$unreached != 0} {
  error "$unreached register clock pins not reached from a clock port"
}
puts "clock network: [array size clock_class] tree cells and gates, [array size register_class] registers"

# SRAM INTERFACE
# Cells on a net that reaches a macro's signal pin, and the hold buffers
# chained in front of them. Clock cells are taken by the clock network first.
set sram_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        dict set sram_cells [$other getInst] 1
      }
    }
  }
}
set pending [dict keys $sram_cells]
while {[llength $pending]} {
  set pending [lassign $pending inst]
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && ![dict exists $sram_cells $driver]} {
        dict set sram_cells $driver 1
        lappend pending $driver
      }
    }
  }
}

# CELL GROUPS
# Units are the top-level instance prefixes. Cells that the tree builder and
# the timing repair name for themselves are kept apart, and so are the spares
# and the spares that a fix has taken.
set units {u_stream_in u_line_buffer u_window u_coef_interp u_mult_array u_noise_ctrl u_stream_out
           u_regs u_cdc u_mbist u_ring_node u_grid_store u_line_timing}
set cells {}
set registers {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set name [get_full_name $inst]
  set prefix [lindex [split $name .] 0]
  if {$prefix in $units} {
    set unit $prefix
  } elseif {$name in $used_spares} {
    set unit spare_in_use
  } elseif {[string match spare_* $name]} {
    set unit spare
  } elseif {[regexp {^(clkbuf_|clock_leaf|sram_clock)} $name]} {
    set unit clock_tree
  } elseif {[regexp {^(hold|rebuffer|remap|load_slew|input|output|split|wire)[0-9]+$} $name]} {
    set unit repair
  } else {
    set unit top_level
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix]} {
    error "[$master getName] has no threshold voltage in its name"
  }
  set vt [dict get {R RVT L LVT SL SLVT} $suffix]
  set clock [expr {[info exists clock_class($db_inst)] ? $clock_class($db_inst) : ""}]
  if {$unit eq "spare"} {
    set group spare
  } elseif {$clock ne ""} {
    set group clock_network
  } elseif {[info exists register_class($db_inst)]} {
    set group register
  } elseif {[dict exists $sram_cells $db_inst]} {
    set group sram_interface
  } else {
    set group combinational
  }
  lappend cells [list $inst $unit $vt $clock $group]
  if {[info exists register_class($db_inst)]} {
    lappend registers [list $inst $register_class($db_inst)]
  }
}

# Non-clock pins of every register, so that a second pass can hold them
# still and leave only the power drawn by the clock pin.
set register_data_pins {}
foreach entry $registers {
  foreach pin [get_pins -of_objects [lindex $entry 0]] {
    if {![dict exists $clock_pins [sta::sta_to_db_pin $pin]]} {
      lappend register_data_pins $pin
    }
  }
}

# BREAKDOWN
# One row a group: cells, then internal, switching and leakage power in W.
proc add_power {table key values} {
  upvar $table sums
  lassign $sums($key) count internal switching leakage
  lassign $values add_internal add_switching add_leakage
  set sums($key) [list [incr count] [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] \
                    [expr {$leakage + $add_leakage}]]
}

# Each cell's leakage and pin duties also go to a states report, from which
# power.py weights the leakage states again.
proc write_breakdown {window path states_path} {
  global cells registers register_data_pins units
  set scene [sta::cmd_scene]
  set states [open $states_path w]
  puts $states "window $window"
  array set sums {}
  foreach key [concat {{total standard_cells} {vt RVT} {vt LVT} {vt SLVT}} \
                 [lmap group {register combinational clock_network sram_interface spare} {list group $group}] \
                 [lmap unit [concat $units clock_tree repair spare spare_in_use top_level] {list unit $unit}] \
                 [lmap class {trunk gate gated_tree gated_register_pins ungated_tree ungated_register_pins} {list clock $class}]] {
    set sums($key) {0 0.0 0.0 0.0}
  }
  foreach entry $cells {
    lassign $entry inst unit vt clock group
    set values [lrange [sta::instance_power $inst $scene] 0 2]
    add_power sums [list total standard_cells] $values
    add_power sums [list group $group] $values
    add_power sums [list unit $unit] $values
    add_power sums [list vt $vt] $values
    if {$clock ne ""} {
      add_power sums [list clock $clock] $values
    }
    set duties {}
    foreach pin [get_pins -of_objects $inst] {
      if {![$pin is_pwr_gnd]} {
        lappend duties [get_property $pin lib_pin_name]=[lindex [get_property $pin activity] 1]
      }
    }
    puts $states [format "%s %s %s %s %s %s %.6e %s" [get_full_name $inst] [get_property $inst ref_name] $unit $vt \
                    [expr {$clock eq "" ? "-" : $clock}] $group [lindex $values 2] [join $duties ,]]
  }
  puts $states end
  close $states

  # The held pins get a duty of 0.5, which weights the clock pin's
  # state-dependent tables evenly. They are released afterwards, and the
  # next window's dump annotates them again.
  set_power_activity -pins $register_data_pins -density 0 -duty 0.5
  foreach entry $registers {
    lassign $entry inst class
    set internal [lindex [sta::instance_power $inst $scene] 0]
    add_power sums [list clock ${class}_register_pins] [list $internal 0.0 0.0]
  }
  unset_power_activity -pins $register_data_pins

  set out [open $path w]
  puts $out "window $window"
  foreach key [lsort [array names sums]] {
    puts $out [format "%s %s %d %.6e %.6e %.6e" {*}$key {*}$sums($key)]
  }
  puts $out end
  close $out
}

# WINDOWS
# Each window's dump starts at time zero and holds every top-level net, so
# every pin is annotated afresh by each read.
foreach window $::env(POWER_WINDOWS) {
  set start [clock seconds]
  read_vcd -scope kazoo_dbl_tb/dut $::env(POWER_ACTIVITY)/$window.vcd
  report_activity_annotation > $reports/$window.activity.rpt
  report_power -digits 6 > $reports/$window.power.rpt
  set reported [clock seconds]
  write_breakdown $window $reports/$window.breakdown.rpt $reports/$window.states.rpt
  puts "window $window: power [expr {$reported - $start}] s, breakdown [expr {[clock seconds] - $reported}] s"
}
