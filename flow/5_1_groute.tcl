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
read_db $design_dir/4_1_cts.odb

set ::clock_tree_built 1
set sdc_mode all
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells

# LAYERS
# Signals stay on M2 to M7; M8 and M9 carry the power mesh only.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
file mkdir $design_dir/reports
global_route -congestion_report_file $design_dir/reports/5_1_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin $groute_margin_setup
repair_timing -hold -hold_margin $groute_margin_hold -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# The repaired design is routed again in full, so that the overflow and the
# congestion map that detailed routing starts from are this route's own.
global_route -congestion_report_file $design_dir/reports/5_1_congestion_repaired.rpt -verbose

# ANTENNAS
# The kit's LEF states no antenna rules, so this check finds nothing by
# construction.
set antenna_violations [check_antennas -report_file $design_dir/reports/5_1_antenna.rpt]
puts "antenna violations: $antenna_violations"

write_db $design_dir/5_1_groute.odb

# REPORT
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
