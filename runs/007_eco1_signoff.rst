Run 007: the reset fence as an ECO on the 1.0 database
======================================================

Run 007 is ``make -j 2 signoff SIGNOFF_FLAGS=--record`` on commit 5144e96 in
a clean checkout with an empty build folder. It built release 1.0 from the
committed files, applied the ECO's patches to a copy, ran the layout ECO on
the 1.0 final database, built the hand-off views from the ECO, and signed
off both configurations with their project checks.

Cause
-----

A reset of either domain cleared the ring side of a ``COMMIT`` or
``GRID_WRITE`` request and its pending bit, while the core's request
synchronizer could still hold the request, for as long as ``core_clk`` stayed
stopped. In release 1.0 a new ``GRID_WRITE`` then shifted its bytes into the
staged word, and a core clock that started among those bytes took the old
request and wrote a torn word to the old address. Release 1.0 relied on a
software rule for it (Kazoo-DBL design review, R3-1 to R3-3).

Fix
---

``COMMIT_PENDING`` and ``GRID_PENDING`` now also read 1 while
``u_cdc.core_probes_due`` is not zero, that is from a reset of either domain
until the core has answered the probes. ``COMMIT`` and ``GRID_WRITE`` are
answered ``BUSY`` meanwhile, so the committed set and the staged word hold
while the core can still take a request for them. Assertions on the crossing
check exactly that. The RTL and test changes are patches in ``eco/``, and
``rtl/``, ``tb/`` and ``model/`` stay at 1.0.

The ECO (``flow/eco1.tcl``)
---------------------------

The 1.0 layout has no spare cells, so this is an all-layer ECO. In the 1.0
netlist the inverted pending terms are the nets ``u_cdc._0587_`` (commit) and
``u_cdc._0807_`` (grid), and ``u_cdc._0548_`` and ``u_cdc._0549_`` are the
inverted bits of the probe count. The stage adds one AND3 of each pending
term with both count bits, and moves the term's loads to its output:

.. code-block:: text

    eco1 edit commit: u_cdc.eco1_commit_fence (AND3x1_ASAP7_75t_L) drives u_cdc.eco1_commit_pending_n: u_cdc._1001_/A u_cdc.eco1_commit_fence/Y u_regs._1144_/B u_regs._2012_/B1
    eco1 edit grid: u_cdc.eco1_grid_fence (AND3x1_ASAP7_75t_L) drives u_cdc.eco1_grid_pending_n: u_cdc._1452_/A u_cdc.eco1_grid_fence/Y u_regs._2024_/A1
    eco1 place u_cdc.eco1_commit_fence at (107.190, 72.630) MX, 3 fill cells removed, 0.05 um from the mean of its neighbours
    eco1 place u_cdc.eco1_grid_fence at (108.162, 72.630) MX, 3 fill cells removed, 0.08 um from the mean of its neighbours
    eco1 1.0 cells moved: 0, removed: 0
    eco1 nets routed again: 6 (u_cdc._0548_, u_cdc._0549_, u_cdc._0587_, u_cdc._0807_, u_cdc.eco1_commit_pending_n, u_cdc.eco1_grid_pending_n)
    eco1 nets whose wires changed (length, segment count or extent): 7 (u_cdc._0548_, u_cdc._0549_, u_cdc._0587_, u_cdc._0807_, u_cdc._0813_, u_cdc.eco1_commit_pending_n, u_cdc.eco1_grid_pending_n)
    eco1 repair: none needed
    eco1 router violations: 0

Each gate took a run of three fill cells of its own width in row 261, so six
fill cells were removed and none was added back. The router also moved the
wiring of one neighbouring net (``u_cdc._0813_``), which the sign-off counts
among the rerouted nets. No timing repair was needed, since the new paths
have over 4.5 ns of setup and 56 ps of hold. The stage took 44 s, and two
runs at 4 threads were byte for byte the same. Equivalence of the ECO's
netlist with the synthesized patched RTL (``make eco1-equiv``) gave
EQUIVALENT, and the 1.0 netlist against the same RTL gave NOT-EQUIVALENT.
The ``[frozen]`` check reads the 1.0 DEF, since the sign-off's reader cannot
open the router's database.

The tests on release 1.0
------------------------

On the 1.0 RTL the patched ``test=resets`` stops at step 13, whose
expectation the fence changed, before it reaches the new steps. Each new
step was therefore run alone on the 1.0 RTL, from copies of the patched case
generator that keep only that step, in the simulator outside the sign-off:

.. code-block:: text

    step 21, 1.0:              BENCH FAIL run resets step 3 cycle 8592: grid word 2 written with a7e7870827192fc30b74ff7f4fd7fafe, which no GRID_WRITE carried there
    step 21, 1.0 + assertions: ERROR: rtl/kdb_cdc.sv:686: [ProcAssertFail] concurrent assertion failed   (a_grid_data_held_for_core, 42 times)
    step 22, 1.0:              BENCH PASS
    step 22, 1.0 + assertions: ERROR: rtl/kdb_cdc.sv:686: [ProcAssertFail] concurrent assertion failed   (18 times)
    steps 23 and 24, 1.0:      BENCH PASS
    steps 23 and 24, 1.0 + assertions: ERROR: rtl/kdb_cdc.sv:682: [ProcAssertFail] concurrent assertion failed   (a_commit_data_held_for_core)
    step 25, 1.0:              BENCH FAIL run resets step 3 cycle 6924: ring byte 01, expected 02 under mask ff (ring word 503)

