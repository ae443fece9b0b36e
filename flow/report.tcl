source flow/settings.tcl
set_thread_count $thread_count

# One corner a session, in the functional mode, as sign-off times it.
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)

read_db $design_dir/$stage.odb
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_extraction_rules_file $rc_rules

# PARASITICS
# Routed stages are extracted as sign-off extracts them, and the SDC is read
# afterwards, because its port budgets count from the register nearest the
# mean clock arrival that it finds when it is read. Estimates need the
# clocks first.
set ::clock_tree_built 1
set sdc_mode func
switch -glob -- $stage {
  4_* {
    set parasitics placement
    read_sdc $sdc_file
    estimate_parasitics -placement
  }
  5_1_* {
    set parasitics global_route
    read_sdc $sdc_file
    estimate_parasitics -global_routing
  }
  default {
    source flow/extract.tcl
    set parasitics extracted
    read_spef [signoff_extract report_${stage}_$corner]
    read_sdc $sdc_file
  }
}

# TIMING
proc figure {name value} {
  global stage corner
  puts [format "report %-12s %-5s %-22s %s" $stage $corner $name $value]
}

figure parasitics $parasitics
figure setup_wns_ps [format %.1f [sta::worst_slack -max]]
figure setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
figure hold_wns_ps [format %.1f [sta::worst_slack -min]]
figure hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
figure setup_failing_ends $setup_failing
figure hold_failing_ends $hold_failing

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS AND UTILIZATION
# Standard cells with taps, without fill and decap, plus macros, over the core.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  set tap_count 0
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
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  figure cells $cell_count
  figure taps $tap_count
  figure cell_area_um2 [format %.1f $cell_area]
  figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
