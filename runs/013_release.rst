Run 013: release 1.4, power recovery on a new base
==================================================

Release 1.4 lays out release 1.3's function again on all layers, with a
clock gate that stops the core_clk trunk at idle, four more bank gates, a
threshold-voltage recovery on the routed design and a leaner clock tree.
Pins, outline, keep-out and spare plan are release 1.3's. Run 013 is the
release run of commits e2b5500 and 8dd02c7:

- ``make signoff SIGNOFF_FLAGS=--record`` and then ``make views`` in a clean
  checkout with an empty build folder. It was started at commit b85cf92 and
  fast-forwarded to e2b5500 while the layout ran, before the sign-off
  began. The two commits between add the Liberty models and the pending
  row, which no layout stage reads.
- ``make`` on a checkout of commit 8c466f8, whose build folder held the
  trial build from which the views were taken, and which found every
  stage up to date. The checkout was then moved to commit 8dd02c7, which
  adds the pending row, the figures recorded from this layout by
  ``signoff run --only bench,size,placement,routing,power,timing --record``
  and two documents, none of them read by a layout stage, and ran
  ``signoff run signoff/kazoo_dbl.toml --release`` there. ``--release``
  refuses ``--record`` (the sign-off compares the figures with the record
  in a release), so the record was renewed first.

Both layouts are the same, byte for byte: the routed DEFs of the trial
build and of the clean checkout agree from synthesis (SHA-256 prefix
16e13fb7) through ``7_eco`` (5289eeaa) and ``7_vt_recovery``
(9826c656).

Results
-------