Steps 22 to 24 pass on 1.0 at the ports, because a zero-delay simulation
never shows a set torn and a core reset drops the torn copy, so only the
assertions catch 1.0 there. With the fence every step passes, and so do all
twelve runs (the sign-off's bench below). The single-step copies of the
generator are not kept in the repository.

Sign-off
--------

Both configurations ended in SIGNOFF PASS. The ECO's
(``signoff/kazoo_dbl_eco1.toml``):

.. code-block:: text

    PASS  frozen       6 of 6 items passed      ports, pins, pin_order, outline, placement, clock_tree: 0 changes
    PASS  goals        15 of 15 items passed    cells_added 2, cells_removed 0, cells_moved 0, nets_rerouted 7
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed      99.6% of lines, 97.8% of branches
    PASS  mutants      2 of 2 items passed      28 of 30, 18 of 20
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    10 of 10 items passed
    PASS  slack        63 of 63 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kazoo_dbl_eco1: 30 passed; not applicable: antenna, levels, faults, record

The ECO's configuration plants no faults, since its project checks are the
same scripts, which the 1.0 configuration's faults show failing on bad
input. Release 1.0's configuration (``signoff/kazoo_dbl.toml``), on the same
run, with the 1.0 layout byte for byte that of runs 005 and 006:

.. code-block:: text

    PASS  faults       6 of 6 items passed      each own check failed on its planted fault
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kazoo_dbl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures in ``runs/signoff.csv`` came out the same as run 005's. The
committed views are now release 1.1's, so the 1.0 configuration holds no
``[[rebuilt]]`` view; ``make views-base`` still builds those of 1.0.

Worst slack by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, 1.0
     - Setup at SS, 1.1
     - Hold at FF, 1.0
     - Hold at FF, 1.1
   * - ``func``
     - +38.5 ps
     - +38.5 ps
     - +8.5 ps
     - +8.5 ps
   * - ``bist``
     - +38.5 ps
     - +38.5 ps
     - +8.5 ps
     - +8.5 ps
   * - ``shift``
     - +5,778.2 ps
     - +5,778.2 ps
     - +8.5 ps
     - +8.5 ps

The worst paths are those of release 1.0 in every mode. The new gates sit
on ring-domain paths with over 4.5 ns of setup and 56 ps of hold at the
stage's own timing.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Placed cells, cell area
     - 49,518, 7,527.7 um2
     - 49,520, 7,527.9 um2
   * - Wire length, vias
     - 395,880 um, 443,142
     - 395,896 um, 443,174
   * - Power, sign-off workload window
     - 64.28 mW
     - 64.28 mW
   * - Static IR drop, VSS and VDD
     - 2.06%, 1.48%
     - 2.06%, 1.48%
   * - Port register spread, SS and FF
     - 24.7, 14.3 ps
     - 24.7, 14.3 ps
   * - Mutants, coverage
     - 28 of 30, 18 of 20; 99.6%, 97.8%
     - 28 of 30, 18 of 20; 99.6%, 97.8%

The project checks passed every item on both netlists. The ECO's, on
``build/kazoo_dbl_eco1/8_eco1.v`` with the patched testbench:

.. code-block:: text

    PASS scan shift simulation: 0 item(s) failed
    PASS unknown control outputs: 0 item(s) failed
    PASS full power: standard cells 17.154 mW (switching 7.289, internal 8.968, leakage 0.897)
    PASS idle power: standard cells 2.142 mW (switching 0.540, internal 0.698, leakage 0.904)
    PASS partial power: standard cells 6.307 mW (switching 2.375, internal 3.030, leakage 0.903)
    PASS idle ratio: 12.5% of full load, limit 15%
    PASS partial ratio: 36.8% of full load, limit 40%
    PASS SRAM duty: 0 item(s) failed
    PASS SLVT share: 1008 of 49520 standard cells (2.04%), limit 28%
    PASS design targets: 0 item(s) failed

The power figures are those of the check's new leakage weighting (Kazoo-DBL
specification, section Power), and equal release 1.0's on the same
workload. The scan chains are those of 1.0, since no register was added.
The hand-off views were built from the ECO's database and read back; the
LEF abstract equals 1.0's apart from its first line, and ``rebuilt`` holds
the committed copies. The route picture is ``007_route.png`` and the IR map
at 1.25 times full load ``007_ir_map.png``.

Not run or not covered: gate-level simulation of the new steps, a step that
holds the core in reset through a ``COMMIT``, the DRT-1231 recovery and the
repair branch of the ECO stage (neither was needed), and the BIST ordering
case of the design review (R3-5).
