include = "signoff/kazoo_dbl.limits.toml"
name = "kazoo_dbl_eco1"
design = "build/kazoo_dbl_eco1/src/design.json"

# Release 1.1: the 1.0 database with the reset fence added by script. The
# design is the patched copy of the RTL and testbench, and synth is the
# patched RTL's own netlist, against which the ECO's netlist is proved.
[files]
synth = "build/kazoo_dbl_eco1/1_synth.v"
def = "build/kazoo_dbl_eco1/8_eco1.def"
gds = "build/kazoo_dbl_eco1/8_eco1.gds"

# FROZEN
# Everything but the patch's logic stays as in 1.0.
[frozen]
start = "build/kazoo_dbl/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO that adds two gates in the ring domain and no register; ports, pins, outline, the placement of every 1.0 cell and the clock tree stay as released"

# Expected size of the patch, set before the run: two AND3 gates, none
# removed or moved, and the two new nets with the four whose loads change.
[[goal]]
figure = "cells_added"
min = 2
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 6
max = 20

# Timing margins kept from 1.0, in every mode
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
model = ["build/kazoo_dbl_eco1/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/kazoo_dbl_eco1/src/tb/models/fakeram_256x128.sv"]

# HAND-OFF VIEWS
# The committed abstract and timing models equal those that make views builds
# from the ECO's database.
[[rebuilt]]
committed = "views/kazoo_dbl.lef"
built = "build/kazoo_dbl_eco1/views/kazoo_dbl.lef"

[[rebuilt]]
committed = "views/kazoo_dbl_*.lib"
built = "build/kazoo_dbl_eco1/views/kazoo_dbl_*.lib"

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
