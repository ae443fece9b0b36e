# Kazoo-DBL

Kazoo-DBL removes spatially varying lens blur from the luma of one ISP pixel
pipe. Each output pixel is a 5x5 weighted sum of the input around it, with
weights interpolated from a grid of inverse kernels that is solved offline for
each camera module and loaded over an 8-bit register ring. A noise stage cores
flat, noisy areas and blends back toward the input at strong edges. The block
takes 12-bit luma on AXI4-Stream at one pixel per cycle and is one flat hard
macro, `kazoo_dbl`, in ASAP7 at 1.1 GHz, with about 50,000 placed cells and
14 SRAM macros. The chip carries two copies.

![Routed layout](runs/007_route.png)

The routed layout above is release 1.1's, from run 007. The placement by
unit is `runs/005_placement.png`, the global-route congestion map
`runs/005_congestion.png`, and the static IR map at 1.25 times full load
`runs/007_ir_map.png`. The placement and congestion pictures were drawn from
run 005, whose layout release 1.1 keeps apart from two gates.

**Status: signed off, release 1.1.** Release 1.1 is the sign-off of commit
14123fe (run 008): `make -j 2 signoff` and `make views` in a clean checkout
with an empty build folder, and `signoff run signoff/kazoo_dbl_eco1.toml
--release` in a second one. The ECO's configuration gave SIGNOFF PASS in
both (31 checks passed, three not applicable), with `frozen`, `goals`,
`rebuilt` and `record` judged and passed. Release 1.0's configuration, which `make signoff` runs beside it, gave
SIGNOFF PASS on the same run (30 passed) with its six planted faults
caught, so 1.0 still builds and signs off unchanged. The project checks
passed every item on both routed netlists, and the views were built from
the ECO and read back. `signoff/pending` is empty. Release 1.0 is the
sign-off of commit 6be3de2 (run 006). The runs are recorded in `runs/`.

## Release 1.1

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
signed-off 1.0 database (`eco/README.rst`). In release 1.0 a reset of either
domain cleared the ring side of a `COMMIT` or `GRID_WRITE` request while the
core's synchronizer could still hold it, for as long as `core_clk` stayed
stopped. A new `GRID_WRITE` then changed the staged word under the old
request, and the core could write a torn word to the old address. Release
1.0 guarded it with a software rule. Release 1.1 answers `COMMIT` and
`GRID_WRITE` with `BUSY`, with their pending bits at 1, from a reset of
either domain until the core has answered the probes, so the committed set
and the staged word never change while the core can still take a request
for them. The software rule is withdrawn (Kazoo-DBL interface, section
Resets).

- RTL and tests: the fix and assertions on the crossing are patches on the
  1.0 RTL, and new steps 21 to 25 of `test=resets` are patches on the
  testbench and model. `make` applies them to a copy under the build folder,
  and `rtl/`, `tb/` and `model/` stay at 1.0, which `make` still builds and
  signs off unchanged. The new steps fail on the 1.0 RTL, at the ports or
  through the assertions (run 007).
- Layout: two AND3 gates in the ring domain, placed in fill with every 1.0
  cell locked, and six nets rerouted (seven changed wiring). No cell moved,
  no register was added, and ports, pins, outline, placement and clock tree
  are frozen against 1.0 and checked. Equivalence with the patched RTL
  holds. The LEF abstract is unchanged, and the hand-off views come from the
  ECO's database.
- Also in this release: the power check weights each cell's leakage states,
  since the timer's figure read low at full load (Kazoo-DBL specification,
  section Power); the two surviving control-logic mutants are argued in the
  specification's verification section; the IR map names its run.

## Targets and results

The figures are release 1.1's, from the ECO's sign-off and project checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps | +38.5 ps slack in func and bist (+20 ps kept by the ECO's goals) | 007, sign-off slack |
| Hold at SS and FF, every mode | 0 ps, and +6 ps kept at FF for flat timing of the two copies | +8.5 ps slack at FF in every mode | 007, sign-off slack |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | 007, testbench `test=workload` |
| Luma latency | two lines plus 16 cycles | 8 cycles after input (y+2, x+2) at full and quarter rate | testbench `test=workload`, `test=partial` |
| Placed cells | about 50,000 | 49,520 (taps, fill excluded) | 007 |
| Utilization | 54% | 53.2% (nearest 54% on the row grid) | 007 |
| Outline | 3:2 landscape, die area 36,785 to 36,786 um2 | 234.90 x 156.60 um, 36,785.3 um2 | 007, sign-off goals |
| Port register spread | within 30 ps of the mean (flow target) | 24.7 ps at SS, 14.3 ps at FF | 007, sign-off clocks |
| SLVT share | at most 28% of cells | 2.04% | 007, design-targets check |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times full load) | VSS 2.06%, VDD 1.48% | 007, sign-off ir |
| Idle power | at most 15% of full load | 12.5% (2.142 of 17.154 mW) | 007, power check |
| Partial-load power | at most 40% of full load | 36.8% (6.307 mW) | 007, power check |
| SRAM enable | none at idle, line buffer at most 50% | 0% at idle, line buffer 12.5%, grid 14.1% at full load | 007, SRAM duty check |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 | 007, sign-off mutants |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.8% of branches | 007, sign-off coverage |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on 77 of 384 windows) | 007 |
| ECO size | set before the run: 2 to 8 cells added, none removed or moved, 6 to 20 nets rerouted | 2 added, 0 removed, 0 moved, 7 rerouted | 007, sign-off frozen and goals |

