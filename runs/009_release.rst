Run 009: release 1.2, a new base with spare cells
=================================================

Release 1.2 lays out release 1.1's RTL again with 928 spare cells, so that a
later fix changes metal and via layers only. Run 009 is the release run of
commit a476861, made in two clean checkouts with empty build folders:

- ``make signoff SIGNOFF_FLAGS=--record`` and then ``make views``: synthesis,
  the layout through its ECO stage, the hand-off views, the whole sign-off
  with its figures recorded, the project checks, and the views again
  (nothing left to build).
- ``make gds views`` and then ``signoff run signoff/kazoo_dbl.toml
  --release``.

Both checkouts built byte-identical layouts (routed DEF SHA-256 prefix
3c7fe276, netlist f8824b76), the same as the trial build of the same files
from which the views and the figures in ``runs/signoff.csv`` were taken
before the run. ``make pictures`` in the first checkout drew the route,
spare and congestion pictures of this record, byte for byte those drawn
from the trial build, and ``make ir-map`` there drew the IR map.

What changed
------------

- Release 1.1's reset fence and its tests are in ``rtl/``, ``tb/`` and
  ``model/``, and synthesis starts from them. ``test=resets`` has two new
  steps, 26 and 27, which hold the core in reset through a ``COMMIT``.
- Stage 2_4_spares (``flow/spares.tcl``) places 58 groups of 16 cells on
  an 11 x 8 grid, FIXED and dont_touch, before global placement. Scan
  stitching and the clock tree's leaf buffering pass them over, and repair,
  leakage recovery and fill leave them alone (Kazoo-DBL specification,
  section Spare cells).
- The floorplan takes every signal pin from the committed abstract, and
  scan stitching leaves the scan ports there. Placed from connectivity, the
  first layout of 1.1's RTL had moved 57 of 82 pins.

The spare plan was reviewed before the final layout. The review worked
release 1.1's fence and both fixes of R3-5 through it by hand and found five
faults (Kazoo-DBL design review, R4-1 to R4-9). The first plan had 48
standard groups of 14 cells and 4 control groups of 16, placed where release
1.1 had the control logic. The new placement put that logic 70 to 100 um
away, and one AND3 a group was one short of release 1.1's fix. Every group
now holds the control kinds and a second AND3, and with the larger groups the
grid went from 7 to 8 rows to keep the 25 um bound (a 7-row trial missed it
by 0.6 um for the DFFASRHQNx1).

Pins held
---------

The sign-off's ``rebuilt`` check compared the LEF abstract built from this
layout with release 1.1's committed one before ``views/`` took release
1.2's models, on a checkout equal to commit 97b29f5:

.. code-block:: text

    PASS  rebuilt      1 of 1 items passed, 0 s

The committed abstract's first line, a comment that named release 1.1's
layout stage, had been changed to the generator's new comment first; the
rest is release 1.1's file byte for byte. In run 009 the check passed
again, on the abstract and both models.

Sign-off
--------

Both checkouts ended in SIGNOFF PASS. The ``--release`` run passed 31
checks, with frozen, antenna and levels not applicable and nothing left out
(``release`` true and ``not_run`` empty in its ``report.json``):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  lvs          7 of 7 items passed, 363 s
    PASS  grid         7 of 7 items passed, 399 s
    PASS  crossings    10 of 10 items passed, 452 s
    PASS  placement    4 of 4 items passed, 828 s
    PASS  parasitics   3 of 3 items passed, 911 s
    PASS  electrical   19 of 19 items passed, 913 s
    PASS  slack        63 of 63 items passed, 917 s
    PASS  corners      14 of 14 items passed, 917 s
    PASS  routing      6 of 6 items passed, 1498 s
    PASS  macros       11 of 11 items passed, 1536 s
    PASS  bench        16 of 16 items passed, 1641 s
    PASS  power        4 of 4 items passed, 1700 s
    PASS  exceptions   3 of 3 items passed, 1721 s
    PASS  constrained  26 of 26 items passed, 1722 s
    PASS  clocks       24 of 24 items passed, 1722 s
    PASS  sdc          30 of 30 items passed, 1722 s
    PASS  coverage     3 of 3 items passed, 1929 s
    PASS  ir           2 of 2 items passed, 2083 s
    PASS  rtl          7 of 7 items passed, 2270 s
    PASS  gatesim      24 of 24 items passed, 2640 s
    PASS  drc          3 of 3 items passed, 3338 s
    PASS  mutants      2 of 2 items passed, 3532 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 2817 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kazoo_dbl: 31 passed; not applicable: frozen, antenna, levels

