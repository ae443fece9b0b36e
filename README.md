# Kazoo-DBL

Kazoo-DBL removes spatially varying lens blur from the luma of one ISP pixel
pipe. Each output pixel is a 5x5 weighted sum of the input around it, with
weights interpolated from a grid of inverse kernels that is solved offline for
each camera module and loaded over an 8-bit register ring. A noise stage cores
flat, noisy areas and blends back toward the input at strong edges. The block
takes 12-bit luma on AXI4-Stream at one pixel per cycle and is one flat hard
macro, `kazoo_dbl`, in ASAP7 at 1.1 GHz, with about 50,000 placed cells and
14 SRAM macros. The chip carries two copies.

![Layout of release 1.5](runs/014_route.png)

The picture above is release 1.5's routed layout from run 014;
`runs/014_vt_map.png` colours its cells by threshold voltage and
`runs/014_ir_map.png` is its static IR map.

**Status: release 1.5 is not signed off.** Run 014 built its layout at
commit 5e30637 (tag `v1.5` at the README commit after it). There
`make signoff SIGNOFF_FLAGS=--record` and `make views` in a clean checkout,
and `signoff run --release`, both read SIGNOFF PASS on the same layout,
byte for byte. One miss of the project's own checks,
`project:xprop:scan_out`, stands in `signoff/pending` (section What is
open), and by the statement of work, section Deliverables and acceptance,
the design is not signed off while it does. Release 1.4 (run 013) was never
signed off either.

## Targets and results

Release 1.5, run 014. Where run 014 kept no figure for a check that it
passed, the row says so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps, and +20 ps kept | +21.5 ps in `func` and `bist`, +5,688 ps in `shift` | 014, sign-off slack |
| Hold at SS and FF, every mode | 0 ps, and +6 ps kept at FF for flat timing of the two copies | +9.4 ps, worst of both corners, at FF in every mode | 014, sign-off slack |
| Throughput | 1,000 pixels per 1,000 cycles | 1,000 | 014, testbench `test=workload` |
| Luma latency | two lines plus 16 cycles | 8 cycles after input (y+2, x+2) at full and quarter rate | testbench `test=workload`, `test=partial` |
| Placed cells | about 50,000 | 52,473, of which 928 spares, none in use | 014 |
| Utilization | 54% | 54.03% | 014 |
| Outline | 3:2 landscape, die area 36,785 to 36,786 um2 | 234.90 x 156.60 um, 36,785.3 um2 | 014, sign-off goals |
| Pins | release 1.1's | LEF abstract equal to release 1.1's | 014, sign-off rebuilt |
| Port register spread | within 30 ps of the mean (flow target) | `core_clk` 31.6 ps at SS, within the sign-off's 45.45 ps but over the specification's 30 ps (open) | 014, sign-off clocks |
| SLVT share | at most 28% of cells | 2.08% of 52,473 | 014, design-targets check |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times full load) | VSS 2.03%, VDD 1.46% (2.54% and 1.82% scaled to 1.25 times full load) | 014, sign-off ir |
| Standard-cell power at SS | full load at most 16.90 mW, idle at most 1.70 mW, partial load at most 6.00 mW, leakage at most 0.60 mW | 16.599, 0.975 and 5.992 mW, leakage 0.525 to 0.529 mW | 014, power check |
| Idle and partial-load power | at most 15% and 40% of full load | 5.9% and 36.1% | 014, power check |
| Sign-off power on the workload | no higher than release 1.3's 64.29 mW | 63.75 mW | 014, sign-off goals |
| SRAM enable | none at idle, line buffer at most 50% | met; run 014 kept no figure (run 013: none at idle, line buffer 12.5%, grid store 14.1% at full load) | 014, SRAM duty check |
| Unknown control outputs | known at every judged edge | known on the five handshake outputs; `scan_out` unknown in 195,843 of 195,843 samples (pending) | 014, unknown-output check on the routed netlist |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30 (90%), 17 of 20 (85%) | 014, sign-off mutants |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | 014, sign-off coverage |
| DRC, LVS | no marker beyond a stock block's | both passed; DRC is judged on the windows that the sign-off draws (77 of the die's 384 in run 013), LVS by tracing the GDS to the cells' pins; run 014 kept no window, marker or item counts | 014, sign-off |
| Spare cells | about 1 to 2% of placed cells, each kind within 25 um of every site | 928 (1.8%), none in use, within 25 um; run 014 kept no distance | 014, spare-cell report |

