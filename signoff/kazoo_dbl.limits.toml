kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the 50,000 planned

[limits]
ir_drop_pct = 2.4                    # 3% at 1.25x full load; static drop scales with current

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
corner = "SS"                        # targets are at SS, 0.63 V, 100 C

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"                           # scan shift on both clock ports
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = "s_axis_*"                    # abutting upstream stage
modes = ["func", "bist"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "m_axis_*"                    # downstream stage across a channel
modes = ["func", "bist"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# THROUGHPUT
[[goal]]
figure = "bench_pixels_per_kcycle"   # input pixels accepted per 1,000 cycles in the workload run
min = 1000

# OUTLINE
# Fixed at RTL freeze: a 3:2 landscape die of 234.90 x 156.60 um at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 36785
max = 36786
