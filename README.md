# Kazoo-DBL

Kazoo-DBL removes spatially varying lens blur from the luma of one ISP pixel
pipe. Each output pixel is a 5x5 weighted sum of the input around it, with
weights interpolated from a grid of inverse kernels that is solved offline for
each camera module and loaded over an 8-bit register ring. A noise stage cores
flat, noisy areas and blends back toward the input at strong edges. The block
takes 12-bit luma on AXI4-Stream at one pixel per cycle and is one flat hard
macro, `kazoo_dbl`, in ASAP7 at 1.1 GHz, with about 50,000 placed cells and
14 SRAM macros. The chip carries two copies.

![Metal change of release 1.3](runs/011_metal_change.png)

The picture above shows release 1.3's metal change on the release 1.2
base, from run 011: the five nets routed again and the one spare in use.
The routed layout of the base is `runs/009_route.png`, and
`runs/009_spares.png` marks its spare-cell groups. The static IR map at
1.25 times full load is `runs/009_ir_map.png`, and the global-route
congestion map `runs/009_congestion.png`.

**Status: signed off, release 1.3.** Release 1.3 is the sign-off of commit
02a9e43 (run 011): `make signoff SIGNOFF_FLAGS=--record` and `make views`
in a clean checkout with an empty build folder, and `make` with
`signoff run signoff/kazoo_dbl_eco.toml --release` in a second one. Both
gave SIGNOFF PASS: 32 checks passed with `--release`, with antenna and
levels not applicable and nothing left out, and 31 with `--record`, whose
`record` check writes the figures and so does not compare them. The
project checks passed every item on the routed netlist, the views were
built equal to the committed ones, and `runs/signoff.csv` took the
recorded figures, of which three moved slightly (run 011).
`signoff/pending` is empty. The runs are recorded in `runs/`.

## Release 1.3

Release 1.3 fixes design review R3-5 as a metal-only change of the release
1.2 base. A `BIST_START` that the core took before a ring reset, while a
frame was in flight, ran after software had loaded the grid again, and the
test cleared that grid. The core now holds grid writes while a test is
requested or being taken, so a word sent after the `BIST_START` is written
after the test. It eases no target.

- The failing case came first. `test=resets` step 28 holds a frame after
  its first pixel, has the core take a `BIST_START`, resets the ring,
  loads the grid again and then lets the frame and the test run. It fails
  on release 1.2's RTL and on release 1.2's routed netlist at gate level,
  where `STATUS` shows `GRID_PENDING` at 0 after the first `GRID_WRITE`.
  Steps 29 to 33 cover a test with no frame in flight, a ring reset during
  the test, a core reset while the test is requested, a scan test entered
  with a test requested, and a `BIST_START` and `GRID_WRITE` taken in one
  core cycle. All pass on release 1.3 at RTL and in the sign-off's
  gate-level runs of the release 1.3 netlist.
- RTL. The BIST controller brings out `bist_requested` (its start pulse or
  its `requested` register), and the grid store's write waits for it. The
  model and the Kazoo-DBL interface give software's new answer: the first
  `GRID_WRITE` is answered `OK` and `GRID_PENDING` stays 1 until the test
  has run, so the next one is answered `BUSY`. Software needs no rule of
  its own after a ring reset.
- A fresh review of the fix before layout (design review, R5-1 to R5-9)
  found two serious faults. The mapping worked by hand in R4-3 gated only
  one of the four gates that take the grid store's write term, and a word
  taken in the same cycle as the test was written before it. Both were
  fixed before the layout.
- The metal change (`flow/8_metal_eco.tcl`, the stage after the base's
  last) joins one spare, `spare_g44_and3_0`, to the base. It gates the
  grid store's no-conflict term with the QN nets of `u_mbist.requested`
  and `u_cdc.bist_start`, and drives that term's four loads. Only the five
  touched nets lose their wires and are routed again. No cell is added,
  removed, moved or resized, and the sign-off's frozen check holds base
  layers, placement, ports, pins, pin order, outline and clock tree equal
  to the base (`signoff/kazoo_dbl_eco.toml`).
