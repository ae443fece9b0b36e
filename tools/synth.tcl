set out_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/kazoo_dbl"}]
set design_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "design.json"}]
set report_dir $out_dir/syn
file mkdir $report_dir
set_thread_count 4

# SOURCES
set design_text [read [set design_json [open $design_file]]]
close $design_json
if {![regexp {"top"\s*:\s*"([^"]+)"} $design_text -> top]} {
  error "design.json names no top"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list]} {
  error "design.json lists no files"
}
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]

# LIBRARIES
# Slow corner. LVT is read first and is preferred: SLVT cells count as larger
# by their leakage (leak_price below), so they are taken where timing needs them.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
# The SRAM views are in ns and come last, after the cells have set ps.
set sram_masters {fakeram_256x64 fakeram_256x128}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}

# CELL CHOICE
# Flip-flops must have a scan twin: SDFH has QN only, so DFFHQN is the one
# plain flop left. The asynchronous DFFASRHQN stays for the reset
# synchronizers. Flops, latches and clock gates come from LVT alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_dont_use {DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_layout_estimate -figures {leak_price 0.2 derate 0.05}

# REGISTERS
# Registers keep their names, their polarity and their number, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The units are kept while they are built, so that every cell carries its
# unit's name in the flat netlist.
set units {}
foreach path $rtl_files {
  set module [file rootname [file tail $path]]
  if {$module in {kdb_stream_in kdb_line_timing kdb_line_buffer kdb_window kdb_stream_out
                  kdb_grid_store kdb_coef_interp kdb_mult_array kdb_noise_ctrl kdb_ring_node
                  kdb_regs kdb_cdc kdb_mbist}} {
    lappend units $module
  }
}
if {[llength $units]} {
  set_keep_hierarchy -in_place $units
}

read_rtl -top $top {*}$rtl_files
link_design $top

# CONSTRAINTS
# The functional clocks with test_mode, scan_en and bist_select free, so that
# every mode's paths are built for the core clock.
set sdc_mode all
read_sdc -read_dir /opt/signoff constraints/kazoo_dbl_func.sdc
# Port budgets count from the registers' mean clock arrival. Ideal clocks keep
# synthesis from crediting inputs with the depth of the clock tree.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
file delete -force $report_dir/stages
synthesize -stages $report_dir/stages
write_netlist -flat -paths $out_dir/1_synth.v

# REPORTS
report_results > $report_dir/results.rpt
report_estimate -path_count 4 > $report_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $report_dir/paths.rpt
report_cell_usage -flat > $report_dir/cell_usage.rpt

# Cells by unit and by threshold voltage.
set unit_counts [dict create]
set flavor_counts [dict create L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string match u_* $name] ? [lindex [split $name ./] 0] : "(top)"}]
  dict incr unit_counts $unit
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|SL)$} $master -> flavor]} {
    dict incr flavor_counts $flavor
  } else {
    dict incr flavor_counts other
  }
}
set total [llength [get_cells *]]
set report [open $report_dir/cells.rpt w]
puts $report [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $unit_counts]] {
  puts $report [format "%-24s %8d" $unit [dict get $unit_counts $unit]]
}
puts $report [format "%-24s %8d" total $total]
puts $report ""
puts $report [format "%-24s %8s %7s" flavor cells share]
dict for {flavor count} $flavor_counts {
  puts $report [format "%-24s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report

# Ideal clocks, wires by fan-out and no buffering of wide nets, so these
# figures lie below those of the layout estimate (FLOW-040 in the log).
set report [open $report_dir/timing.rpt w]
puts $report "setup WNS at SS, before repair (ps): [format %.1f [worst_slack -max]]"
puts $report "setup TNS at SS, before repair (ps): [format %.1f [total_negative_slack -max]]"
close $report
