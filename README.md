# Kazoo-DBL

Kazoo-DBL removes spatially varying lens blur from the luma of one ISP pixel
pipe. Each output pixel is a 5x5 weighted sum of the input around it, with
weights interpolated from a grid of inverse kernels that is solved offline for
each camera module and loaded over an 8-bit register ring. A noise stage cores
flat, noisy areas and blends back toward the input at strong edges. The block
takes 12-bit luma on AXI4-Stream at one pixel per cycle and is one flat hard
macro, `kazoo_dbl`, in ASAP7 at 1.1 GHz, with about 50,000 placed cells and
14 SRAM macros. The chip carries two copies.

![Routed layout](runs/009_route.png)

The routed layout above is release 1.2's, from run 009, and
`runs/009_spares.png` marks its spare-cell groups. The static IR map at 1.25
times full load is `runs/009_ir_map.png`, and the global-route congestion
map `runs/009_congestion.png`.

**Status: signed off, release 1.2.** Release 1.2 is the sign-off of commit
a476861 (run 009): `make signoff SIGNOFF_FLAGS=--record` and `make views`
in a clean checkout with an empty build folder, and `make gds views` with
`signoff run signoff/kazoo_dbl.toml --release` in a second one. Both gave
SIGNOFF PASS: 31 checks passed with `--release`, with frozen, antenna and
levels not applicable and nothing left out; 30 passed with `--record`, whose
`record` check writes the figures and so does not compare them. The project
checks passed every item on the routed netlist, and the views and
`runs/signoff.csv` were built equal to the committed ones.
`signoff/pending` is empty. The runs are recorded in `runs/`.

Commit 6332af3 came after the release. It asserts the bound on
`s_axis_tready` after a held core reset and adds a model test of
`CONFIGURED` on a refused `COMMIT`, and changes no design, constraint or
flow file. Its sign-off (run 010: `make signoff SIGNOFF_FLAGS=--record` and
`make views` in a clean checkout) gave SIGNOFF PASS with 30 checks passed,
a routed layout byte-identical to run 009's, and the recorded figures and
views unchanged. `signoff run --release` was not run on it.

## Release 1.2

Release 1.2 is a new base layout of release 1.1's function, with spare
cells, so that a fix found after the base layers are made changes metal and
via layers only. It changes no function and eases no target.

- One source again. Release 1.1's reset fence, its crossing assertions,
  steps 21 to 25 of `test=resets` and the model's `BUSY` after a reset are
  folded into `rtl/`, `tb/` and `model/`, and the new base is synthesized
  from them. The sign-off's equivalence of the 1.2 netlist holds against
  that RTL, and its gate-level runs now cover the new steps.
- New test steps 26 and 27 of `test=resets` hold the core in reset through
  a `COMMIT`, with `core_clk` running and stopped (Kazoo-DBL design review,
  R3-4). On release 1.0's crossing step 26 fails at the ports.
- Spare cells: 58 groups of 16 cells, 928 in all (1.8% of the placed
  cells), placed and fixed on an 11 x 8 grid before the main placement,
  with every input tied to its group's own tie cells and every output open
  (Kazoo-DBL specification, section Spare cells). A fresh review worked
  release 1.1's fence and both fixes of R3-5 through the plan by hand, and
  its five findings changed the plan before the final layout (design
  review, R4-1 to R4-9). The spare-cell report (`make spare-report`) reads
  the routed DEF, and a planted fault shows it failing.
- Pins, pin order and outline are release 1.1's. The floorplan takes every
  signal pin from the committed abstract. The sign-off's `rebuilt` check
  held the new LEF abstract equal to release 1.1's committed one on a
  checkout of commit 97b29f5, before the views were replaced, and again in
  run 009. Only the abstract's first line, a comment, was changed in the
  committed file first, because it named release 1.1's layout stage.
- The chip takes new Liberty models, netlists, SPEF and GDS, and balances
  its clocks to the new insertion delays. Nothing changes at the pins
  (Kazoo-DBL integration notes, section Views).
- Closed in this release: design review R3-4, by steps 26 and 27; and
  global routing now ends with no overflow, where release 1.0's (kept by
  1.1) left 3 tracks on M2 for detailed routing to clear (run 009).

