source flow/settings.tcl
set_thread_count $thread_count

read_db $design_dir/2_2_scan_swap.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails follow the rows, which stop at the keep-out, so no rail enters it.
# M9 carries the pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -pitch $pdn_m8_pitch -offset $pdn_m8_offset
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -pitch $pdn_m9_pitch -offset $pdn_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_m8_m9_cut_pitch

# MACRO GRID
# The core's M5 straps run over the macros and drop onto their M4 supply bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MX MY R180} -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $design_dir/2_3_pdn.odb
