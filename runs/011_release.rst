Run 011: release 1.3, a metal-only change of the release 1.2 base
=================================================================

Release 1.3 fixes design review R3-5 in metal alone. The core now holds
grid writes while a memory test is requested or being taken, through one
spare AND3x1 of the release 1.2 base. Run 011 is the release run of commit
02a9e43, made in two clean checkouts with empty build folders:

- ``make signoff SIGNOFF_FLAGS=--record`` and then ``make views``: both
  syntheses, the base layout from release 1.2's RTL, the metal stage, the
  hand-off views, the whole sign-off of ``signoff/kazoo_dbl_eco.toml`` with
  its figures recorded, the project checks, and the views again.
- ``make`` and then ``signoff run signoff/kazoo_dbl_eco.toml --release``.

Both checkouts built the base with run 009's routed DEF (SHA-256 prefix
3c7fe276), which the metal stage checks before it runs
(``PASS base layout``), and byte-identical changes (routed DEF SHA-256
prefix 307be9f6), the same as the trial build from which the views were
taken before the run. ``make eco-image`` in the first checkout drew the
picture of the change in this record, and its project checks wrote the
mask-change list.

The change
----------

The base builds the grid store's write enable from its no-conflict term
``u_grid_store._0529_`` (the output of AO221 ``_1040_``) in four gates: the
write gate ``_1045_``, the next state of ``write_taken`` (``_1043_``) and
the two macro address selects (``_1052_``, ``_1195_``). The metal stage
(``flow/8_metal_eco.tcl``) joins ``spare_g44_and3_0``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Before
     - After
   * - A
     - ``spare_g44_low``
     - ``u_grid_store._0529_``
   * - B
     - ``spare_g44_low``
     - ``u_mbist._042_``, QN of ``u_mbist.requested``
   * - C
     - ``spare_g44_low``
     - ``u_cdc._0578_``, QN of ``u_cdc.bist_start``
   * - Y
     - open
     - new net ``u_grid_store.eco_write_allowed``, to the four former loads
       of ``_0529_``

The stage checks every master, pin and net that it touches against the
base, removes the wires of the five touched nets alone, and routes them
incrementally. It printed ``nets routed again: 5``, ``cells added 0,
removed 0, moved 0, resized 0, of 455689 with fill`` and ``router
violations: 0``, and wrote the same DEF in three runs at four threads.

The first mapping, R4-3's OA21x2 on the write gate alone, was found wrong
by the review of the fix before layout (Kazoo-DBL design review, R5-1).
To show it, a copy of the base's DEF was joined that way in its nets alone
(SHA-256 prefix 3341cf1b) and the sign-off's gate-level runs of
``test=resets`` were made on it at commit ebb7515. Every start of the final
netlist failed at step 28, where the grid words after the test are
answered ``BUSY`` for ever:

.. code-block:: text

    BENCH FAIL run resets step 28 cycle 111084: ring word 4758: returned 000002 under mask 0000ff after 200 tries, waited for 000001

The same runs on this change passed from all four starts. Equivalence of
the R4-3 copy with release 1.3's RTL ended INCONCLUSIVE, and of this change
EQUIVALENT.

Mask changes
------------

``make mask-changes`` XORs the base's GDS with the change's, layer by layer
(``runs/011_mask_changes.txt``, written by ``scripts/mask_changes.py``):

.. code-block:: text

    layer                      GDS  rule        base shapes   new shapes  XOR polygons
    M2 drawing                20/0  may change       637641       637658            82
    V1 drawing                21/0  may change      2332712      2332711            21
    V2 drawing                25/0  may change       235986       236000            38
    M3 drawing                30/0  may change       444600       444621            65
    V3 drawing                35/0  may change        84920        84921             7
    M4 drawing                40/0  may change       175513       175520            17
    V4 drawing                45/0  may change        66882        66886             4
    M5 drawing                50/0  may change       102103       102109             6

    unchanged: 20 base layers, 15 metal and via layers
    PASS base layers: none of the 20 base layers differs
    PASS mask changes: 8 layers differ, all metal or via from V1 up

The planted fault ``eco_cell_moved`` moves ``u_grid_store._1045_`` one site
west in the change's DEF, and the list then fails with ``FAIL base layers:
14 base layers differ``.

.. image:: 011_metal_change.png

Sign-off
--------