Figures name the run that made them; records are in `runs/`, with the table
of runs in `runs/index.rst`. Release 1.0's figures are in run 006, and its
sign-off in run 007 gave the same layout and figures.

## What is open

Nothing stands in `signoff/pending`. These weaknesses are known and listed
where they arise:

- The SRAM views are typical only, so timing through the SRAMs, SRAM power
  and the IR drop are estimates.
- Four mutants of the sign-off's draw survive, two over all modules and two
  in control logic. Each is argued unobservable in the specification's
  verification section, and equivalence could not prove any of them.
- Steps 22 to 24 of `test=resets` pass on the 1.0 RTL at the ports, since a
  zero-delay simulation never shows a torn set; only the crossing
  assertions catch 1.0 there. Gate-level simulation of the new steps was not
  run, and no step holds the core in reset through a `COMMIT`.
- A `BIST_START` that the core took before a ring reset can overwrite a grid
  that software loads after the reset. Both releases leave this to a
  software rule that no run covers (Kazoo-DBL design review, R3-5).
- Global routing of the 1.0 layout ended with 3 tracks of overflow on M2
  near (62, 100) um, which detailed routing cleared with no violation.
- The keep-out takes the chip's sensor cell, but the block gives no pins or
  tracks for its supply and signals; that needs agreement with the chip team
  and a new layout run (Kazoo-DBL integration notes, section Floorplan).
- Flat timing of the chip's two copies has not been run; the block keeps
  8.5 ps of hold at FF for it.
- The clock gates sit below a trunk that runs at idle, and 422 registers
  have no gate, which together take 0.76 mW of the 2.14 mW idle power. Idle
  is at 12.5% of full load against 15%.
- The power check's leakage weighting takes a cell's inputs as independent,
  which read 1.0% below the states in the dump on a sample of 4,000 cells.
- The unknown-output check does not see a register that takes a known value
  at its first clock edge; the testbench's resets run covers that case.
- DRC runs on 77 of the die's 384 windows, as the sign-off draws them.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off command (lock, design, testbench,
coverage and mutants) on release 1.0, the lock, design and testbench checks
on the ECO's patched copy, the reference model's tests, the check of the
generated test cases, the flow through detailed placement, equivalence of the
placed netlist with the RTL, the early sign-off of the constraints on the
placed design, and the floorplan check.

`make` rebuilds every result from the committed files in `build/` (normally a
link to a cache folder): synthesis, the 1.0 layout through its ECO stage to
GDS, the patched copy and the layout ECO of release 1.1 (`eco/eco.mk`), and
the hand-off views of release 1.1. `make signoff` signs off both
configurations, `signoff/kazoo_dbl.toml` (release 1.0) and
`signoff/kazoo_dbl_eco1.toml` (release 1.1), each followed by the project's
own checks on its routed netlist (scan shift, unknown control outputs,
power of three workloads, SRAM duty and design targets); `make -j 2 signoff`
runs the two at once, and `SIGNOFF_FLAGS=--record` or `--release` adds to
the sign-off's command line. `make views` builds the hand-off views
(Kazoo-DBL integration notes, section Views) and `make views-base` those of
1.0, `make pictures` the layout pictures, and
`make ir-map IR_RUN=FOLDER IR_NAME="run NNN"` the IR map of a sign-off run.
`make eco1-equiv` proves the ECO's netlist against the patched RTL, and
`make mutant-proofs` tries equivalence proofs of the surviving mutants.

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
| `eco/` | release 1.1: the RTL, testbench and model patches, the patched copy's builder and its make fragment |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | the sign-off configurations of both releases, the locked limits and the pending list |
| `views/` | the committed LEF abstract and Liberty models of release 1.1 |
| `doc/` | specification, interface, integration notes and the plan review |
| `runs/` | run records and the table of runs |
| `tools/` | everything that names the installed tools |
