# DESIGN AND FILES
set design_name kazoo_dbl
set design_dir   [expr {[info exists ::env(DESIGN_DIR)] ? $::env(DESIGN_DIR) : "build/kazoo_dbl"}]
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$design_dir/1_synth.v"}]
set sdc_file     [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/kazoo_dbl_func.sdc"}]
set thread_count 4                          ;# pinned so that runs repeat

# KIT
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set vt_flavors {L SL R}                     ;# LVT first: it gives the flops and taps
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_masters {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# The kit ships a second SIMPLE RVT view at FF (250407). Sign-off reads the
# 211120 views, so every view is named by its date. The SEQ views are the
# run-time copies whose clock gates pass the clock unconditionally
# (flow/layout.mk).
set cell_lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set seq_lib_dir $design_dir/liberty
proc cell_libs {corner} {
  global lib_dir seq_lib_dir vt_flavors cell_lib_dates
  set libs {}
  foreach vt $vt_flavors {
    set flavor [dict get {L LVT SL SLVT R RVT} $vt]
    dict for {group date} $cell_lib_dates {
      if {$group eq "SEQ"} {
        lappend libs $seq_lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_$date.lib
      } else {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib.gz
      }
    }
  }
  return $libs
}

# Setup is placed against the slow corner (SS, 0.63 V, 100 C).
set slow_libs [concat [cell_libs SS] $macro_libs]

# Hold is repaired against the fast corner (FF, 0.77 V, 0 C) as well. The
# SRAMs have one view, which serves both corners.
set fast_libs [concat [cell_libs FF] $macro_libs]
set rc_rules $platform_dir/rcx_patterns.rules

set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_L
# RVT is left to the Vt recovery stage. Repair then keeps to LVT and SLVT,
# and the recovery judges every RVT cell on the extracted layout in every
# mode.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R}

# FLOORPLAN
# The outline is a 3:2 landscape rectangle at 54% utilization, fixed at RTL
# freeze. The macros take 12 x 16.72 x 42 + 2 x 16.72 x 84 = 11,235.84 um2.
# Placement holds about 7,100 um2 of cells and taps. With the clock tree and
# hold buffers at both corners, cells are estimated at 7,750 um2, so the core
# needs (7,750 + 11,236) / 0.54 = 35,160 um2.
#
# The macros' M4 pins sit on M4 tracks (0.048 um pitch) only where an
# unflipped macro stands on a multiple of 0.048 um and a flipped one 0.024 um
# off it. A south margin of 2.16 um (8 rows) and a row count of 4 mod 8 give
# both for macros flush with the south and north core edges. The side
# margins are 1.08 um, and an exact 3:2 die then needs 7.5 n + 80 sites for n
# rows. 564 rows and 4,310 sites give a core of 232.74 x 152.28 um
# (35,442 um2) in a die of 234.90 x 156.60 um.
set core_rows 564
set core_sites [expr {int(7.5 * $core_rows + 80)}]
set core_margin_x 1.08
set core_margin_y 2.16
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set target_utilization 54.0                 ;# percent, cells with taps plus macros over the core
set utilization_tolerance 3.0               ;# percent, until the outline is frozen

# Line-buffer macros stand in three facing pairs along the north and south
# edges. A pair is 16.72 + 12 + 16.72 = 45.44 um wide, so the three pairs
# take 136.32 um from the west core edge. The grid pair follows on the
# south edge, back to back with the last line-buffer macro.
set macro_channel 12.0                      ;# pin channel inside a facing pair
set line_buffer_pairs 3
set row_halo 0.54                          ;# rows kept this far from every macro edge
set row_min_width 14.0                      ;# shorter row pieces would get no tap

# The keep-out is 24 x 24 um, centred at 35% of the die width and 40% of its
# height, and is widened to whole rows and sites.
set keepout_size 24.0
set keepout_x_fraction 0.35
set keepout_y_fraction 0.40
set keepout_layers {M1 M2 M3 M4}
set keepout_row_gap 0.54                    ;# rows and rails end this far from its sides

set tap_distance 25.0                       ;# sign-off allows 30 um to a tap

# PINS
# The floorplan places every signal pin from the pin plan, which keeps
# release 1.1's pins, and scan stitching then leaves the scan ports where the
# plan put them. With held_pins at 0 both place them afresh.
set held_pins 1
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_avoidance 2.0
set west_pins {s_axis_*}
set east_pins {m_axis_*}
set north_pins {core_clk core_rst_n ring_* scan_* test_mode}

# POWER GRID
# Rails on M1 and M2 follow the rows. M5 straps cross the macros' M4 supply
# bars, M6 joins them across, sparse M7 straps tie M6 to a full M8 and M9
# mesh. Bumps stand on a 50 um pitch and feed the M9 straps under their
# 16 um pads. M8 and M9 repeat at 5 um, as densely as 1.4 um straps allow,
# because the DRC deck wants 1 um between long M8 or M9 edges and M8 may be
# at most 2 um wide. VDD straps stand 1.25 um west of each bump column and
# VSS straps 1.25 um east of it, so every pad covers three straps of its
# net. At 10 um the mesh carried most of the static drop, and a VDD pad
# covered a single strap.
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513
set pdn_m7_width 0.544
set pdn_m7_pitch 25.0
set pdn_m7_offset 2.0
set pdn_m8_width 1.4
set pdn_m8_pitch 5.0
set pdn_m8_offset 2.0
set pdn_m9_width 1.4
set pdn_m9_pitch 5.0
set pdn_m9_offset 2.67                     ;# first VDD strap at x = 3.75 um
# V6 wants 45 nm between cuts, V8 a wider pitch than the default arrays.
set pdn_m6_m7_cut_pitch 0.078
set pdn_m8_m9_cut_pitch 0.114
set macro_grid_halo $row_halo             ;# must not reach the rows

# SPARE CELLS
# Groups stand at the centres of a regular grid over the core. A centre on a
# macro, channel or the keep-out moves to the nearest free place within the
# snap distance, or is dropped. Every group carries the control kinds,
# because the control logic's place is not fixed by the floorplan.
set spare_grid_columns 11
set spare_grid_rows 8
set spare_snap_distance 9.0                 ;# um, Manhattan
set spare_group_span 5.0                    ;# um of row a group may take from its place
set spare_vt L
# Kind, master and count, in placement order. Inputs go to the group's
# TIELOx1, and the pins in spare_high_pins to its TIEHIx1.
set spare_group_cells {
  dffasr DFFASRHQNx1 1
  inv    INVx1       2
  buf    BUFx4       1
  nand2  NAND2x1     1
  nor2   NOR2x1      1
  and3   AND3x1      2
  or3    OR3x1       1
  ao22   AO22x1      1
  oa21   OA21x2      1
  xor2   XOR2x1      1
  sdff   SDFHx1      2
}
set spare_high_pins {SETN RESETN}

# PLACEMENT
set min_routing_layer M2
set max_routing_layer M7                    ;# M8 and M9 carry power only
set place_density 0.60
set place_seed 1

# SCAN
set scan_master_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}  ;# same drive; DFFHQx4 has no twin
set scan_chain_count 8
set scan_ring_chain 7                       ;# chain 7 on ring_clk, chains 0 to 6 on core_clk
set scan_buffer_master BUFx2_ASAP7_75t_L
set scan_band_height 2.7                    ;# ten rows a band when ordering a chain
# Synchronizer first stages and reset synchronizers may sit inside a chain,
# never at either end of one.
set scan_end_exclude {*stage1* *rst_sync* *rst_in_ring* *rst_in_core*}

# PARASITICS
# From the clock tree on, estimates follow the kit's extraction rules, which
# sign-off extracts with. The platform's wire values read the clock trunks
# up to 19 ps late at FF, against 3 ps with the rules, and hold repair then
# counted on skew that the routed tree did not have. The kit's LEF prices no
# via, so the cuts take sign-off's figures.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}  ;# ohms a cut

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}  ;# built by the tree builder
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 30                         ;# ps; port registers must lie within 30 ps of their mean
set cts_max_slew 60                         ;# ps at the slow corner
# Leaf clusters are held to 24 registers within 40 um. Left to itself the
# builder made leaves of 8 or 9 registers spread wide behind the trunk gate,
# and a tree of 9 levels and some 850 buffers.
set cts_cluster_size 24
set cts_cluster_diameter 40                 ;# um
set sram_clock_pin clk
set clock_leaf_buffer BUFx4_ASAP7_75t_L     ;# SRAM clock pins and gated clocks left without a tree
set sram_clock_lateness 10                  ;# ps an SRAM may be clocked after the mean register