- Masks. A layer-by-layer XOR of the base's and the change's GDS
  (`make mask-changes`, `runs/011_mask_changes.txt`) shows changes on
  M2 to M5 and V1 to V4 only, and none on M1 or any layer below it.
- The base is built from release 1.2's RTL, which make rebuilds from
  `rtl/` by a committed reverse patch whose resulting files' hashes are
  checked, and the stage refuses a base whose routed DEF differs from run
  009's (SHA-256 prefix 3c7fe276). The pins come from a committed pin plan
  (`flow/pins.csv`), and the LEF abstract is still byte-identical to
  release 1.2's, which is release 1.1's.
- For the chip: new masks for M2 to M5 and V1 to V4, new Liberty models,
  netlists, SPEF and GDS, nothing at the pins, and the new `GRID_WRITE`
  answer (Kazoo-DBL integration notes, section Views).
- Closed in this release: design review R3-5.

| Spares | In use | Left | Left in g44 |
|---|---|---|---|
| AND3x1 | 1 (`spare_g44_and3_0`, R3-5) | 115 | 1 |
| Every other kind | 0 | as placed (section Spare cells of the specification) | as placed |
| All cells | 1 | 927 of 928 | 15 of 16 |

### How each release is rebuilt

| Release | Signed-off commit | Run | How |
|---|---|---|---|
| 1.3 | 02a9e43 | 011 | `make` and `make signoff` at that commit: the base from release 1.2's RTL by the reverse patch, then the metal stage |
| 1.2 | a476861 | 009 | `make` and `make signoff` at that commit (README at b0dd592, tag `v1.2`) |
| 1.1 | 14123fe | 008 | `make` and `make signoff` at that commit (README at 0052179, tag `v1.1`) |
| 1.0 | 6be3de2 | 006 | `make` and `make signoff` at that commit (README at 096f272, tag `v1.0`) |

Each commit builds with its own README's commands. Release 1.1's ECO files
(`eco/`, `flow/eco1.tcl` and `signoff/kazoo_dbl_eco1.toml`) stay at its
commit and left `main` when release 1.1 was folded into the sources. Their
run records (runs 007 and 008) and their figures in `runs/signoff.csv`
stay on `main` as history. Release 1.2's configuration,
`signoff/kazoo_dbl.toml`, stays at its commit, and `main` signs off the
metal change with `signoff/kazoo_dbl_eco.toml` under the same name.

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

## Targets and results

The figures are release 1.3's, from run 011. The metal change moved none of
release 1.2's figures (run 009) beyond the last digit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps | +33.4 ps in `func` and `bist`, +5,790 ps in `shift` | 011, sign-off slack |
| Hold at SS and FF, every mode | 0 ps, and +6 ps kept at FF for flat timing of the two copies | +9.5 ps at FF in every mode, +17.9 ps at SS | 011, sign-off slack |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | 011, testbench `test=workload` |
| Luma latency | two lines plus 16 cycles | 8 cycles after input (y+2, x+2) at full and quarter rate | testbench `test=workload`, `test=partial` |
| Placed cells | about 50,000 | 50,496, of which 928 spares, one in use | 011 |
| Utilization | 54% | 53.5% | 011 |
| Outline | 3:2 landscape, die area 36,785 to 36,786 um2 | 234.90 x 156.60 um, 36,785.3 um2 | 011, sign-off goals |
| Pins | release 1.1's | LEF abstract equal to release 1.1's | 011, sign-off rebuilt |
| Metal-only change | base layers, placement, pins and clock tree of release 1.2; no cell added, removed, moved or resized | 0 changes on each; 5 nets routed again; M2 to M5 and V1 to V4 changed | 011, sign-off frozen and goals, mask-change list |
| Port register spread | within 30 ps of the mean (flow target) | `core_clk` 21.4 ps at SS, 10.0 ps at FF | 011, sign-off clocks |
| SLVT share | at most 28% of cells | 3.04% (1,535 of 50,496) | 011, design-targets check |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times full load) | VSS 2.04%, VDD 1.48% (2.56% and 1.85% scaled to 1.25 times full load) | 011, sign-off ir |
| Idle power | at most 15% of full load | 12.9% (2.226 of 17.197 mW) | 011, power check |
| Partial-load power | at most 40% of full load | 37.0% (6.368 mW) | 011, power check |
| SRAM enable | none at idle, line buffer at most 50% | 0% at idle; line buffer 12.5%, grid store 14.1% at full load | 011, SRAM duty check |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93.3%), 18 of 20 (90%) | 011, sign-off mutants |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches | 011, sign-off coverage |
| DRC, LVS | no marker beyond a stock block's | no judged DRC marker on 77 of the die's 384 windows; LVS: 0 shorts, 0 opens | 011 |
| Spare cells | about 1 to 2% of placed cells, each kind within 25 um of every site | 928 (1.8%), one in use, farthest 22.6 um | 011, spare-cell report |

