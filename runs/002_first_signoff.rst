Run 002: first whole sign-off
=============================

``make signoff`` ran in a clean checkout of commit 0bd0ce1, so the build
started empty and went from synthesis to GDS before the sign-off command ran
every check in every mode (55 minutes of checks on top of about 4 minutes of
flow and 1 minute of GDS merge). The verdict was SIGNOFF FAIL, with 25 checks
passed and four failed: crossings, gatesim, mutants and record.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 492 s
    FAIL  crossings    7 of 11 items passed, 643 s
    PASS  slack        63 of 63 items passed, 1080 s
    PASS  routing      6 of 6 items passed, 1660 s
    PASS  rtl          7 of 7 items passed, 1686 s
    FAIL  gatesim      0 of 24 items passed, 2365 s
    PASS  power        4 of 4 items passed, 2370 s
    PASS  ir           2 of 2 items passed, 2610 s
    PASS  drc          3 of 3 items passed, 3260 s
    FAIL  mutants      1 of 2 items passed, 3525 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL kazoo_dbl (not signed off): 25 passed; failed: mutants, gatesim, crossings, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +35.1 ps
   * - Hold slack, worst mode and corner
     - +8.7 ps
   * - Clock skew, latency, port register spread
     - 48.7 ps, 215 ps, 20.7 ps
   * - Placed cells, utilization
     - 50,114, 53.4%
   * - Router violations, DRC markers judged
     - 0, 0 (40,401 in rules that stock blocks break)
   * - Power at SS, workload window (macros 43.3 mW)
     - 51.9 mW
   * - Static IR drop, supply fed over the M9 pins
     - 0.95% (6.0 mV)

Failures and what followed
--------------------------

- crossings: the probe handshakes that the crossing fix of the resets run
  added (``core_probe``, ``ring_probe`` and their acknowledges) had no
  ``[[crossing]]`` entry, an entry still named the ring reset's old
  synchronizer, and the pending row for the reset bypass had nothing left
  under it. The entries were brought up to date and the row removed.
- gatesim: every run failed at cycle 1 from random and all-ones starts,
  with "m_axis handshake while the core domain is in reset". The testbench
  holds the resets low from time 0, so in simulation no falling edge clears
  the reset synchronizer until the first clock edge, and the registered
  reset masks the handshakes one edge later. The testbench judged the ports
  before the reset had acted; it was changed to give the resets a falling
  edge at power-up.
- mutants: 23 of 30 caught over all modules (bar 26) and 14 of 20 in control
  logic (bar 14). This checkout predates the testbench cases that catch seven
  of the survivors (26 of 30 and 18 of 20 in the function run that added
  them).
- record: ``runs/signoff.csv`` did not exist yet. It is written by the next
  whole run with ``--record``.

Not checked
-----------

- The IR drop here is fed over every M9 pin. The bumps as feed points (50 um
  pitch, 16 um pads) were added to the configuration afterwards, and their
  run is recorded separately.
- DRC ran on 77 of the die's 384 windows, as the command samples a die of
  this size.
- The SRAMs have typical views only, so paths through them, their power and
  the IR drop are estimates.
