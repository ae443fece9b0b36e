include = "signoff/kazoo_dbl.limits.toml"
name = "kazoo_dbl"
design = "design.json"

[files]
synth = "build/kazoo_dbl/1_synth.v"
def = "build/kazoo_dbl/7_vt_recovery.def"
gds = "build/kazoo_dbl/7_vt_recovery.gds"

# GOALS
# Timing margins of releases 1.0 to 1.3, held in every mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_bist_FF_ns"
min = 0.006

# Release 1.4 must not give power back over the workload. The bounds are
# release 1.3's figures (run 011). The standard-cell targets at SS come from
# the project's power check, since the sign-off's power counts the macros.
# Clock power is not bounded: the trunk gate adds a gate level that runs at
# full load and pays for itself only at idle.
[[goal]]
figure = "power_mw"
max = 64.29

[[goal]]
figure = "leakage_power_mw"
max = 2.507

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kazoo_dbl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kazoo_dbl_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kazoo_dbl_bist.sdc"]

# PORTS
# The specification's budgets cover the stream and ring ports in func and
# bist. These entries cover the clock, reset and scan ports, and the shift
# mode, whose SDC keeps the functional budgets on the stream and ring ports.
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# HAND-OFF VIEWS
# The abstract equals release 1.1's, so the chip takes the new base at the
# same pins and outline. The models are release 1.4's.
[[rebuilt]]
committed = "views/kazoo_dbl.lef"
built = "build/kazoo_dbl/views/kazoo_dbl.lef"

[[rebuilt]]
committed = "views/kazoo_dbl_*.lib"
built = "build/kazoo_dbl/views/kazoo_dbl_*.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; scan_out is tied low in the RTL"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset ports, each caught by a reset synchronizer in both clock domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes both reset ports past their synchronizers, and the tester holds them inactive while it shifts"

# CORE AND RING HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_ack", "u_cdc.grid_ack", "u_cdc.bist_ack", "u_cdc.status_req", "u_cdc.core_probe_ack", "u_cdc.ring_probe"]
reason = "four-phase acknowledges, the status request and the reset probes into the ring domain through u_cdc.u_core_to_ring_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_req", "u_cdc.grid_req", "u_cdc.bist_req", "u_cdc.status_ack", "u_cdc.core_probe", "u_cdc.ring_probe_ack"]
reason = "four-phase requests, the status acknowledge and the reset probes into the core domain through u_cdc.u_ring_to_core_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed_*", "u_regs.staged_grid_*"]
reason = "committed configuration and staged grid word, held in ring registers while their request is up and loaded by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_errors", "u_cdc.status_lost", "u_cdc.status_bist_done", "u_cdc.status_bist_fail"]
reason = "status word, held in core registers while its request is up and loaded by the ring side on the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "the pixel is TDATA[11:0], and the interface ignores TDATA[15:12] on input"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]"]
reason = "the interface drives TDATA[15:12] low on output"

# POWER AND IR
# Power is taken over the full-rate window of the workload run. SRAM power is
# the specification's figure when enabled every cycle, scaled by the enable
# duty that the SRAM duty probes counted in that window: 12.51% on the busiest
# line-buffer macro (2.0 mW x 0.1251) and 14.06% on each grid macro
# (3.0 mW x 0.1406). Sign-off adds these to the power of the kit's SRAM
# views, whose clock pin draws power on every edge whatever the enable, so
# the SRAM power that the IR check sees is well above the specification's.
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
macro_mw.fakeram_256x64 = 0.250
macro_mw.fakeram_256x128 = 0.422

