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

# DESIGN
read_def $::env(POWER_DEF)
set sdc_mode func
read_sdc $::env(POWER_SDC)
source $platform_dir/setRC.tcl

# PARASITICS
set reports $::env(POWER_REPORTS)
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

# WINDOWS
# Each window's dump starts at time zero and holds every top-level net, so
# every pin is annotated afresh by each read.
foreach window $::env(POWER_WINDOWS) {
  puts "window $window"
  read_vcd -scope kazoo_dbl_tb/dut $::env(POWER_ACTIVITY)/$window.vcd
  report_activity_annotation > $reports/$window.activity.rpt
  report_power -digits 6 > $reports/$window.power.rpt
}
