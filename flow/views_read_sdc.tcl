source flow/settings.tcl
set_thread_count $thread_count

set mode $::env(VIEWS_MODE)
set views_dir $::env(VIEWS_DIR)

# LIBRARIES AND DESIGN
define_corners SS FF
foreach lib $slow_libs {
  read_liberty -corner SS $lib
}
foreach lib $fast_libs {
  read_liberty -corner FF $lib
}
read_db $design_dir/$::env(FINAL_STAGE).odb

# CONSTRAINTS
# The file must read without a warning. The constraints as applied are
# written out, to be held against those of the project's own file.
set sdc_corner $::env(VIEWS_CORNER)
puts "views: reading $views_dir/${design_name}_$mode.sdc"
read_sdc $views_dir/${design_name}_$mode.sdc
puts "views: read"
write_sdc $views_dir/checks/sdc_${mode}_$sdc_corner.sdc
