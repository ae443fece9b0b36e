Run 010: sign-off after the reset-bound and CONFIGURED tests
============================================================

Commit 6332af3 adds two checks to release 1.2's verification and changes
nothing in the design, the constraints or the flow:

- The testbench times ``s_axis_tready`` from the release of a held core
  reset when the script marks it. ``test=resets`` marks the second release
  of step 26, the only held release with a set committed and both clocks
  running. The interface gives no bound for the first release of step 26
  (``CONFIGURED`` at 0) or for step 27 (``core_clk`` stopped), and the case
  generator refuses to mark such a release.
- The model's unit test ``refused_commit_keeps_configured`` sends 24
  refused ``COMMIT`` frames, from ``CONFIGURED`` 0 and 1, and checks that
  each is answered ``BUSY`` and leaves ``STATUS`` as it was, and that the
  ``COMMIT`` after each sets ``CONFIGURED``.

Run 010 is ``make signoff SIGNOFF_FLAGS=--record`` and then ``make views``
in a clean checkout of 6332af3 with an empty build folder. The routed DEF is
byte-identical to run 009's (SHA-256 prefix 3c7fe276), so every layout
figure of release 1.2 stands.

Checks seen to fail
-------------------

Both new checks were run once on a bad input outside the repository:

- With the bound for held releases set to 35.0 ns, ``test=resets`` fails
  with ``s_axis_tready rose 35.309 ns after core_rst_n, bound 35.000 ns`` at
  step 26.
- A model that sets ``CONFIGURED`` on a refused ``COMMIT`` fails the new
  unit test (``CONFIGURED 0, COMMIT pending, COMMIT: status 0x0001 became
  0x0021``), and one that clears it fails with ``status 0x0021 became
  0x0001``. No earlier unit test caught either model; the case check did,
  through the ring script of ``test=resets``.

Sign-off
--------

.. code-block:: text

    PASS  bench        16 of 16 items passed, 2206 s
    PASS  gatesim      24 of 24 items passed, 2920 s
    PASS  coverage     3 of 3 items passed, 1268 s
    PASS  mutants      2 of 2 items passed, 3876 s
    PASS  faults       7 of 7 items passed, 2214 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kazoo_dbl: 30 passed; not applicable: frozen, antenna, levels, record

The other 25 checks passed as in run 009. ``runs/signoff.csv`` was written
equal to the committed file and ``make views`` left ``views/`` unchanged.
Every project check on the routed netlist passed.

The RTL bench and the eight gate-level runs of ``test=resets`` (synthesized
and final netlists, three seeds and all-ones start) print the same lines:

.. code-block:: text

    reset: s_axis_tready rose 35.309 ns after core_rst_n, bound 38.636 ns (step 26)
    reset: s_axis_tready rose 34.045 to 37.787 ns after core_rst_n, on 8 resets, bound 38.636 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (a476861)
     - Run 010 (6332af3)
   * - Bounded core resets in ``test=resets``
     - 7, 34.0 to 37.8 ns
     - 8, 34.0 to 37.8 ns
   * - Model unit tests
     - 33
     - 34
   * - Coverage, lines and branches
     - 99.6%, 97.8%
     - 99.6%, 97.8%
   * - Mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Bench cycles
     - 51,913
     - 51,913

Not run or open
---------------

- ``signoff run --release`` was not run on 6332af3. Release 1.2 remains the
  sign-off of a476861.
- The first release of step 26 and the release of step 27 have no bound.
- The testbench does not fail a held core reset that begins before
  ``s_axis_tready`` has risen from the last bounded release, as it does for
  a pulsed reset.
- The case generator checks the clock and ``CONFIGURED`` before it marks a
  release as bounded, but not the interface's 15 quiet ``ring_clk`` cycles
  before the reset (step 26 meets them).
