include = "signoff/kazoo_dbl.limits.toml"
design = "design.json"

[files]
synth = "build/kazoo_dbl/1_synth.v"
def = "build/kazoo_dbl/6_final.def"
gds = "build/kazoo_dbl/6_final.gds"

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
from = ["u_cdc.commit_ack", "u_cdc.grid_ack", "u_cdc.bist_ack", "u_cdc.status_req"]
reason = "four-phase acknowledges and the status request into the ring domain through u_cdc.u_core_to_ring_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rst_sync.stage3", "u_cdc.commit_req", "u_cdc.grid_req", "u_cdc.bist_req", "u_cdc.status_ack"]
reason = "ring reset and four-phase requests and status acknowledge into the core domain through u_cdc.u_ring_to_core_sync"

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