| Spare kind | Master (LVT) | Per group | In all |
|---|---|---|---|
| Flop with asynchronous set and clear | DFFASRHQNx1 | 1 | 58 |
| Inverter | INVx1 | 2 | 116 |
| Buffer | BUFx4 | 1 | 58 |
| NAND | NAND2x1 | 1 | 58 |
| NOR | NOR2x1 | 1 | 58 |
| AND | AND3x1 | 2 | 116 |
| OR | OR3x1 | 1 | 58 |
| AND-OR (with an inverter, a multiplexer) | AO22x1 | 1 | 58 |
| OR-AND | OA21x2 | 1 | 58 |
| XOR | XOR2x1 | 1 | 58 |
| Scan flop | SDFHx1 | 2 | 116 |
| Tie cells | TIELOx1, TIEHIx1 | 1 each | 116 |
| Total | | 16 | 928 (129.4 um2) |

From every free site a spare of each kind lies within 22.6 um (Manhattan),
against the plan's bound of 25 um. The spares cost 10.87 uW of leakage in
every window, 0.06% of full-load and 0.49% of idle standard-cell power
(run 009, power check).

### Earlier releases

Release 1.1 is the sign-off of commit 14123fe (run 008; README at 0052179,
tag `v1.1`), and release 1.0 that of commit 6be3de2 (run 006; README at
096f272, tag `v1.0`). Each builds and signs off from its own commit with
`make` and `make signoff`, as its README says. Release 1.1's ECO files
(`eco/`, `flow/eco1.tcl` and `signoff/kazoo_dbl_eco1.toml`) stay at its
commit and left `main` when release 1.1 was folded into the sources. Their
run records (runs 007 and 008) and their figures in `runs/signoff.csv`
stay on `main` as history.

## Targets and results

The figures are release 1.2's, from run 009.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps | +33.4 ps in `func` and `bist`, +5,790 ps in `shift` | 009, sign-off slack |
| Hold at SS and FF, every mode | 0 ps, and +6 ps kept at FF for flat timing of the two copies | +9.5 ps at FF in every mode, +17.9 ps at SS | 009, sign-off slack |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | 009, testbench `test=workload` |
| Luma latency | two lines plus 16 cycles | 8 cycles after input (y+2, x+2) at full and quarter rate | testbench `test=workload`, `test=partial` |
| Placed cells | about 50,000 | 50,496, of which 928 spares | 009 |
| Utilization | 54% | 53.5% | 009 |
| Outline | 3:2 landscape, die area 36,785 to 36,786 um2 | 234.90 x 156.60 um, 36,785.3 um2 | 009, sign-off goals |
| Pins | release 1.1's | LEF abstract equal to release 1.1's | 009, sign-off rebuilt |
| Port register spread | within 30 ps of the mean (flow target) | `core_clk` 21.4 ps at SS, 10.0 ps at FF | 009, sign-off clocks |
| SLVT share | at most 28% of cells | 3.04% (1,535 of 50,496) | 009, design-targets check |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times full load) | VSS 2.04%, VDD 1.48% (2.56% and 1.85% scaled to 1.25 times full load) | 009, sign-off ir |
| Idle power | at most 15% of full load | 12.9% (2.226 of 17.197 mW) | 009, power check |
| Partial-load power | at most 40% of full load | 37.0% (6.368 mW) | 009, power check |
| SRAM enable | none at idle, line buffer at most 50% | 0% at idle; line buffer 12.5%, grid store 14.1% at full load | 009, SRAM duty check |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93.3%), 18 of 20 (90%) | 009, sign-off mutants |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.8% of branches | 009, sign-off coverage |
| DRC, LVS | no marker beyond a stock block's | no judged DRC marker on 77 of the die's 384 windows; LVS: 0 shorts, 0 opens | 009 |
| Spare cells | about 1 to 2% of placed cells, each kind within 25 um of every site | 928 (1.8%), farthest 22.6 um | 009, spare-cell report |

Figures name the run that made them; records are in `runs/`, with the table
of runs in `runs/index.rst`. Release 1.1's figures are in runs 007 and 008.

## What is open

Nothing stands in `signoff/pending`. These weaknesses are known and listed
where they arise:

- A `BIST_START` that the core took before a ring reset can overwrite a grid
  that software loads after the reset (Kazoo-DBL design review, R3-5). All
  three releases leave it open, and release 1.2 keeps it open on purpose as
  the first candidate for a metal-only change on this base. The software
  rule needs no cells. The hardware fix, the core holding grid writes while
  a test is requested, takes one OA21x2 of group g44 (`spare_g44_oa21_0`),
  2.4 um from the grid store's write gate, in metal alone (R4-3, worked by
  hand and not laid out or simulated).