Figures name the run that made them; records are in `runs/`, with the table
of runs in `runs/index.rst`. Release 1.4's figures are in run 013 and its
section below, release 1.3's in runs 011 and 012, release 1.2's in run
009, and release 1.1's in runs 007 and 008.

## What is open

One row stands in `signoff/pending`: `project:xprop:scan_out`. In run 014 `scan_out` was unknown in 195,843 of
195,843 judged samples of the three four-state runs on the routed netlist.
Each scan chain ends on a register that also drives `scan_out` in
functional use, and chains 0 to 6 end on data registers without reset (for
example `u_stream_out.store` and `u_coef_interp.increment`), which stay
unknown until written. The interface gives `scan_out` a meaning only in
shift; no design change has been made for the check. These weaknesses are
known and listed where they arise:

- The trunk gate's assertions run at RTL in the project's own
  `make trunk-checks`, not in the sign-off's bench, which may not look
  inside the design, nor in its mutant runs, which drop assertions. They
  take the busy terms as given, so a trunk that closes mid-frame because a
  term is defined wrongly passes them and every bench run (shown with
  `~idle_q` dropped from `timing_busy`).
- `make equiv-release` ends NOT-EQUIVALENT at an SRAM clock pin whose edge
  the trunk gate removes while the SRAM is disabled; the rest of the
  comparison with release 1.3's RTL is undecided. The sign-off's `equiv`
  and `rtl` prove the netlist against release 1.5's RTL.
- The testbench may hold 12 runs, so the clock-stop steps were folded into
  `test=blanking`.
- Setup at SS is +21.5 ps (run 014) against release 1.3's +33.4 ps: the
  ECO stage repairs to 20 ps and the Vt recovery then spends what is left
  above its 25 ps floor. On release 1.4 the flow's timing read func and
  bist within 0.1 ps of the sign-off, but shift setup about 17 ps low
  (5.5 ns of slack), which was not traced; release 1.5 was not compared.
- Global routing of release 1.4 ended with 2 tracks of overflow on 2 gcell
  edges, which detailed routing clears (0 router violations); run 014 kept
  no overflow count. Release 1.2's base had none.
- The port registers' clock spread is 31.6 ps at SS (run 014), within the
  sign-off's 45.45 ps but over the 30 ps that the specification's section
  Clock tree asks, since the `s_axis` registers now run ahead of the
  trunk gate and the `m_axis` registers behind it (design review, R6-4).
- The Vt recovery is the flow's longest stage (19 minutes for release
  1.4). It refuses a failing group of 16 LVT
  or 4 SLVT cells as a whole, and does not try LVT cells under 100 ps of
  setup, so some cells that could swap one by one keep their threshold.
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
- The SRAM views are typical only, so timing through the SRAMs, SRAM power
  and the IR drop are estimates.
- Six mutants of the sign-off's draw survive in run 014, three over all
  modules and three in control logic; the sign-off lists them as 16, 23,
  24, 102, 107 and 108. Release 1.4 had five: bit 1 of `trunk_drain`
  inverted, which only moves the end of the trunk's drain, and so power,
  and which no port shows, and four of release 1.3, each argued
  unobservable in the specification's verification section (equivalence
  could not prove any of them). Which of run 014's survivors these are, and
  what the sixth is, was not traced, and the sixth has no better test yet.
- Release 1.5 places 52,473 cells, 1,766 more than release 1.4; the rise
  was not traced.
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
  +9.4 ps of hold at FF for it (run 014).
