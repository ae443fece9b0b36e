source flow/settings.tcl
set_thread_count $thread_count

set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set views_dir $::env(VIEWS_DIR)
set corner_libs [dict get [dict create SS $slow_libs FF $fast_libs] $corner]
set table $views_dir/checks/timing_${side}_$corner.txt

set port_groups {
  stream_in  core_clk input  {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}
  stream_out core_clk output {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid s_axis_tready}
  ring_in    ring_clk input  {ring_in_data* ring_in_valid}
  ring_out   ring_clk output {ring_out_data* ring_out_valid}
}
set output_loads {s_axis_tready 2 m_axis_* 8 ring_out_* 4 scan_out* 4}

if {$side eq "block"} {
  # FLAT BLOCK
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_db $design_dir/$::env(FINAL_STAGE).odb
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  set sdc_mode func
  read_sdc $sdc_file
  read_spef $::env(VIEWS_SPEF)
  set latency_options {}
} else {
  # ABSTRACT AND MODEL
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $views_dir/$design_name.lef
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    error "the abstract holds no macro $design_name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  if {abs([lindex $size 0] - $die_width) > 1e-3 || abs([lindex $size 1] - $die_height) > 1e-3} {
    error "abstract size $size, die $die_width x $die_height"
  }
  puts "abstract size: $size"

  # Obstructions lie on the signal layers only. Those on the keep-out layers
  # stay clear of the keep-out box, and those above cover it.
  set signal_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend signal_layers [$layer getName]
      if {[$layer getName] eq $max_routing_layer} {
        break
      }
    }
  }
  set keepout_channel [open $views_dir/checks/keepout.txt]
  lassign [gets $keepout_channel] kx0 ky0 kx1 ky1
  close $keepout_channel
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    set overlap [expr {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1}]
    if {$layer ni $signal_layers} {
      error "obstruction on $layer, which carries no signals"
    }
    if {$layer in $keepout_layers && $overlap} {
      error "obstruction on $layer over the keep-out: $x0 $y0 $x1 $y1"
    }
    if {$x0 <= $kx0 && $y0 <= $ky0 && $x1 >= $kx1 && $y1 >= $ky1} {
      dict set covered $layer 1
    }
  }
  set upper_layers {}
  foreach layer $signal_layers {
    if {$layer ni $keepout_layers} {
      lappend upper_layers $layer
      if {![dict exists $covered $layer]} {
        error "no obstruction on $layer covers the keep-out"
      }
    }
  }
  puts "keep-out $kx0 $ky0 $kx1 $ky1: open on $keepout_layers, covered on $upper_layers"

  # Supply pins on the M8 and M9 straps
  foreach {supply use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
      error "the abstract has no $use pin $supply"
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort [dict keys $layers]] ne {M8 M9}} {
      error "$supply pin shapes on [dict keys $layers], expected M8 and M9"
    }
    puts "$supply pin: $layers"
  }

  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_liberty $views_dir/${design_name}_$corner.lib

  # The harness passes every signal pin of the abstract to a port of its own name.
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set bit -1
    regexp {^(.+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
      dict set widths $name [expr {$bit + 1}]
    }
  }
  set harness $views_dir/checks/harness.v
  set channel [open $harness w]
  puts $channel "module ${design_name}_harness ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $name] $range$name;"
  }
  puts $channel "  $design_name u_block ([join [lmap name [dict keys $widths] { string cat . $name ( $name ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $harness
  link_design ${design_name}_harness

  # Every pin of the abstract must have its port in the model.
  set unmatched {}
  foreach pin [get_pins u_block/*] {
    if {[$pin liberty_port] eq "NULL"} {
      lappend unmatched [get_full_name $pin]
    }
  }
  if {[llength $unmatched]} {
    error "pins of the abstract missing from the model: $unmatched"
  }
  puts "model pins: [llength [get_pins u_block/*]]"

  # The model's checks carry the block's derates and its delay arcs do not,
  # so the chip's cell derates apply to it as to any cell.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay

  create_clock -name core_clk -period 909 [get_ports core_clk]
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set latency_options -include_internal_latency
}

# BOUNDARY
# Both sides get the same drivers and loads, zero port delays and no
# uncertainty, so that each port's figures are the block's own.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
dict for {pattern load} $output_loads {
  set_load $load [get_ports $pattern]
}
foreach {group clock direction patterns} $port_groups {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

# FIGURES
# Per port, with zero port delays: setup and hold that an input asks at the
# port, and the time from the clock edge at the clock port to an output.
set channel [open $table w]
foreach {group clock direction patterns} $port_groups {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      }
      if {![llength $paths]} {
        puts $channel "$group $name $delay none"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set capture [get_name [get_property $path endpoint_clock]]
      if {$direction eq "input"} {
        set value [expr {$delay eq "max" ? $period - $slack : -$slack}]
      } else {
        set value [expr {$delay eq "max" ? $period - $slack : $slack}]
      }
      puts $channel [format "%s %s %s %.2f %s" $group $name $delay $value $capture]
    }
  }
}

# Clock insertion from the clock port to the registers and macros, earliest
# and latest, on the rising edge. The model's clock tree paths carry no
# derates, so the block's are taken off here.
unset_timing_derate
foreach clock {core_clk ring_clk} {
  with_output_to_variable report { report_clock_latency -clock $clock {*}$latency_options }
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $report -> early late]} {
    error "clock latency of $clock not understood:\n$report"
  }
  puts $channel [format "clock %s insertion %.2f %.2f" $clock $early $late]
}
close $channel
