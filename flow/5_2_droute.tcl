source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES AND DESIGN
# The router weighs nets by their slack, so it gets both corners and the SDC.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $design_dir/5_1_groute.odb

set ::clock_tree_built 1
set sdc_mode all
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_extraction_rules_file $rc_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer

# DETAILED ROUTE
file mkdir $design_dir/reports
set drc_report $design_dir/reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $droute_end_iter -or_seed $droute_seed \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

write_db $design_dir/5_2_droute.odb

# ROUTER DRC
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
puts "router violations: $violations"
