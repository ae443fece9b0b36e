Run 000: trial netlist, first synthesis and first placement
===========================================================

This run took the full-size RTL through synthesis and the layout stages up to
detailed placement, to count cells, set ``TAPS`` and judge placed timing
against the 909 ps clock before the back end was written.

Cell counts
-----------

The first synthesis (RTL of commit 1bc6baf, slow corner, LVT and SLVT, units
kept) gave 42,487 cells and 8,645 registers, 4.0% of them SLVT. The first
placement of that netlist held 44,470 cells plus 2,906 taps and end caps, at
51.8% utilization of the 234.9 x 156.6 um die.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - First synthesis
   * - Coefficient interpolator
     - 7,000
     - 12,113
   * - Multiply array (25 taps)
     - 20,000
     - 11,055
   * - Noise control
     - 6,000
     - 5,108
   * - Line buffer control and window
     - 5,000
     - 5,659
   * - Stream in, stream out, line timing
     - 2,000
     - 3,516
   * - Ring node, registers, crossings
     - 3,000
     - 3,783
   * - Memory test
     - 2,000
     - 191
   * - Top and reset synchronizers
     - 
     - 150 + 12
   * - Total
     - 45,000
     - 42,487

The interpolator is larger than planned because its four blend lanes and two
queued node columns hold about 4,000 flip-flops. The multiply array is half of
its estimate, since its single carry-save tree shares the reduction of all 25
products.

TAPS
----

The clock tree, hold repair and timing repair of the first routed run (run
001) took the count from 44,577 to 50,323 placed cells (taps, fill and decap
excluded). Dropping the four corner taps would remove about 1,800 cells of the
multiply array and leave the interpolator as it is, so 21 taps would land near
48,500. ``TAPS`` therefore stays at 25, which comes nearest 50,000 placed.

Placed timing
-------------

Timing of the detailed placement of the netlist from commit 0bd0ce1
(``1_synth.v`` 4ec03e6e...), SS corner, ideal clocks, placement parasitics,
OCV derates and the setup uncertainty of the constraints, with scan flops and
clock gates in place:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Worst endpoint
   * - ``func``
     - -14.1
     - -19.2
     - ``u_mult_array.total_sum[22]``
   * - ``bist``
     - -14.1
     - -19.2
     - ``u_mult_array.total_sum[22]``

Both modes are within 45 ps (5% of the period). The worst three endpoints are
the multiply array's final carry-save registers and one interpolator
accumulator, which the clock tree stage repairs (run 001 ends at +53.4 ps at
sign-off). The shift mode was not timed at placement.

Earlier placements on RTL that was still changing read -47.3 ps (the multiply
array's ``total_sum``) and, with constraints that bounded ``test_mode`` by the
core clock in the merged mode, -1,779 ps on the path from ``test_mode`` to
``ring_out_valid``. The constraints were corrected to bound the static test
inputs by the shift period, and that path left the report.