The sign-off of the clean checkout ended::

    FAIL  faults       6 of 8 items passed, 1736 s
            fail slvt_share_over_limit: the command exited with 0 and did not print 'FAIL SLVT share'
            fail clock_gate_held_open: the command exited with 0 and did not print 'FAIL idle ratio'
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kazoo_dbl (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Every other check passed, among them ``slack`` (63 items), ``clocks``
(24), ``gatesim`` (24), ``equiv``, ``rtl``, ``crossings``, ``ir``, ``drc``,
``lvs``, ``mutants``, ``coverage``, ``rebuilt`` and ``goals`` (11 of 11).
The ``--release`` sign-off at commit 8dd02c7 ended the same way, with
``record`` passing its 23 items against the recorded figures::

    FAIL  faults       6 of 8 items passed, 1742 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL kazoo_dbl (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

So release 1.4 is not signed off. The two faults had been written for
release 1.3's design. The SLVT fault swapped the LVT cells of the multiply
array and the interpolator to SLVT, and the Vt recovery had made most of
them RVT, so the share stayed under its limit. Holding the multiply array's
first clock gate open moved no idle power, because the trunk gate now stops
that clock at idle. Commit 56025ed plants them anew: the SLVT fault swaps
RVT cells too, and the clock-gate fault holds the trunk gate open as well
and expects the idle target to fail. ``signoff run --only
faults`` on that commit, on the same layout, then caught the clock-gate
fault (7 of 8 items) and refused the SLVT fault's build, whose netlist
pass renamed only its LVT cells::

    ERROR faults       7 of 8 items passed, 2004 s
            error slvt_share_over_limit: the fault's build failed, which is no catch [...]: 22725 cells swapped in build/kazoo_dbl/7_vt_recovery.def but 12072 in build/kazoo_dbl/7_vt[...]

Commit 3be6de2's fault renames the RVT cells too. Planted by hand in a copy
of this layout, it made the design-targets check print ``FAIL SLVT share:
24115 of 50707 standard cells (47.56%), limit 28%``. The faults check was
not run again on it, and the whole release sign-off must run again.

The project checks after that sign-off passed every item on the routed
netlist: scan shift through all 8 chains, unknown control outputs, the
power check (with the partial-load target printed as PENDING), SRAM duty,
design targets, the spare-cell report, both review benches and the trunk
gate's assertions in all 12 testbench runs. ``make views`` built views
equal to the committed ones, and the sign-off's ``--record`` wrote the
same figures as the record run (``runs/signoff.csv`` unchanged).

Power
-----

Standard-cell power at SS, 0.63 V, 100 C on the locked workload, from the
project's power check on the routed netlist. Release 1.3's figures are the
baseline of run 012 (run 011's layout).

.. list-table:: Standard-cell power by window and group, mW
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - Full, 1.3
     - Full, 1.4
     - Idle, 1.3
     - Idle, 1.4
     - Partial, 1.3
     - Partial, 1.4
   * - Registers (clock pins included)
     - 5.129
     - 4.982
     - 0.665
     - 0.327
     - 1.982
     - 1.805
   * - Combinational logic
     - 9.507
     - 8.811
     - 0.650
     - 0.396
     - 2.979
     - 2.623
   * - Clock network
     - 2.097
     - 2.347
     - 0.886
     - 0.255
     - 1.263
     - 1.437
   * - SRAM interface
     - 0.453
     - 0.487
     - 0.014
     - 0.008
     - 0.133
     - 0.138
   * - Spares
     - 0.011
     - 0.011
     - 0.011
     - 0.011
     - 0.011
     - 0.011
   * - Total
     - 17.197
     - 16.638
     - 2.226
     - 0.997
     - 6.368
     - 6.013
   * - Target
     -
     - at most 16.90
     -
     - at most 1.70
     -
     - at most 6.00
   * - Leakage
     - 0.949
     - 0.561
     - 0.958
     - 0.564
     - 0.955
     - 0.565

Full load, idle and leakage (at most 0.60 mW in every window) meet their
targets. Partial load misses its target by 13 uW and stands in
``signoff/pending``. The trunk gate never closes inside a frame, so at
partial load the release gains only leakage, while the extra gate level
adds clock power. The idle ratio is 6.0% and the partial ratio 36.1% of
full load (limits 15% and 40%).

Clock network. The trunk gate stops the clock above the bank gates at idle:
that part draws 0.096 mW at idle against 0.482 mW in release 1.3, and the
ungated branches (the stream input, the crossings' core side, the
synchronizers and the trunk enable, 236 registers and 36 buffers) 0.320 mW
against 0.741 mW. At full load the clock network draws 0.25 mW more than in
release 1.3, for the gate level it adds.

.. list-table:: Clock network at SS, mW (full / idle / partial)
   :header-rows: 1
   :widths: 34 12 27 27

   * - Part
     - Cells, 1.4
     - Release 1.3
     - Release 1.4
   * - Trunk buffers, port to the gates
     - 45
     - 0.418 / 0.418 / 0.418
     - 0.430 / 0.066 / 0.430
   * - Clock gates
     - 82
     - 0.169 / 0.064 / 0.105
     - 0.245 / 0.031 / 0.155
   * - Gated branch buffers
     - 587
     - 1.129 / 0.023 / 0.359
     - 1.543 / 0.030 / 0.723
   * - Gated registers' clock pins
     - 8,414
     - 2.540 / 0.000 / 0.814
     - 2.642 / 0.001 / 0.939
   * - Ungated branch buffers
     - 36
     - 0.381 / 0.381 / 0.381
     - 0.129 / 0.129 / 0.129
   * - Ungated registers' clock pins
     - 236
     - 0.360 / 0.360 / 0.360
     - 0.191 / 0.191 / 0.191

The tree builder first built 849 core_clk buffers in 9 levels behind the
trunk gate (layout of commit a3612b9), with leaves of 8 or 9 registers
spread wide, and that layout drew 17.120 mW at full load. Leaf clusters of
at most 24 registers within 40 um gave 571 buffers in 7 levels from the
same placement, and the final tree has 635 clock buffers on both clocks
(release 1.3: 609).

Threshold voltages
------------------

.. list-table:: Cells and leakage by threshold voltage at SS (power check, idle window)
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Vt
     - Cells, 1.3
     - Cells, 1.4
     - Leakage, 1.3
     - Leakage, 1.4
   * - RVT
     - 0
     - 29,447
     - 0
     - 0.065 mW
   * - LVT
     - 51,867
     - 22,776
     - 0.773 mW
     - 0.332 mW
   * - SLVT
     - 1,535
     - 1,390
     - 0.185 mW
     - 0.166 mW

The counts include taps and spares (LVT). The Vt recovery stage swapped
1,213 SLVT cells to LVT and 29,447 LVT cells to RVT, and refused the rest
with a reason each (``reports/7_vt_recovery.rpt``): 9,592 LVT cells under
100 ps of setup slack were not tried, 5,505 were refused with a group that
broke the setup floor and 92 with one that broke the hold floor, 1,889
sat under the trial margin, and clock-tree cells (1,180), clock gates
(45), taps (2,906), spares (928) and cells with no twin (816) keep their
threshold. Every mode kept its entry setup at SS (21.6 ps in func and bist)
and at least 9.1 ps of hold at FF. The stage took 19 minutes. The SLVT
share is 2.74% of the placed cells (1,390 of 50,707; limit 28%).

Timing
------

Sign-off slack, worst of each mode (run 013, the ``timing`` checks of the
figures' record run on the same layout). Run 011 is release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Mode
     - Check
     - Run 011
     - Run 013
   * - func, bist
     - setup, SS
     - +33.4 ps, ``s_axis_tuser`` to ``u_stream_in.pos_y[12]``
     - +21.6 ps, ``u_coef_interp.read_slot`` to ``u_coef_interp.error[7][10]``
   * - shift
     - setup, SS
     - +5,790 ps, ``scan_in[4]`` to ``u_noise_ctrl.result_pixel[1]``
     - +5,573 ps, ``u_regs.committed_core_gain[4]`` to ``scan_out[7]``
   * - every mode
     - hold, FF
     - +9.5 ps, ``u_window.window_reg[2][3][0]`` to ``window_reg[3][1][0]``
     - +9.1 ps, ``u_coef_interp.g_store[6].g_slot[0].g_tap[0].increment[6]``
       to ``g_slot[1]``'s
   * - every mode
     - hold, SS
     - +17.9 ps
     - +19.1 ps

Setup at SS fell from +33.4 to +21.6 ps. The ECO stage repairs to 20 ps,
and the Vt recovery spends the slack above its floor of 25 ps on every path
that has more, so the worst paths now sit near that floor: the three worst
read 21.6 to 21.9 ps, in the interpolator and the noise stage. The input
path of release 1.3 is no longer the worst. The sign-off's clock power is
2.38 mW of its 63.78 mW (release 1.3: 2.10 of 64.29), and the port
registers' clock spread is 43.8 ps at SS (release 1.3: 21.4 ps).

Flow against sign-off
---------------------

The flow's timing of run 011's layout read +25.3 ps of setup at SS against
the sign-off's +33.4 ps. The router's own extraction gave 2 to 8% more
capacitance than the sign-off's (9.8 ps on the worst path), the SDC was
read before the parasitics, which picks another reference register for
the port budgets, and the flow's clock gate views kept a condition on the
falling arc that the sign-off drops. With all three corrected the flow read
run 011's layout within 0.4 ps of the sign-off in func and bist, and shift
setup 8 ps low.

On release 1.4's layout the Vt recovery's own timing (sign-off's
extraction, one scene a mode and corner) read setup at SS of 21.6 ps in
func and bist and hold at FF of 9.1 ps, the sign-off 21.6 ps and 9.1 ps.
Shift setup read 5,555.9 ps in the stage against 5,572.7 ps at the
sign-off, still about 17 ps low, with over 5.5 ns to spare.

IR drop
-------

The sign-off's static analysis at the workload's power read 1.47% on VDD
(9.26 mV, at ``u_line_buffer.g_bank[1].g_slice[0]``) and 2.03% on VSS
(12.8 mV, at ``u_line_buffer.g_bank[0].g_slice[0]``), against 2.4%. Scaled
to 1.25 times full load, as the map draws it, the peaks are 1.84% and
2.53% (release 1.3: 1.85% and 2.56%). The map is drawn from the sign-off
of the clean checkout.

.. image:: 013_ir_map.png

Layout
------

.. image:: 013_route.png

.. image:: 013_vt_map.png

What failed or was not checked
------------------------------

- Partial-load power misses its target by 13 uW (6.013 against 6.00 mW)
  after two attempts, and stands in ``signoff/pending``. A third attempt
  was not made.
- ``make equiv-release`` compares release 1.4's RTL with release 1.3's and
  ends NOT-EQUIVALENT at an SRAM clock pin, whose edge the trunk gate
  removes while the SRAM is disabled. The rest of the comparison is
  undecided.
- The Vt recovery was run twice only as parts of the trial build and of
  this run, which agree byte for byte; no separate repeat was made.
- One new mutant survives the sign-off's draw: bit 1 of ``trunk_drain``
  inverted, which moves only the end of the trunk's drain, and so power,
  and which no port shows. Inverted by hand, it also passed the workload
  run with the trunk gate's assertions bound in. Release 1.3's four survivors
  remain.
- Global routing ended with 2 tracks of overflow on 2 gcell edges, where
  release 1.2's base had none; detailed routing cleared them, and the
  router reports 0 violations after the ECO.
- The port registers' clock spread is 43.8 ps at SS, within the
  sign-off's 45.45 ps but over the 30 ps of the specification's section
  Clock tree (design review, R6-4).