# Bumps stand on a 50 um grid from (25, 25), which is VDD, and alternate nets
# in both directions. Only bumps whose 16 um pad lies wholly over the die
# count. Each pad feeds every M9 strap of its net that lies wholly under it,
# at five points 3.5 um apart centred on the bump. The list is written by
# 'scripts/ir_map.py sources' from the routed DEF's M9 straps, and must be
# written again when the M9 pitch or offset changes.
sources.VDD = [
  ["M9", 18.75, 18], ["M9", 18.75, 21.5], ["M9", 18.75, 25], ["M9", 18.75, 28.5], ["M9", 18.75, 32],
  ["M9", 23.75, 18], ["M9", 23.75, 21.5], ["M9", 23.75, 25], ["M9", 23.75, 28.5], ["M9", 23.75, 32],
  ["M9", 28.75, 18], ["M9", 28.75, 21.5], ["M9", 28.75, 25], ["M9", 28.75, 28.5], ["M9", 28.75, 32],
  ["M9", 118.75, 18], ["M9", 118.75, 21.5], ["M9", 118.75, 25], ["M9", 118.75, 28.5], ["M9", 118.75, 32],
  ["M9", 123.75, 18], ["M9", 123.75, 21.5], ["M9", 123.75, 25], ["M9", 123.75, 28.5], ["M9", 123.75, 32],
  ["M9", 128.75, 18], ["M9", 128.75, 21.5], ["M9", 128.75, 25], ["M9", 128.75, 28.5], ["M9", 128.75, 32],
  ["M9", 218.75, 18], ["M9", 218.75, 21.5], ["M9", 218.75, 25], ["M9", 218.75, 28.5], ["M9", 218.75, 32],
  ["M9", 223.75, 18], ["M9", 223.75, 21.5], ["M9", 223.75, 25], ["M9", 223.75, 28.5], ["M9", 223.75, 32],
  ["M9", 228.75, 18], ["M9", 228.75, 21.5], ["M9", 228.75, 25], ["M9", 228.75, 28.5], ["M9", 228.75, 32],
  ["M9", 68.75, 68], ["M9", 68.75, 71.5], ["M9", 68.75, 75], ["M9", 68.75, 78.5], ["M9", 68.75, 82],
  ["M9", 73.75, 68], ["M9", 73.75, 71.5], ["M9", 73.75, 75], ["M9", 73.75, 78.5], ["M9", 73.75, 82],
  ["M9", 78.75, 68], ["M9", 78.75, 71.5], ["M9", 78.75, 75], ["M9", 78.75, 78.5], ["M9", 78.75, 82],
  ["M9", 168.75, 68], ["M9", 168.75, 71.5], ["M9", 168.75, 75], ["M9", 168.75, 78.5], ["M9", 168.75, 82],
  ["M9", 173.75, 68], ["M9", 173.75, 71.5], ["M9", 173.75, 75], ["M9", 173.75, 78.5], ["M9", 173.75, 82],
  ["M9", 178.75, 68], ["M9", 178.75, 71.5], ["M9", 178.75, 75], ["M9", 178.75, 78.5], ["M9", 178.75, 82],
  ["M9", 18.75, 118], ["M9", 18.75, 121.5], ["M9", 18.75, 125], ["M9", 18.75, 128.5], ["M9", 18.75, 132],
  ["M9", 23.75, 118], ["M9", 23.75, 121.5], ["M9", 23.75, 125], ["M9", 23.75, 128.5], ["M9", 23.75, 132],
  ["M9", 28.75, 118], ["M9", 28.75, 121.5], ["M9", 28.75, 125], ["M9", 28.75, 128.5], ["M9", 28.75, 132],
  ["M9", 118.75, 118], ["M9", 118.75, 121.5], ["M9", 118.75, 125], ["M9", 118.75, 128.5], ["M9", 118.75, 132],
  ["M9", 123.75, 118], ["M9", 123.75, 121.5], ["M9", 123.75, 125], ["M9", 123.75, 128.5], ["M9", 123.75, 132],
  ["M9", 128.75, 118], ["M9", 128.75, 121.5], ["M9", 128.75, 125], ["M9", 128.75, 128.5], ["M9", 128.75, 132],
  ["M9", 218.75, 118], ["M9", 218.75, 121.5], ["M9", 218.75, 125], ["M9", 218.75, 128.5], ["M9", 218.75, 132],
  ["M9", 223.75, 118], ["M9", 223.75, 121.5], ["M9", 223.75, 125], ["M9", 223.75, 128.5], ["M9", 223.75, 132],
  ["M9", 228.75, 118], ["M9", 228.75, 121.5], ["M9", 228.75, 125], ["M9", 228.75, 128.5], ["M9", 228.75, 132],
]
sources.VSS = [
  ["M9", 71.25, 18], ["M9", 71.25, 21.5], ["M9", 71.25, 25], ["M9", 71.25, 28.5], ["M9", 71.25, 32],
  ["M9", 76.25, 18], ["M9", 76.25, 21.5], ["M9", 76.25, 25], ["M9", 76.25, 28.5], ["M9", 76.25, 32],
  ["M9", 81.25, 18], ["M9", 81.25, 21.5], ["M9", 81.25, 25], ["M9", 81.25, 28.5], ["M9", 81.25, 32],
  ["M9", 171.25, 18], ["M9", 171.25, 21.5], ["M9", 171.25, 25], ["M9", 171.25, 28.5], ["M9", 171.25, 32],
  ["M9", 176.25, 18], ["M9", 176.25, 21.5], ["M9", 176.25, 25], ["M9", 176.25, 28.5], ["M9", 176.25, 32],
  ["M9", 181.25, 18], ["M9", 181.25, 21.5], ["M9", 181.25, 25], ["M9", 181.25, 28.5], ["M9", 181.25, 32],
  ["M9", 21.25, 68], ["M9", 21.25, 71.5], ["M9", 21.25, 75], ["M9", 21.25, 78.5], ["M9", 21.25, 82],
  ["M9", 26.25, 68], ["M9", 26.25, 71.5], ["M9", 26.25, 75], ["M9", 26.25, 78.5], ["M9", 26.25, 82],
  ["M9", 31.25, 68], ["M9", 31.25, 71.5], ["M9", 31.25, 75], ["M9", 31.25, 78.5], ["M9", 31.25, 82],
  ["M9", 121.25, 68], ["M9", 121.25, 71.5], ["M9", 121.25, 75], ["M9", 121.25, 78.5], ["M9", 121.25, 82],
  ["M9", 126.25, 68], ["M9", 126.25, 71.5], ["M9", 126.25, 75], ["M9", 126.25, 78.5], ["M9", 126.25, 82],
  ["M9", 131.25, 68], ["M9", 131.25, 71.5], ["M9", 131.25, 75], ["M9", 131.25, 78.5], ["M9", 131.25, 82],
  ["M9", 221.25, 68], ["M9", 221.25, 71.5], ["M9", 221.25, 75], ["M9", 221.25, 78.5], ["M9", 221.25, 82],
  ["M9", 226.25, 68], ["M9", 226.25, 71.5], ["M9", 226.25, 75], ["M9", 226.25, 78.5], ["M9", 226.25, 82],
  ["M9", 231.25, 68], ["M9", 231.25, 71.5], ["M9", 231.25, 75], ["M9", 231.25, 78.5], ["M9", 231.25, 82],
  ["M9", 71.25, 118], ["M9", 71.25, 121.5], ["M9", 71.25, 125], ["M9", 71.25, 128.5], ["M9", 71.25, 132],
  ["M9", 76.25, 118], ["M9", 76.25, 121.5], ["M9", 76.25, 125], ["M9", 76.25, 128.5], ["M9", 76.25, 132],
  ["M9", 81.25, 118], ["M9", 81.25, 121.5], ["M9", 81.25, 125], ["M9", 81.25, 128.5], ["M9", 81.25, 132],
  ["M9", 171.25, 118], ["M9", 171.25, 121.5], ["M9", 171.25, 125], ["M9", 171.25, 128.5], ["M9", 171.25, 132],
  ["M9", 176.25, 118], ["M9", 176.25, 121.5], ["M9", 176.25, 125], ["M9", 176.25, 128.5], ["M9", 176.25, 132],
  ["M9", 181.25, 118], ["M9", 181.25, 121.5], ["M9", 181.25, 125], ["M9", 181.25, 128.5], ["M9", 181.25, 132],
]