# TIMING REPAIR
# The SRAM views ask 50 ps of hold at every input, and a wire estimate is
# not yet the extraction, so hold repair keeps a margin.
set setup_margin 10                         ;# ps
set hold_margin 10                          ;# ps
set hold_buffer_percent 20

# GLOBAL ROUTE
set clock_min_routing_layer M4
set clock_max_routing_layer M7
set layer_adjustments {M2 0.50 M3 0.30 M4 0.20 M5 0.10 M6 0.05 M7 0.05}
set groute_margin_setup 5                   ;# ps
set groute_margin_hold 10                   ;# ps

# DETAILED ROUTE
set droute_end_iter 64
set droute_seed 1

# FINISH
set filler_masters {}
foreach vt {L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO
# Hold is repaired to 10 ps, so that about 6 ps remain when the chip times
# its two copies flat, which on ASAP7 has read hold 4 to 6 ps worse than a
# block alone.
set eco_setup_margin 20                     ;# ps
set eco_hold_margin 10                      ;# ps

# VT RECOVERY
# The specification asks at least 20 ps of setup at SS and 6 ps of hold at
# FF in every mode. Run 011's layout, timed as this stage times it on
# sign-off's extraction, read within 0.4 ps of sign-off in func and bist
# and 15 ps low in shift setup, whose slack is some 5.8 ns. 5 ps of setup
# and 3 ps of hold are kept as a guard.
set vt_modes {func shift bist}
set vt_setup_floor 25                       ;# ps, worst of every mode and corner
set vt_hold_floor 9                         ;# ps
set vt_batch 1024                           ;# cells swapped and timed together at first
set vt_min_group 16                         ;# a group this small that breaks a floor is refused
set vt_min_group_slvt 4                     ;# the same for SLVT, whose swaps save about 7 times more
# Cells with less setup slack than the floor and this margin are refused
# without a trial, to bound the run time, since each failed trial costs a
# timing update. The margin was not tuned.
set vt_trial_margin 20                      ;# ps
# LVT cells under this setup slack on entry are not tried. In a full trial
# on the layout of commit a3612b9, 96 of the 7,070 between 60 and 100 ps
# swapped, and their failing groups took most of the stage's half hour.
set vt_lvt_trial_slack 100                  ;# ps
# The FF views of these RVT cells have other timing arcs than their SS views
# (the SIMPLE FF file is a later characterization), and the timer passes the
# arcs that the SS view lacks by. They are no twins.
set vt_unmatched_views {HAxp5 XNOR2x1 XNOR2x2 XNOR2xp5 XOR2x1 XOR2x2 XOR2xp5}