``make signoff SIGNOFF_FLAGS=--record`` passed 30 checks with the same
results item for item; its ``record`` is not applicable, since it wrote the
figures. It wrote ``runs/signoff.csv`` equal to the committed file, and
``make views`` then left ``views/`` equal to the committed files:

.. code-block:: text

    PASS  faults       7 of 7 items passed, 2787 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kazoo_dbl: 30 passed; not applicable: frozen, antenna, levels, record

Every project check on the routed netlist passed: scan shift on all eight
chains, unknown control outputs, the power of three workloads, SRAM duty,
the design targets and the spare-cell report.

.. code-block:: text

    PASS idle ratio: 12.9% of full load, limit 15%
    PASS partial ratio: 37.0% of full load, limit 40%
    PASS full spare cells: 928 cells, 10.87 uW (0.06% of the standard cells): leakage 10.87 uW, switching and internal 0.000 uW
    PASS idle spare cells: 928 cells, 10.87 uW (0.49% of the standard cells): leakage 10.87 uW, switching and internal 0.000 uW
    PASS utilization: 53.53% = (7735.8 cells and taps + 11235.8 macros) / 35441.6 um2 core; target 54.0% +/- 3.0
    PASS SLVT share: 1535 of 50496 standard cells (3.04%), limit 28%
    PASS scan coverage: 8637 scan flops, 0 on no chain; 116 spare flops off the chains, 0 on them

Spare cells
-----------

The spare-cell report (``make spare-report``) on the routed DEF:

.. code-block:: text

    PASS inputs: build/kazoo_dbl/7_eco.def: 455689 components, 56369 nets, 812 rows

    master                        placed    plan
    AND3x1_ASAP7_75t_L               116     116
    AO22x1_ASAP7_75t_L                58      58
    BUFx4_ASAP7_75t_L                 58      58
    DFFASRHQNx1_ASAP7_75t_L           58      58
    INVx1_ASAP7_75t_L                116     116
    NAND2x1_ASAP7_75t_L               58      58
    NOR2x1_ASAP7_75t_L                58      58
    OA21x2_ASAP7_75t_L                58      58
    OR3x1_ASAP7_75t_L                 58      58
    SDFHx1_ASAP7_75t_L               116     116
    TIEHIx1_ASAP7_75t_L               58      58
    TIELOx1_ASAP7_75t_L               58      58
    XOR2x1_ASAP7_75t_L                58      58
    total                            928     928

    PASS count: 928 spare cells, plan 928
    spare cells are 928 of 50496 placed standard cells (1.84%), taps and fill excluded
    PASS names: 928 spares in 58 groups

    (58 group rows, g00 to g57, left out here)

    PASS groups: 58 groups with the planned mix, plan 58
    PASS placement: 928 spares FIXED on free row sites, not on taps, blockages, macros or other cells
    PASS threshold voltage: every spare is LVT
    PASS inputs tied: every spare input is on a tie cell of its own group
    PASS outputs open: no spare output is connected
    PASS tie nets: each tie net stays within its group
    free sites: 1319650 in 564 row heights

    kind              spares  farthest (um)  bound (um)  site
    TIELOx1               58          20.14        25.0  (64.69, 59.40)
    TIEHIx1               58          20.30        25.0  (212.65, 2.16)
    INVx1                116          20.20        25.0  (1.08, 78.57)
    BUFx4                 58          20.52        25.0  (1.08, 78.57)
    NAND2x1               58          20.90        25.0  (1.08, 78.57)
    NOR2x1                58          21.22        25.0  (1.08, 78.57)
    AND3x1               116          21.55        25.0  (1.08, 97.47)
    OR3x1                 58          21.87        25.0  (1.08, 78.57)
    AO22x1                58          21.92        25.0  (1.08, 78.30)
    OA21x2                58          22.19        25.0  (1.08, 78.57)
    XOR2x1                58          22.41        25.0  (1.08, 78.30)
    SDFHx1               116          22.57        25.0  (1.08, 78.57)
    DFFASRHQNx1           58          20.52        25.0  (65.23, 59.40)

    PASS distance: every free site within 25 um (Manhattan) of a spare of each kind
    PASS spare cells: 0 item(s) failed