# FAULTS
# One fault for each of the project's own checks. The scripts find the built
# files through the Makefile's variables, so they follow CHECK_STAGE. Past
# 3 GB a copy holds only the large built files named in needs. Make needs
# every stage database, or it would run the layout again over the damaged
# file, and the cell models, or it would run the workload simulations again
# on the clean copy.
[[fault]]
name = "scan_chain_skips_a_flop"
build = "python3 tests/faults/skip_scan_flop.py"
command = "make scan-shift-sim"
says = "FAIL chain 3"
needs = ["build/kazoo_dbl/*.odb", "build/kazoo_dbl/*.v"]

# The check runs on the routed netlist, so the copy synthesizes and lays out
# the patched RTL again before its four-state runs.
[[fault]]
name = "output_valid_unreset"
patch = "tests/faults/unreset_head_valid.patch"
command = "make xprop-sim"
says = "FAIL m_axis_tvalid"

# The gate of the multiply array's first stage clocks 480 flops that carry
# data beside a valid bit, so holding it open leaves the function and the
# workload's windows unchanged. The trunk gate stops that clock at idle
# anyway, so both gates are held open, which takes idle power over its
# target. The DEF keeps the enable nets, since the power check takes its
# activity from the netlist run.
[[fault]]
name = "clock_gate_held_open"
build = "python3 tests/faults/hold_gate_open.py"
command = "make power"
says = "FAIL idle target"
needs = ["build/kazoo_dbl/*.odb", "build/kazoo_dbl/*.v", "build/kazoo_dbl/*.def", "build/scripts/cells/*.v",
         "build/scripts/workload/*.vcd"]

