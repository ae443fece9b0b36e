source flow/settings.tcl
set_thread_count $thread_count

read_db $design_dir/3_2_scan_stitch.odb
foreach lib $slow_libs {
  read_liberty $lib
}
# All modes at once, as in global placement
set sdc_mode all
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $design_dir/3_3_detail_place.odb
write_def $design_dir/3_3_detail_place.def
write_verilog $design_dir/3_3_detail_place.v

# UTILIZATION
# Standard cells with taps, without fill and decap, plus macros, over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set tap_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr tap_count
    } else {
      incr cell_count
    }
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flop_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "placed cells %d and %d taps (%d flops), cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
  $cell_count $tap_count $flop_count $cell_area $macro_area $core_area]
puts [format "utilization %.2f%% (target %.1f%%)" $utilization $target_utilization]

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1

# ROUTABILITY
# A global route gives the overflow to expect; it is not saved.
global_route -allow_congestion -verbose