Figures name the run that made them; records are in `runs/`, with the table
of runs in `runs/index.rst`. Release 1.2's figures are in run 009, and
release 1.1's in runs 007 and 008.

## What is open

Nothing stands in `signoff/pending`. These weaknesses are known and listed
where they arise:

- The grid-write hold of release 1.3 has two limits that the Kazoo-DBL
  interface states for software (design review R5-3 and R5-4): a frame
  that never ends holds a grid write for as long, and after a ring reset
  `GRID_PENDING` at 0 only means that a new `GRID_WRITE` is accepted, while
  a word taken before the reset can still be held behind a test.
  `BIST_PENDING` still reads 0 after a ring reset while a test taken before
  it waits, since showing it would need a new crossing.
- The testbench's SRAM idle rule holds the SRAMs busy for 2,816 cycles
  after a `BIST_START`, and a write held behind a test lands about 240
  cycles inside that. Two tests back to back would push it past, and the
  idle check would then fail on a correct design (R5-6). No step runs two
  tests back to back.
- The bench cannot shift the scan chains at RTL. Step 32 enters a scan
  test with a test requested and judges no port from the shift to the
  resets that end it, so it checks only that those resets clear the test
  and leave the grid as it was. No step holds a taken grid write across a
  ring reset while the test is only requested, or makes a second
  `BIST_START` while one is requested.
- R5-1, the fault of R4-3's mapping, has no RTL step, since the RTL is
  right. Equivalence and the gate-level runs of the metal change cover it
  (run 011).
- The spare registers have their clocks tied and are on no scan chain. A
  fix that uses one connects its clock and scan pins in metal, and hold in
  shift must then be timed on the changed chain (R4-6). The spares are LVT,
  so a fix on a path that needs SLVT speed takes a base-layer change.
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
generated test cases, the base's flow through detailed placement with the
spare cells, equivalence of the placed netlist with release 1.2's RTL, from
which the base is built, the early sign-off of the constraints on the placed
design, and the floorplan check. The testbench runs, and so the R3-5 case,
run on release 1.3's RTL.

`make` rebuilds every result from the committed files in `build/` (normally a
link to a cache folder): the synthesis of `rtl/` (release 1.3), the release
1.2 base (its RTL rebuilt from `rtl/` by the reverse patch in `flow/base/`,
synthesized, and laid out through its ECO stage), the metal change of
release 1.3, its GDS, and the hand-off views. `make signoff` builds the
views and signs off `signoff/kazoo_dbl_eco.toml`, followed by the project's
own checks on the routed netlist (scan shift, unknown control outputs,
power of three workloads, SRAM duty, design targets, the spare-cell report
and the mask-change list), and `SIGNOFF_FLAGS=--record` or `--release` adds
to the sign-off's command line. `make mask-changes` writes the
layer-by-layer XOR of the base's and the change's GDS, and `make eco-image`
the picture of the change. `make views` builds the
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
| `flow/` | one layout script a stage, the spare cells, the metal change, the pin plan, the base's reverse patch, the hand-off views, the settings and their make fragments |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | the sign-off configuration of the metal change, the locked limits and the pending list |
| `views/` | the committed LEF abstract and Liberty models of release 1.3 |
| `doc/` | specification, interface, integration notes and the plan review |
| `runs/` | run records and the table of runs |
| `tools/` | everything that names the installed tools |