# One line-buffer macro's enable is ORed with the pixel-issue strobe, so it
# reads on every pixel cycle of a frame, which its read registers ignore, and
# its duty at full rate passes the limit. An enable held high at idle is not
# used: the testbench fails any run in which an SRAM is enabled while the
# design is idle, so no such fault reaches the duty check's idle item.
[[fault]]
name = "sram_enable_on_pixel_strobe"
build = "python3 tests/faults/sram_enable_on_strobe.py"
command = "make sram-duty"
says = "FAIL u_line_buffer.g_bank[0].g_slice[0].u_ram.u_macro"
needs = ["build/kazoo_dbl/*.odb", "build/kazoo_dbl/*.v", "build/kazoo_dbl/*.def", "build/scripts/cells/*.v"]

[[fault]]
name = "slvt_share_over_limit"
build = "python3 tests/faults/swap_to_slvt.py"
command = "make design-targets"
says = "FAIL SLVT share"
needs = ["build/kazoo_dbl/*.odb", "build/kazoo_dbl/*.v", "build/kazoo_dbl/*.def"]

[[fault]]
name = "cell_in_keepout"
build = "python3 tests/faults/cell_in_keepout.py"
command = "make floorplan-check"
says = "FAIL keep-out cells"
needs = ["build/kazoo_dbl/*.odb", "build/kazoo_dbl/*.def"]

# One input of a spare inverter is taken off its group's tie net in the DEF,
# and its wires are left in place, so the input floats.
[[fault]]
name = "spare_input_untied"
build = "python3 tests/faults/spare_input_untied.py"
command = "make spare-report"
says = "FAIL inputs tied"
needs = ["build/kazoo_dbl/*.odb", "build/kazoo_dbl/*.def"]

# A spare joined in metal that the used-spare list does not name: one input
# of a spare AND3 of group g44 leaves its tie net for a functional net.
[[fault]]
name = "spare_used_unlisted"
build = "python3 tests/faults/spare_used_unlisted.py"
command = "make spare-report"
says = "FAIL used spares"
needs = ["build/kazoo_dbl/*.odb", "build/kazoo_dbl/*.def"]
