Run 008: release 1.1
====================

The release run was made on commit 14123fe, whose design, flow, tests and
documents are final, in two clean checkouts with empty build folders:

- ``make -j 2 signoff`` and then ``make views``, in one checkout: synthesis,
  the 1.0 layout through its ECO stage, the patched copy, the layout ECO of
  release 1.1 and its views, both configurations' whole sign-off and
  project checks, and the views again (nothing left to build).
- ``make all`` and then ``signoff run signoff/kazoo_dbl_eco1.toml --release``,
  in the other. The release bars add that no item may stand open on the
  pending list, that faults marked for a release are planted too (none is),
  and that extra benches do not count toward mutants (there are none).

Every sign-off ended in SIGNOFF PASS. The ECO's configuration gave 31 checks
passed and three not applicable (antenna, levels, faults) in both
checkouts, ``make -j 2 signoff`` and the ``--release`` run alike. Unlike run
007, ``record`` compared every figure with run 007's and passed. The
``--release`` run's lines:

.. code-block:: text

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 128 s
    PASS  structure    7 of 7 items passed, 161 s
    PASS  design       14 of 14 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 416 s
    PASS  frozen       6 of 6 items passed, 430 s
    PASS  placement    4 of 4 items passed, 613 s
    PASS  lvs          7 of 7 items passed, 653 s
    PASS  crossings    10 of 10 items passed, 682 s
    PASS  electrical   19 of 19 items passed, 995 s
    PASS  parasitics   3 of 3 items passed, 997 s
    PASS  slack        63 of 63 items passed, 1003 s
    PASS  corners      14 of 14 items passed, 1003 s
    PASS  grid         7 of 7 items passed, 1063 s
    PASS  rtl          7 of 7 items passed, 1654 s
    PASS  bench        16 of 16 items passed, 1750 s
    PASS  coverage     3 of 3 items passed, 1896 s
    PASS  exceptions   3 of 3 items passed, 2045 s
    PASS  constrained  26 of 26 items passed, 2046 s
    PASS  clocks       24 of 24 items passed, 2046 s
    PASS  sdc          30 of 30 items passed, 2046 s
    PASS  macros       11 of 11 items passed, 2171 s
    PASS  power        4 of 4 items passed, 2235 s
    PASS  routing      6 of 6 items passed, 2326 s
    PASS  ir           2 of 2 items passed, 2712 s
    PASS  gatesim      24 of 24 items passed, 3198 s
    PASS  drc          3 of 3 items passed, 3994 s
    PASS  mutants      2 of 2 items passed, 4130 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kazoo_dbl_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.0's configuration, signed off by the same ``make -j 2 signoff``,
ended in SIGNOFF PASS with 30 checks passed and four not applicable (frozen,
antenna, rebuilt, levels); its ``faults`` caught all six planted faults and
its ``record`` matched every figure of run 007:

.. code-block:: text

    PASS  faults       6 of 6 items passed, 2259 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kazoo_dbl: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both checkouts built the same layouts: the final DEFs of release 1.0
(``7_eco.def``) and of the ECO (``8_eco1.def``) are byte for byte those of
run 007, and the 1.0 DEF that of runs 005 and 006. The views built in the
first checkout equal the copies under ``views/``, which ``rebuilt`` also
checked. The figures are run 007's, listed there. CI ran on the same commit
in a fresh clone with an empty HOME: ``ci: 8 passed, 0 failed``.