Both checkouts ended in SIGNOFF PASS. The ``--release`` run passed 32
checks, with antenna and levels not applicable and nothing left out
(``release`` true and ``not_run`` empty in its ``report.json``):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 117 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  structure    7 of 7 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 343 s
    PASS  placement    4 of 4 items passed, 364 s
    PASS  frozen       7 of 7 items passed, 402 s
    PASS  grid         7 of 7 items passed, 570 s
    PASS  lvs          7 of 7 items passed, 611 s
    PASS  crossings    10 of 10 items passed, 636 s
    PASS  macros       11 of 11 items passed, 1193 s
    PASS  parasitics   3 of 3 items passed, 1277 s
    PASS  electrical   19 of 19 items passed, 1277 s
    PASS  slack        63 of 63 items passed, 1280 s
    PASS  corners      14 of 14 items passed, 1280 s
    PASS  bench        16 of 16 items passed, 1342 s
    PASS  power        4 of 4 items passed, 1345 s
    PASS  ir           2 of 2 items passed, 1615 s
    PASS  coverage     3 of 3 items passed, 1788 s
    PASS  exceptions   3 of 3 items passed, 1934 s
    PASS  constrained  26 of 26 items passed, 1935 s
    PASS  clocks       24 of 24 items passed, 1935 s
    PASS  sdc          30 of 30 items passed, 1935 s
    PASS  routing      6 of 6 items passed, 1987 s
    PASS  rtl          7 of 7 items passed, 2345 s
    PASS  gatesim      24 of 24 items passed, 2736 s
    PASS  drc          3 of 3 items passed, 3361 s
    PASS  mutants      2 of 2 items passed, 3496 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       9 of 9 items passed, 2460 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kazoo_dbl: 32 passed; not applicable: antenna, levels

The frozen check compared the change with the base's routed DEF, and the
goals written before the first run of the change held:

.. code-block:: text

    frozen base_layers | 0 changes
    frozen placement | 0 changes
    frozen ports | 0 changes
    frozen pins | 0 changes
    frozen pin_order | 0 changes
    frozen outline | 0 changes
    frozen clock_tree | 0 changes
    goals cells_added | 0 (at most 0)
    goals cells_removed | 0 (at most 0)
    goals cells_moved | 0 (at most 0)
    goals cells_resized | 0 (at most 0)
    goals nets_rerouted/min | 5 (at least 4)
    goals nets_rerouted/max | 5 (at most 5)

``make signoff SIGNOFF_FLAGS=--record`` passed 31 checks with the same
results; its ``record`` is not applicable, since it wrote the figures:

.. code-block:: text

    PASS  faults       9 of 9 items passed, 2590 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kazoo_dbl: 31 passed; not applicable: antenna, levels, record

It wrote ``runs/signoff.csv`` with three figures moved: ``synth_cells``
from 41,454 to 41,659, since the synthesis is now release 1.3's RTL,
``wire_length_um`` from 405,198 to 405,234 and ``power_mw`` from 64.2932
to 64.2935. ``make views`` then left ``views/`` equal to the committed
files. The two new
faults were caught in both checkouts: ``spare_used_unlisted`` joins input A
of ``spare_g44_and3_1`` to ``u_mbist._042_``, and the spare-cell report
fails with ``FAIL used spares: 1 problems, first spare_g44_and3_1 is in use
but not listed``, and ``eco_cell_moved`` fails the mask-change list on 14
base layers.

Equivalence and the function
----------------------------

The sign-off's ``equiv`` and ``rtl`` checks prove the change's netlist
equal to release 1.3's synthesis and RTL. Against release 1.2's synthesis,
with the same configuration otherwise, ``equiv`` fails at the registers and
macro pins that the change touches, in a separate run on the trial build:

.. code-block:: text

    FAIL  equiv        4 of 6 items passed, 167 s
            fail registers: 2 of 8645 registers' next states differ from the synthesised netlist: u_grid_store.grid_wr_done, u_grid_store.write_taken
            fail macros: 20 of 1178 macro inputs differ from the synthesised netlist: u_grid_store.u_ram_odd.u_macro/addr_in[0], ...

The gate-level runs of the sign-off pass ``test=resets`` and with it steps
28 to 33 on the change's netlist from all four starts. Step 28 fails on
release 1.2's RTL and on its routed netlist at gate level.

A first gate-level run of the change at commit 3baa0df failed step 32,
where the shifted stream registers offered a beat during the scan shift
that the bench compared with the held frame. The bench now judges no port
from a shift to the resets that end it (commit 8df067b).

Timing of the change
--------------------

