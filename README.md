# Kazoo-DBL

Kazoo-DBL removes spatially varying lens blur from the luma of one ISP pixel
pipe. Each output pixel is a 5x5 weighted sum of the input around it, with
weights interpolated from a grid of inverse kernels that is solved offline for
each camera module and loaded over an 8-bit register ring. A noise stage cores
flat, noisy areas and blends back toward the input at strong edges. The block
takes 12-bit luma on AXI4-Stream at one pixel per cycle and is one flat hard
macro, `kazoo_dbl`, in ASAP7 at 1.1 GHz, with about 50,000 placed cells and
14 SRAM macros. The chip carries two copies.

![Routed layout](runs/005_route.png)

The placement by unit is `runs/005_placement.png`, the global-route
congestion map `runs/005_congestion.png`, and the static IR map at 1.25 times
full load `runs/005_ir_map.png`. They were drawn from run 005, whose layout
the release run rebuilt byte for byte.

**Status: signed off, release 1.0.** Release 1.0 is the sign-off of commit 6be3de2 (run 006):
`make signoff` and `make views` in a clean checkout with an empty build
folder, and `signoff run --release` beside them. Both gave SIGNOFF PASS (31 checks passed, three not applicable), the project's own checks passed every item, and the views were built and read back. The layout, figures and views equal those of run 005 (commit e1342de), the first whole sign-off of the final flow.
`signoff/pending` is empty. The runs are recorded in `runs/`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps | +38.5 ps slack | 006, sign-off slack |
| Hold at SS and FF, every mode | 0 ps, and +6 ps kept at FF for flat timing of the two copies | +8.5 ps slack at FF | 006, sign-off slack |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | 006, testbench `test=workload` |
| Luma latency | two lines plus 16 cycles | 8 cycles after input (y+2, x+2) at full and quarter rate | testbench `test=workload`, `test=partial` |
| Placed cells | about 50,000 | 49,518 (taps, fill excluded) | 006 |
| Utilization | 54% | 53.2% (nearest 54% on the row grid) | 006 |
| Outline | 3:2 landscape, die area 36,785 to 36,786 um2 | 234.90 x 156.60 um, 36,785.3 um2 | 006, sign-off goals |
| Port register spread | within 30 ps of the mean (flow target) | 24.7 ps at SS, 14.3 ps at FF | 006, sign-off clocks |
| SLVT share | at most 28% of cells | 2.04% | 006, design-targets check |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times full load) | VSS 2.06%, VDD 1.48% (2.57% and 1.85% at 1.25 times) | 006, sign-off ir |
| Idle power | at most 15% of full load | 12.6% (2.14 of 16.92 mW) | 006, power check |
| Partial-load power | at most 40% of full load | 36.0% (6.09 mW) | 006, power check |
| SRAM enable | none at idle, line buffer at most 50% | 0% at idle, line buffer 12.5%, grid 14.1% at full load | 006, SRAM duty check |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 | 006, sign-off mutants |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.8% of branches | 006, sign-off coverage |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on 77 of 384 windows) | 006 |

Figures name the run that made them; records are in `runs/`, with the table
of runs in `runs/index.rst`.

## What is open

Nothing stands in `signoff/pending`. These weaknesses are known and listed
where they arise:

- The SRAM views are typical only, so timing through the SRAMs, SRAM power
  and the IR drop are estimates.
- Two mutants of the sign-off's draw over all modules survive, argued
  unobservable in the specification's verification section; equivalence
  could not prove them. The two survivors of the draw in control logic have
  not been analysed.
- Global routing ends with 3 tracks of overflow on M2 near (62, 100) um,
  which detailed routing clears with no violation.
- The keep-out takes the chip's sensor cell, but the block gives no pins or
  tracks for its supply and signals; that needs agreement with the chip team
  and a new layout run (Kazoo-DBL integration notes, section Floorplan).
- Flat timing of the chip's two copies has not been run; the block keeps
  8.5 ps of hold at FF for it.
- The clock gates sit below a trunk that runs at idle, and 422 registers
  have no gate, which together take 0.76 mW of the 2.14 mW idle power. Idle
  is at 12.6% of full load against 15%.
- A ring reset while a grid write waits at a stopped core is guarded by a
  software rule and is not simulated.
- The unknown-output check does not see a register that takes a known value
  at its first clock edge; the testbench's resets run covers that case.
- DRC runs on 77 of the die's 384 windows, as the sign-off draws them.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off command (lock, design, testbench,
coverage and mutants), the reference model's tests, the check of the
generated test cases, the flow through detailed placement, equivalence of the
placed netlist with the RTL, the early sign-off of the constraints on the
placed design, and the floorplan check.

`make` rebuilds every result from the committed files in `build/` (normally a
link to a cache folder): synthesis, the layout through its ECO stage to GDS,
and the hand-off views. `make signoff` runs the whole sign-off on that build
and then the project's own checks (scan shift, unknown control outputs,
power of three workloads, SRAM duty and design targets);
`SIGNOFF_FLAGS=--record` or `--release` adds to the sign-off's command line.
`make views` builds the hand-off views (Kazoo-DBL integration notes, section
Views), `make pictures` the layout pictures and `make ir-map IR_RUN=FOLDER`
the IR map of a sign-off run. `make mutant-proofs` tries equivalence proofs
of the surviving mutants.

## Tools

The project needs the sign-off command `signoff`; only its SIGNOFF PASS is a
sign-off. Synthesis, place and route, simulation and equivalence run on the
installed tools named in `tools/README.rst`, which also gives their versions
and which tool runs each step. Open tools do the rest: OpenROAD for the
route picture and the hand-off parasitics, KLayout for the GDS merge and the
other pictures, Verilator inside the sign-off command, and Python 3 for the
model and the project's own checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; only the wrappers instantiate kit cells and macros |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | stimulus and expected output written by the generator |
| `tests/faults/` | the faults that the sign-off plants for the project's own checks |
| `tests/mutants/` | surviving mutants as patches, for the equivalence proofs |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | one layout script a stage, the ECO, the hand-off views, the settings and their make fragments |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `views/` | the committed LEF abstract and Liberty models |
| `doc/` | specification, interface, integration notes and the plan review |
| `runs/` | run records and the table of runs |
| `tools/` | everything that names the installed tools |
