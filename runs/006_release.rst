Run 006: release 1.0
====================

The release run was made on commit 6be3de2, whose design, flow, tests and
documents are final, in two clean checkouts with empty build folders:

- ``make signoff`` and then ``make views``, in one checkout: synthesis, the
  layout through the ECO stage, the hand-off views, the whole sign-off, the
  project checks, and the views again (nothing left to build).
- ``make all`` and then ``signoff run signoff/kazoo_dbl.toml --release``, in
  the other. The release bars add that no item may stand open on the
  pending list, that faults marked for a release are planted too (none is),
  and that extra benches do not count toward mutants (there are none).

Both ended in SIGNOFF PASS with 31 checks passed and three not applicable
(frozen, antenna, levels): ``make signoff`` and the ``--release`` run alike.
Unlike run 005, ``rebuilt`` (the committed LEF and models against the built
ones) and ``record`` (every figure within 2% of run 005's) were judged and
passed. The ``make signoff`` checkout's lines:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  placement    4 of 4 items passed, 285 s
    PASS  equiv        6 of 6 items passed, 344 s
    PASS  grid         7 of 7 items passed, 362 s
    PASS  lvs          7 of 7 items passed, 384 s
    PASS  crossings    10 of 10 items passed, 739 s
    PASS  macros       11 of 11 items passed, 935 s
    PASS  parasitics   3 of 3 items passed, 957 s
    PASS  electrical   19 of 19 items passed, 958 s
    PASS  slack        63 of 63 items passed, 960 s
    PASS  corners      14 of 14 items passed, 960 s
    PASS  routing      6 of 6 items passed, 1115 s
    PASS  coverage     3 of 3 items passed, 1211 s
    PASS  power        4 of 4 items passed, 1377 s
    PASS  exceptions   3 of 3 items passed, 1607 s
    PASS  constrained  26 of 26 items passed, 1607 s
    PASS  clocks       24 of 24 items passed, 1607 s
    PASS  sdc          30 of 30 items passed, 1608 s
    PASS  bench        16 of 16 items passed, 1643 s
    PASS  ir           2 of 2 items passed, 1779 s
    PASS  rtl          7 of 7 items passed, 2170 s
    PASS  gatesim      24 of 24 items passed, 2666 s
    PASS  drc          3 of 3 items passed, 3292 s
    PASS  mutants      2 of 2 items passed, 3481 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 2757 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kazoo_dbl: 31 passed; not applicable: frozen, antenna, levels

    release run: SIGNOFF PASS kazoo_dbl: 31 passed; not applicable: frozen, antenna, levels

The two builds gave the same layout and views: the final DEF of both checkouts and of run 005 are
byte for byte the same, as are the LEF and both Liberty models of both
checkouts and the copies under ``views/``.

Against run 005
---------------

The layout, the figures that ``record`` compares, and the views are those of
run 005, since nothing that feeds the layout changed after e1342de. What
changed is the testbench (the step that catches the probe-count mutant),
the committed views with their ``[[rebuilt]]`` check, ``make all`` building
the views, and the documents.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 (e1342de)
     - Run 006 (6be3de2)
   * - Setup and hold slack, worst mode
     - +38.5 and +8.5 ps
     - +38.5 and +8.5 ps
   * - Placed cells, utilization, wire length
     - 49,518, 53.2%, 395,880 um
     - 49,518, 53.2%, 395,880 um
   * - Power, workload window, sign-off
     - 64.3 mW
     - 64.3 mW
   * - Static IR drop, worst rail
     - 2.06%
     - 2.06%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.6%, 97.8%
     - 99.6%, 97.8%
   * - Checks failed
     - none
     - none

Project checks and views
------------------------

``make signoff`` ran the project checks after the sign-off, and each passed
every item with the figures of run 005:

.. code-block:: text

    PASS scan shift simulation: 0 item(s) failed
    PASS unknown control outputs: 0 item(s) failed
    PASS full power: standard cells 16.923 mW (sequential 5.220, combinational 9.615, clock 2.088)
    PASS idle power: standard cells 2.138 mW (sequential 0.660, combinational 0.614, clock 0.864)
    PASS partial power: standard cells 6.085 mW (sequential 2.006, combinational 2.838, clock 1.242)
    PASS idle ratio: 12.6% of full load, limit 15%
    PASS partial ratio: 36.0% of full load, limit 40%
    PASS SRAM duty: 0 item(s) failed
    PASS floorplan check: 0 item(s) failed
    PASS SLVT share: 1008 of 49518 standard cells (2.04%), limit 28%
    PASS design targets: 0 item(s) failed

``make views`` found every view built by ``make all`` and read back, and its
comparison of the models with the block's own timing (24 of 24 within 5 ps,
at most 2.54 ps) equals run 005's. CI ran on the same commit in a fresh clone
with an empty HOME: ``ci: 7 passed, 0 failed``.

What was not checked
--------------------

- DRC ran on 77 of the die's 384 windows. Paths, power and IR through the
  SRAMs rest on typical-only views and are estimates.
- Flat timing of the chip's two copies was not run.
- The two mutants over all modules that survive are argued in the
  specification's verification section and not proved, and the two
  survivors in control logic are not analysed.
