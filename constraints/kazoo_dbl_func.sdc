# MODE
# The shift and bist files set sdc_mode before they source this file. The
# value "all" leaves test_mode and scan_en free at the functional clocks, so
# that synthesis and layout repair cover every mode's paths. bist is the same
# as func. The memory test is started and ended by the design at core_clk, so
# its select register u_mbist.bist_select is left free in every mode, and in
# func both legs of the SRAM port muxes are timed at the core period.
if {![info exists sdc_mode]} {
  set sdc_mode func
}
if {$sdc_mode ni {func shift bist all}} {
  error "sdc_mode must be func, shift, bist or all, not $sdc_mode"
}

# Times in ps and loads in fF, the units of the cell libraries.

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 909
  set ring_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT GROUPS
set s_axis_inputs  [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set s_axis_outputs [get_ports s_axis_tready]
set m_axis_inputs  [get_ports m_axis_tready]
set m_axis_outputs [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set ring_inputs    [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs   [get_ports {ring_out_data* ring_out_valid}]
set reset_ports    [get_ports {core_rst_n ring_rst_n}]
set test_ports     [get_ports {test_mode scan_en}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_in   [get_ports {scan_in[7]}]
set ring_scan_out  [get_ports {scan_out[7]}]

# DRIVERS AND LOADS
# The block's timing models are written with sdc_timing_model set, which
# leaves the clock ports undriven, so that no model carries a driver's delay
# into its arcs. The chip's own clock drivers take that place.
if {[info exists sdc_timing_model] && $sdc_timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 2 $s_axis_outputs
set_load 8 $m_axis_outputs
set_load 4 $ring_outputs
set_load 4 [get_ports scan_out*]

# TEST CONTROL
if {$sdc_mode eq "shift"} {
  set test_mode_value 1
  set scan_en_value 1
} else {
  set test_mode_value 0
  set scan_en_value 0
}
if {$sdc_mode ne "all"} {
  # test_mode and scan_en are held by the tester for the whole of a mode.
  set_case_analysis $test_mode_value [get_ports test_mode]
  # scan_en also holds every clock gate open in shift.
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

set_input_delay {*}$core_reference -max 365 $s_axis_inputs
set_input_delay {*}$core_reference -min 0 $s_axis_inputs
set_output_delay {*}$core_reference -max 365 $s_axis_outputs
set_output_delay {*}$core_reference -min 0 $s_axis_outputs

set_input_delay {*}$core_reference -max 455 $m_axis_inputs
set_input_delay {*}$core_reference -min 0 $m_axis_inputs
set_output_delay {*}$core_reference -max 455 $m_axis_outputs
set_output_delay {*}$core_reference -min 0 $m_axis_outputs

set_input_delay {*}$ring_reference -max 2250 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 2250 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# Scan chains 0 to 6 shift on core_clk and chain 7 on ring_clk. The tester
# gets 40% of the period each way.
set scan_core_budget [expr {0.4 * $core_period}]
set scan_ring_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$core_reference -max $scan_core_budget $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max $scan_core_budget $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$ring_reference -max $scan_ring_budget $ring_scan_in
set_input_delay {*}$ring_reference -min 0 $ring_scan_in
set_output_delay {*}$ring_reference -max $scan_ring_budget $ring_scan_out
set_output_delay {*}$ring_reference -min 0 $ring_scan_out

# RESETS AND TEST CONTROL
# Both resets are asynchronous and are caught by the reset synchronizers, or
# pass the synchronizers' test_mode bypass while the tester holds them. Their
# wires are kept within one core period. Left free, test_mode and the bypass
# reach every register and the ring outputs, which only shift times, so they
# get the shift period.
if {$sdc_mode eq "all"} {
  set static_bound 10000
} else {
  set static_bound $core_period
}
set_max_delay -ignore_clock_latency -from $reset_ports $static_bound
# The synchronizers take the release on a later edge, so there is no hold requirement.
set_false_path -hold -from $reset_ports
if {$sdc_mode eq "all"} {
  # Static within each mode; the tester settles them before the first edge.
  set_max_delay -ignore_clock_latency -from $test_ports $static_bound
  # Static within each mode, so there is no hold requirement.
  set_false_path -hold -from $test_ports
}

# CORE AND RING CROSSINGS
# Every crossing is a four-phase handshake through two-flop synchronizers,
# with its data held in registers while the request is high. Data and request
# are bounded to one core period, less than the synchronizer's two cycles.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# The receiving side samples the request through a synchronizer, so hold does not apply.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# As above, from the ring side.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# As above, from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