- 236 registers stay on the clock that runs at idle: the stream input and
  the line timing's input counters, the synchronizers, the core side of the
  crossings and the trunk enable (register census, run 012 and the
  specification's section Clock tree). With the ring domain they draw
  0.32 mW of the 1.00 mW at idle.
- The power check's leakage weighting takes a cell's inputs as independent,
  which read 1.0% below the states in the dump on a sample of 4,000 cells.
- The unknown-output check does not see a register that takes a known value
  at its first clock edge; the testbench's resets run covers that case.
- DRC runs on the windows that the sign-off draws, 77 of the die's 384 in
  run 013; run 014 kept no count.

## Release 1.5

Release 1.5 is a new base layout of release 1.4 with these fixes:

- A `COMMIT` taken while a `TUSER` pixel was parked was used by the parked
  frame. The core now holds the take from the pixel's transfer until it
  has started its frame (`tests/review/parked_sof_commit_tb.sv`).
- A ring frame whose RESP byte was sampled at the first `ring_clk` edge in
  reset still acted. Ring bytes and the core's takes are now masked by the
  registered reset (`tests/review/ring_reset_resp_tb.sv`).
- `a_ring_probe_four_phase` fired on legal resets; both probe assertions
  are restated (`tests/review/reset_pair_probe_tb.sv`).
- `u_mbist` `bist_select` is no longer held by case analysis in func and
  bist; worst setup from it is +38.1 ps at SS (run 014).
- The unknown-control-output check runs on the routed netlist.
  `scan_out` has an unknown bit in functional use and is pending.

Standard-cell power at SS is 16.599 mW at full load, 0.975 mW at idle and
5.992 mW at partial load, leakage 0.53 mW; every power target is met
(run 014). The ECO and metal-change scripts of releases 1.1 and 1.3 are in
`archive/`, which names the commits at which they run.

## Release 1.4

Release 1.4 recovers power on a new base layout, all layers, of release
1.3's function. It eases no target. The reason for changing the RTL after
its freeze is the power baseline of release 1.3 (run 012): leakage was
0.95 mW in every window, over 40% of idle, and the clock above the gates
and on the ungated branches took 1.22 of the 2.23 mW at idle.

- A trunk gate. One clock gate at the root of `core_clk` stops everything
  but the stream input, the line timing's input side, the core side of the
  crossings and the synchronizers once the core has been at rest for 16
  cycles. Its enable is a flop set a cycle ahead from the units' busy
  terms, the input handshake and the registered reset (Kazoo-DBL
  specification, section Clock tree). In the workload's idle window the
  trunk is stopped in 2,718 of 2,734 cycles.
- Four more bank gates (the line buffer's BIST mismatch flags, the BIST
  result, the ring node's byte fields and output byte), each with
  `scan_en` as its test enable. The register census
  (`scripts/register_census.py`) lists every bank with its gate, or the
  reason it has none.
- A fresh review of the plan and the RTL before layout (design review, R6-1
  to R6-8) found two serious faults, both fixed before layout: the ring
  node's new gates had no `scan_en` (R6-1), and a core reset in `test_mode`
  over a single edge could meet a stopped trunk (R6-2). Each has a bench
  in `tests/review` that fails without its fix. The trunk gate's
  assertions (`tb/kdb_clock_checks.sv`) run in every testbench run with
  `make trunk-checks`, since the sign-off's bench may not look inside the
  design, and the blanking case now wakes the core from each event after
  600 quiet cycles.
- Three threshold voltages. The flow's last stage, `7_vt_recovery`, swaps
  SLVT cells to LVT and LVT cells to RVT twins on the routed, extracted
  layout, and keeps a group of swaps only where func, shift and bist hold
  25 ps of setup at SS and 9 ps of hold at FF. It swapped 1,213 and 29,447
  cells and reports every refusal with its reason.
- The flow times as the sign-off does. It read 8 ps less setup at SS than
  the sign-off on release 1.3, from its own extraction, the order in which
  it read the SDC and its clock gate views. It now reads within 0.4 ps in
  func and bist on run 011's layout.
- A leaner clock tree. Without BUFx12 and with leaf clusters of at most 24
  registers within 40 um, the tree has 635 buffers on both clocks, where
  the first layout behind the trunk gate had 927.
- For the chip: every layer, the Liberty models (power and timing), the
  netlists with RVT cells, the SPEF and the GDS are new; the pins and
  outline are not, and the sign-off's `rebuilt` check holds the LEF abstract
  equal to release 1.1's. All 928 spares are placed again on release 1.2's
  grid, LVT and unused (Kazoo-DBL integration notes, section Views).
- Release 1.3's base machinery, the reverse patch to release 1.2's RTL and
  the metal-only stage, left `main`; it builds at release 1.3's commit.

| Standard cells at SS, mW | Release 1.3 (run 012) | Release 1.4 (run 013) | Target |
|---|---|---|---|
| Full load | 17.197 | 16.638 | at most 16.90 |
| Idle | 2.226 (12.9%) | 0.997 (6.0%) | at most 1.70 |
| Partial load | 6.368 (37.0%) | 6.013 (36.1%) | at most 6.00, pending |
| Leakage, every window | 0.949 to 0.958 | 0.561 to 0.565 | at most 0.60 |
| Sign-off `power_mw` on the workload | 64.29 | 63.78 mW | no higher than 64.29 |

### How each release is rebuilt

| Release | Signed-off commit | Run | How |
|---|---|---|---|
| 1.5 | not signed off (`project:xprop:scan_out` pending) | 014 | `make` and `make signoff` at 5e30637, which run 014 read (README and tag `v1.5` at the next commit) |
| 1.4 | not signed off | 013 | `make` and `make signoff` at the latest commit; run 013 read commits e2b5500 and 8dd02c7 |
| 1.3 | 02a9e43 | 011 | `make` and `make signoff` at that commit (README at b97ab95, tag `v1.3`): the base from release 1.2's RTL by the reverse patch, then the metal stage |
| 1.2 | a476861 | 009 | `make` and `make signoff` at that commit (README at b0dd592, tag `v1.2`) |
| 1.1 | 14123fe | 008 | `make` and `make signoff` at that commit (README at 0052179, tag `v1.1`) |
| 1.0 | 6be3de2 | 006 | `make` and `make signoff` at that commit (README at 096f272, tag `v1.0`) |

Each commit builds with its own README's commands. Release 1.3's
configuration `signoff/kazoo_dbl_eco.toml`, its reverse patch and its metal
stage stay at its commit, and `main` signs off `signoff/kazoo_dbl.toml`
again, as release 1.2 did. Release 1.1's ECO files (`eco/`,
`flow/eco1.tcl` and `signoff/kazoo_dbl_eco1.toml`) stay at its commit too.
The run records and their figures in `runs/signoff.csv` stay on `main` as
history.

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

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off command (lock, design, testbench,
coverage and mutants), the reference model's tests, the check of the
generated test cases, the review benches of `tests/review`, every testbench
run again with the trunk gate's assertions bound in (`make trunk-checks`),
the flow through detailed placement with the spare cells, equivalence of the
placed netlist with the RTL, the early sign-off of the constraints on the
placed design, and the floorplan check.

`make` rebuilds every result from the committed files in `build/` (normally a
link to a cache folder): the synthesis of `rtl/`, the layout through its ECO
and Vt recovery stages, the GDS, and the hand-off views. `make signoff`
builds the views and signs off `signoff/kazoo_dbl.toml`, followed by the
project's own checks. On the routed netlist and DEF these are the scan
shift, unknown control outputs, power of three workloads against the
targets, SRAM duty, design targets and the spare-cell report; on the RTL,
the review benches and the trunk gate's assertions. `SIGNOFF_FLAGS=--record`
or `--release` adds to the sign-off's command line.

The unknown-control-output check (`make xprop-sim`) simulates the routed
netlist in four states under the testbench's workload, ring and resets
runs, with the cell models of the scan shift check. No register, latch or
SRAM word is given a start value. `s_axis_tready`, `m_axis_tvalid`,
`m_axis_tuser`, `m_axis_tlast`, `ring_out_valid` and `scan_out` are judged
at every falling clock edge, from the third rising edge of their clock after
its reset port first falls to the end of the run, except from the bench's
scan shift to the resets after it, when the tester owns the outputs.
`scan_out` fails it and stands in `signoff/pending` (section What is open). `make views` builds the hand-off views (Kazoo-DBL
integration notes, section Views), `make pictures` the layout pictures with
the spare groups and the threshold-voltage map, and
`make ir-map IR_RUN=FOLDER IR_NAME="run NNN"` the IR map of a sign-off run.
`make equiv-release` compares release 1.4's RTL with release 1.3's, and
`make mutant-proofs` tries equivalence proofs of the surviving mutants.

## Tools

The project needs the sign-off command `signoff`; only its SIGNOFF PASS is a
sign-off. Synthesis, place and route, simulation and equivalence run on the
installed tools named in `tools/README.rst`, which also gives their versions
and which tool runs each step. Open tools do the rest: OpenROAD for the
route picture and for the extraction of the routed stages and the hand-off
parasitics, as the sign-off extracts, KLayout for the GDS merge and the
other pictures, Verilator inside the sign-off command, and Python 3 for the
model and the project's own checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; only the wrappers instantiate kit cells and macros |
| `tb/` | the self-checking testbench, the SRAM models and the trunk gate's assertions |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | stimulus and expected output written by the generator |
| `tests/faults/` | the faults that the sign-off plants for the project's own checks |
| `tests/review/` | benches for design review rows that the port testbench cannot reach |
| `tests/mutants/` | surviving mutants as patches, for the equivalence proofs |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | one layout script a stage, the spare cells, the Vt recovery, the pin plan, the hand-off views, the settings and their make fragments |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `views/` | the committed LEF abstract (release 1.1's) and Liberty models of release 1.4 |
| `doc/` | specification, interface, integration notes and the plan review |
| `runs/` | run records and the table of runs |
| `tools/` | everything that names the installed tools |
