# Kazoo-DBL

Kazoo-DBL removes spatially varying lens blur from the luma of one ISP pixel
pipe. Each output pixel is a 5x5 weighted sum of the input around it, with
weights interpolated from a grid of inverse kernels that is solved offline for
each camera module and loaded over an 8-bit register ring. A noise stage cores
flat, noisy areas and blends back toward the input at strong edges. The block
takes 12-bit luma on AXI4-Stream at one pixel per cycle and is one flat hard
macro, `kazoo_dbl`, in ASAP7 at 1.1 GHz, with about 50,000 placed cells and
14 SRAM macros. The chip carries two copies.

![Routed layout](runs/001_first_route.png)

The static IR map at 1.25 times full load is `runs/003_ir_map.png`.

**Status: not signed off.** The design is routed to GDS, RTL freeze is
declared (commit df8f97b) and the outline is fixed. The last whole sign-off
(run 004, commit c187b1c) passed 27 checks and failed only mutants, which a
later testbench step catches (26 of 30 in CI at commit 77cdca9); a whole run
has not been repeated since, so nothing is signed off. Known misses are
listed in `signoff/pending` (empty at this commit), and the runs are
recorded in `runs/`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps | +30.7 ps slack | 004, sign-off slack |
| Hold at SS and FF | 0 ps | +2.6 ps slack | 004, sign-off slack |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | 004, testbench `test=workload` |
| Luma latency | two lines plus 16 cycles | 8 cycles after input (y+2, x+2) at full and quarter rate | testbench `test=workload`, `test=partial` |
| Placed cells | about 50,000 | 50,053 (taps, fill excluded) | 004 |
| Utilization | 54% | 53.3% (nearest 54% on the row grid) | 004 |
| Outline | 3:2 landscape | 234.90 x 156.60 um, 36,785 um2 | 004 |
| SLVT share | at most 28% of cells | 10.09% | 004, design-targets check |
| Static IR drop | 2.4% at the workload's power | 2.06% (bumps as feed points) | 004, sign-off ir |
| Idle power | at most 15% of full load | 14.1% (2.49 of 17.63 mW) | 004, power check |
| Partial-load power | at most 40% of full load | 36.6% (6.46 mW) | 004, power check |
| SRAM enable | none at idle, line buffer at most 50% | 0% at idle, line buffer 12.5%, grid 14.1% at full load | 004, SRAM duty check |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on 77 of 384 windows) | 004 |

Figures name the run that made them; records are in `runs/`, with the table
of runs in `runs/index.rst`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off command (lock, design, testbench,
coverage and mutants),
the reference model's tests, the check of the generated test cases, the flow
through detailed placement, equivalence of the placed netlist with the RTL,
the early sign-off of the constraints on the placed design, and the floorplan
check. `make` rebuilds every result from the committed files, through GDS, in
`build/` (normally a link to a cache folder). `make signoff` runs the whole
sign-off on that build.

## Tools

The project needs the sign-off command `signoff`; only its SIGNOFF PASS is a
sign-off. Synthesis, place and route, simulation and equivalence run on the
installed tools named in `tools/README.rst`, which also gives their versions
and which tool runs each step. Open tools do the rest: OpenROAD for pictures,
KLayout for the GDS merge, Verilator inside the sign-off command, and Python 3
for the model and the project's own checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; only the wrappers instantiate kit cells and macros |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | stimulus and expected output written by the generator |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | one layout script a stage, the settings and the make fragment |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the plan review |
| `runs/` | run records and the table of runs |
| `tools/` | everything that names the installed tools |

The block is a single hardened level, so flat timing across a hierarchy does
not apply.
