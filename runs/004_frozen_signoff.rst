Run 004: whole sign-off of the frozen RTL
=========================================

``make all`` and then ``signoff run signoff/kazoo_dbl.toml --record`` ran in a
clean checkout of commit c187b1c, which holds the frozen RTL (clock gating for
idle power, commit df8f97b), the testbench's power-up fix, the crossing
entries for the reset probes, and the M8/M9 mesh and bump feed points of run
003. The build started empty. The verdict was SIGNOFF FAIL with 27 checks
passed and one failed, mutants; ``record`` wrote ``runs/signoff.csv``.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 259 s
    PASS  lvs          7 of 7 items passed, 321 s
    PASS  crossings    10 of 10 items passed, 375 s
    PASS  slack        63 of 63 items passed, 1015 s
    PASS  routing      6 of 6 items passed, 1252 s
    PASS  power        4 of 4 items passed, 2085 s
    PASS  rtl          7 of 7 items passed, 2230 s
    PASS  ir           2 of 2 items passed, 2413 s
    PASS  gatesim      24 of 24 items passed, 2537 s
    PASS  drc          3 of 3 items passed, 3003 s
    FAIL  mutants      1 of 2 items passed, 3259 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kazoo_dbl (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002 (0bd0ce1)
     - Run 004 (c187b1c)
   * - Setup slack, worst mode and corner
     - +35.1 ps
     - +30.7 ps
   * - Hold slack, worst mode and corner
     - +8.7 ps
     - +2.6 ps
   * - Clock skew, latency, port register spread
     - 48.7, 215, 20.7 ps
     - 66.5, 213, 35.5 ps
   * - Placed cells, utilization
     - 50,114, 53.4%
     - 50,053, 53.3%
   * - Die and core area
     - 36,785 and 35,442 um2
     - 36,785 and 35,442 um2
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - Power, workload window (SRAMs)
     - 51.9 mW (43.3)
     - 65.0 mW (47.3)
   * - Static IR drop
     - 0.95% over the M9 pins
     - 2.06% from the bumps (13.0 mV)
   * - Checks failed
     - crossings, gatesim, mutants, record
     - mutants

The power figure rose because the configuration now adds the duty-scaled SRAM
power of the specification to what the SRAMs' views already charge; the
standard-cell power fell with the clock gating.

Project checks
--------------

``make project-checks`` then ran on the same build and passed every item:

.. code-block:: text

    PASS scan shift simulation: 0 item(s) failed           (8 chains, 595 to 1,149 flops)
    PASS unknown control outputs: 0 item(s) failed
    PASS full power: standard cells 17.634 mW (sequential 5.277, combinational 10.245, clock 2.113)
    PASS idle power: standard cells 2.492 mW (sequential 0.698, combinational 0.884, clock 0.911)
    PASS partial power: standard cells 6.459 mW (sequential 2.049, combinational 3.120, clock 1.291)
    PASS idle ratio: 14.1% of full load, limit 15%
    PASS partial ratio: 36.6% of full load, limit 40%
    PASS SRAM duty: 0 item(s) failed                       (line buffer 12.49 to 12.51%, grid 14.06% at full load, all 0% at idle)
    PASS SLVT share: 5051 of 50053 standard cells (10.09%), limit 28%
    PASS floorplan check: 0 item(s) failed

Power here used the project's own extraction of the routed DEF, since the
flow writes no SPEF.

Mutants and what followed
-------------------------

The clock gating moved the mutant draw, and the mutant in which a ring reset
no longer withdraws a grid-write request survived. A step of the resets run
now stops core_clk, has a GRID_WRITE accepted, resets the ring and reads
GRID_PENDING 0. At commit 77cdca9, ``--only coverage,mutants`` and CI in a
fresh clone caught 26 of 30 over all modules and 18 of 20 in control logic,
so the check passes there. The whole run has not been repeated on that
commit. Four survivors remain; two cannot be seen at the ports by reading
the RTL (a probe counter's unreachable states, and a reset on a token whose
stale bits leave before any valid pixel), and two (an SRAM enable stuck on
while idle, and an interpolator slot that is never marked consumed) showed
no effect at the ports in any run but are not proved.

Notes and what was not checked
------------------------------

- Hold at the fast corner is +2.6 ps, thinner than in run 002. The clock
  gating put a scan-shift path from the core's staged configuration into the
  stream input's frame height on a gated clock.
- Equivalence compared the final netlist with scan_en at 0 only; shift is
  covered by the project's scan shift simulation through all eight chains.
- DRC ran on 77 of the die's 384 windows. Paths, power and IR through the
  SRAMs rest on typical-only views and are estimates.