The planted fault ``spare_input_untied`` takes the first spare input off
group g10's low tie net in the DEF (in this layout the clock pin of
``spare_g10_dffasr_0``), and the report then fails with ``FAIL inputs
tied: 1 inputs not tied, first spare_g10_dffasr_0/CLK on no net, not on
its group's TIELOx1``; the sign-off's ``faults`` check plants it in every
run, and it was caught in both checkouts of run 009.

.. image:: 009_spares.png

Worst paths and routing
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup at SS, 1.1
     - Worst setup at SS, 1.2
     - Worst hold at FF, 1.1
     - Worst hold at FF, 1.2
   * - ``func``, ``bist``
     - +38.5 ps, ``u_grid_store.bist_read_d`` to ``grid_rd_data[6]``
     - +33.4 ps, ``s_axis_tuser`` to ``u_stream_in.pos_y[12]``
     - +8.5 ps, ``scan_in[2]`` to ``u_window.window_reg[3][2][1]``
     - +9.5 ps, ``u_window.window_reg[2][3][0]`` to ``window_reg[3][1][0]`` (SI)
   * - ``shift``
     - +5,778 ps, ``u_noise_ctrl.result_pixel[3]`` to ``scan_out[2]``
     - +5,790 ps, ``scan_in[4]`` to ``u_noise_ctrl.result_pixel[1]`` (SI)
     - +8.5 ps
     - +9.5 ps, as in ``func``

Setup lost 5.1 ps against release 1.1, and every mode keeps the goals of
+20 ps at SS and +6 ps at FF. The worst path is now an input-port path whose
budget counts from the mean register arrival, and the tree was built again
(``core_clk`` at 224.5 ps at SS against 217.6 ps). The ECO stage's leakage
recovery trades setup above its 20 ps margin for leakage, and the stage
before it read +36.5 ps in the layout's own report. Trial layouts of the
first spare mix with and without spares, with the same pins and timed
outside the sign-off, gave mixed figures (the ECO stage's report 34.0 ps
without spares and 24.5 ps with them, the functional-mode report 4.4 and
24.5 ps), so the loss is not traced to the spares, and no flow change was
made for it.

Global routing ended with no overflow, where release 1.0's (and so 1.1's)
ended with 3 tracks on M2, and detailed routing left no violation. Wire
length rose 2.4% (395,880 to 405,198 um), since logic places round the
spare groups, and the tie nets add 58 short nets.

.. image:: 009_congestion.png

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 007, 008)
     - Release 1.2 (run 009)
   * - Placed cells, of which spares
     - 49,520, none
     - 50,496, 928
   * - Cell area, utilization
     - 7,527.9 um2, 53.2%
     - 7,651.0 um2, 53.5%
   * - Synthesized cells
     - 41,454 (the synthesis of the patched RTL)
     - 41,454 (the same RTL)
   * - Wire length, vias
     - 395,896 um, 443,174
     - 405,198 um, 455,217
   * - Standard-cell power, full, idle, partial
     - 17.154, 2.142 (12.5%), 6.307 mW (36.8%)
     - 17.197, 2.226 (12.9%), 6.368 mW (37.0%)
   * - Spare cells' power
     - none
     - 10.87 uW leakage in every window (0.06% of full, 0.49% of idle)
   * - Static IR drop, VSS and VDD
     - 2.06%, 1.48%
     - 2.04%, 1.48%
   * - SLVT share
     - 2.04%
     - 3.04% (1,535 of 50,496)
   * - Clock mean at the port registers, SS (``core_clk``, ``ring_clk``)
     - 217.6, 165.5 ps
     - 224.5, 126.9 ps
   * - Port register spread, SS and FF
     - 24.7, 14.3 ps
     - 21.4, 10.0 ps
   * - Mutants, coverage
     - 28 of 30, 18 of 20; 99.6%, 97.8%
     - 28 of 30, 18 of 20; 99.6%, 97.8%

.. image:: 009_ir_map.png

The map (``make ir-map`` on this run's sign-off folder) scales the static
drop of run 009 to 1.25 times full load: 2.56% on VSS at (9, 134) um and
1.85% on VDD at (84, 133) um, both on SRAMs of the north row, against 3%.

The SLVT share rose from 2.04% to 3.04% (1,008 to 1,535 cells) in the new
layout's repair, and SLVT leakage is 0.183 mW of the 0.949 mW at full load
(power check breakdown); the limit is 28%.

Not run or open
---------------

- The worked fixes of the review (R4-1, R4-3 and R4-4) were measured on
  this layout but not made, routed, simulated or proved.
- Flat timing of the two copies was not run.
- DRC covers 77 of the die's 384 windows, as the sign-off draws them.