The metal stage times the paths that the change touches on its own
extraction, before and after the change, in the ``func`` mode. Its worst
setup reads +25.3 ps where the sign-off reads +33.4 ps, so only the
differences count:

.. list-table::
   :header-rows: 1

   * - Path
     - Base
     - Change
   * - Worst setup at SS
     - +25.3 ps
     - +25.3 ps
   * - Worst hold at FF, every mode
     - +10.1 ps
     - +10.1 ps
   * - Setup at SS through the spare's Y
     - none
     - +293.4 ps
   * - Setup at SS to the grid macros' address, CE and WE pins
     - +232.9 ps
     - +233.2 ps
   * - Setup at SS to ``write_taken``
     - +534.6 ps
     - +513.3 ps
   * - Setup at SS from ``requested``
     - +200.9 ps
     - +170.9 ps
   * - Hold at FF through the spare's Y
     - none
     - +35.0 ps (+34.7 ps in ``shift``)
   * - Hold at FF on the scan link from ``bist_start`` to ``u_coef_interp.last_column[4]`` SI
     - +13.4 ps
     - +21.1 ps

No path of the ``bist`` mode runs through the spare.

Spare cells
-----------

The spare-cell report reads the change's DEF and the list of spares in use
(``flow/used_spares.csv``):

.. code-block:: text

    spare_g44_and3_0      AND3x1_ASAP7_75t_L      Y    u_grid_store.eco_write_allowed    design review R3-5: grid writes held while a memory test is requested or being taken
    PASS inputs tied: every spare input but those of listed fixes is on a tie cell of its own group
    PASS outputs open: no spare output but those of listed fixes is connected
    PASS used spares: 1 spare in use, each as listed in flow/used_spares.csv
    PASS distance: every free site within 25 um (Manhattan) of a spare of each kind

    kind              placed  in use    left  farthest (um)   left in g44
    INVx1                116       0     116          20.20             2
    BUFx4                 58       0      58          20.52             1
    NAND2x1               58       0      58          20.90             1
    NOR2x1                58       0      58          21.22             1
    AND3x1               116       1     115          21.55             1
    OR3x1                 58       0      58          21.87             1
    AO22x1                58       0      58          21.92             1
    OA21x2                58       0      58          22.19             1
    XOR2x1                58       0      58          22.41             1
    SDFHx1               116       0     116          22.57             2
    DFFASRHQNx1           58       0      58          20.52             1

The inventory for the next fix is every other spare, 927 of 928 cells. The
power check now counts the spare in use apart, and the 927 others draw
10.86 uW of leakage and nothing else in every window.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 009)
     - Release 1.3 (run 011)
   * - Setup at SS, ``func`` and ``bist``
     - +33.4 ps, ``s_axis_tuser`` to ``u_stream_in.pos_y[12]``
     - +33.4 ps, the same path
   * - Setup at SS, ``shift``
     - +5,790 ps
     - +5,790 ps
   * - Hold at FF, every mode
     - +9.5 ps, ``u_window.window_reg[2][3][0]`` to ``window_reg[3][1][0]``
       (SI)
     - +9.5 ps, the same path
   * - Placed cells, of which spares in use
     - 50,496, none
     - 50,496, one
   * - Wire length
     - 405,198 um
     - 405,234 um
   * - Total power on the workload, at SS
     - 64.29 mW
     - 64.29 mW
   * - Idle and partial power, of full load
     - 12.9%, 37.0%
     - 12.9%, 37.0%
   * - Static IR drop, VSS and VDD
     - 2.04%, 1.48%
     - 2.04%, 1.48%
   * - Synthesized cells
     - 41,454 (release 1.2's RTL)
     - 41,659 (release 1.3's RTL; the base is still 41,468)
   * - Coverage, lines and branches
     - 99.6%, 97.8%
     - 99.6%, 98.6%
   * - Mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

CI (``make ci`` in a fresh clone with an empty HOME) passed at 02a9e43:
``ci: 7 passed, 0 failed``.

What was not checked
--------------------

- The bench does not shift the scan chains at RTL, and judges no port
  from a shift to the resets that end it. Hold of the chain links in the
  ``shift`` mode is timed by the sign-off, and the scan-shift simulation
  passes all eight chains.
- No step holds a taken grid write across a ring reset while the test is
  only requested, makes a second ``BIST_START`` while one is requested, or
  runs two tests back to back (design review R5-6).
- DRC ran on 77 of the die's 384 windows, as the sign-off draws them, and
  47,556 markers in 16 rules that stock blocks break too are not judged.
