source flow/settings.tcl
set_thread_count $thread_count

read_db $design_dir/5_2_droute.odb

# FILL
# Every row is filled, so that wells and implants run on between the cells.
filler_placement $filler_masters

# SUPPLY PINS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
check_placement -verbose
file mkdir $design_dir/reports
set drc_report $design_dir/reports/6_final_drc.rpt
drt::check_drc -output_file $drc_report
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
puts "router violations after fill: $violations"

# OUTPUTS
write_db $design_dir/6_final.odb
write_def $design_dir/6_final.def
write_verilog -remove_cells $filler_masters $design_dir/6_final.v

# REPORT
report_design_area