- The spare registers have their clocks tied and are on no scan chain. A
  fix that uses one connects its clock and scan pins in metal, and hold in
  shift must then be timed on the changed chain (R4-6). The spares are LVT,
  so a fix on a path that needs SLVT speed takes a base-layer change.
- The floorplan takes the pins from the committed abstract, which is also a
  view that the layout writes, so a change of pins starts by editing that
  file.
- Setup at SS is +33.4 ps against release 1.1's +38.5 ps. The worst
  path is an input path, `s_axis_tuser` to `u_stream_in.pos_y[12]`. Trial
  layouts of the first spare mix with and without spares, both with the
  same pins and timed outside the sign-off, gave mixed figures (the ECO
  stage's own report read 34.0 ps without spares and 24.5 ps with them, the
  functional-mode report 4.4 and 24.5 ps), so the loss is not traced to the
  spares, and no flow change was made for it. The leakage recovery of the
  ECO stage stops the stage when it costs even 0.015 ps of worst setup,
  which ended one trial layout.
- The SRAM views are typical only, so timing through the SRAMs, SRAM power
  and the IR drop are estimates.
- Four mutants of the sign-off's draw survive, two over all modules and two
  in control logic. Each is argued unobservable in the specification's
  verification section, and equivalence could not prove any of them.
- Steps 22 to 24 of `test=resets` pass on the 1.0 RTL at the ports, since a
  zero-delay simulation never shows a torn set; only the crossing
  assertions catch 1.0 there. Of the three releases of a held core reset in
  steps 26 and 27, the bound on the time to `s_axis_tready` is asserted on
  one. The interface gives no bound for a release with `CONFIGURED` at 0
  (the first of step 26) or with `core_clk` stopped (step 27), so neither
  is asserted. The testbench fails a pulsed core reset that begins before
  `s_axis_tready` has risen from the last bounded release, but not a held
  one, and the case generator checks the clock and `CONFIGURED` before it
  marks a release as bounded, but not the 15 quiet `ring_clk` cycles that
  the interface also asks for (step 26 meets them).
- The keep-out takes the chip's sensor cell, but the block gives no pins or
  tracks for its supply and signals; that needs agreement with the chip team
  and a new layout run (Kazoo-DBL integration notes, section Floorplan).
- Flat timing of the chip's two copies has not been run; the block keeps
  +9.5 ps of hold at FF for it.
- The clock gates sit below a trunk that runs at idle, and 422 registers
  have no gate (release 1.1, run 007). Idle is at 12.9% of full
  load against 15%.
- The power check's leakage weighting takes a cell's inputs as independent,
  which read 1.0% below the states in the dump on a sample of 4,000 cells.
- The unknown-output check does not see a register that takes a known value
  at its first clock edge; the testbench's resets run covers that case.
- DRC runs on 77 of the die's 384 windows, as the sign-off draws them.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off command (lock, design, testbench,
coverage and mutants), the reference model's tests, the check of the
generated test cases, the flow through detailed placement with the spare
cells, equivalence of the placed netlist with the RTL, the early sign-off of
the constraints on the placed design, and the floorplan check.

`make` rebuilds every result from the committed files in `build/` (normally a
link to a cache folder): synthesis, the layout through its ECO stage to GDS,
and the hand-off views. `make signoff` builds the views and signs off
`signoff/kazoo_dbl.toml`, followed by the project's own checks on the routed
netlist (scan shift, unknown control outputs, power of three workloads, SRAM
duty, design targets and the spare-cell report), and `SIGNOFF_FLAGS=--record`
or `--release` adds to the sign-off's command line. `make views` builds the
hand-off views (Kazoo-DBL integration notes, section Views), `make pictures`
the layout pictures with the spare groups, and
`make ir-map IR_RUN=FOLDER IR_NAME="run NNN"` the IR map of a sign-off run.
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
| `flow/` | one layout script a stage, the spare cells, the hand-off views, the settings and their make fragments |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `views/` | the committed LEF abstract and Liberty models of release 1.2 |
| `doc/` | specification, interface, integration notes and the plan review |
| `runs/` | run records and the table of runs |
| `tools/` | everything that names the installed tools |
