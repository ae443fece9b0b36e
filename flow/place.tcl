source flow/settings.tcl
set_thread_count $thread_count

read_db $design_dir/2_4_spares.odb
foreach lib $slow_libs {
  read_liberty $lib
}
# Every mode's paths are placed at once, with test_mode and scan_en free at
# the functional clocks.
set sdc_mode all
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# REPORT
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $design_dir/3_1_place.odb
