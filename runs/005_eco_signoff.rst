Run 005: closure with an ECO stage, and a whole sign-off
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
e1342de with an empty build folder: synthesis, layout through the new ECO
stage, the whole sign-off with ``--record``, and then the project checks.
The verdict was SIGNOFF PASS, with 29 checks passed and five not applicable
(frozen, antenna, rebuilt, levels, and record, which wrote the figures to
``runs/signoff.csv``), and the project checks passed every item.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  placement    4 of 4 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  lvs          7 of 7 items passed, 336 s
    PASS  grid         7 of 7 items passed, 444 s
    PASS  crossings    10 of 10 items passed, 931 s
    PASS  parasitics   3 of 3 items passed, 1042 s
    PASS  electrical   19 of 19 items passed, 1043 s
    PASS  slack        63 of 63 items passed, 1045 s
    PASS  corners      14 of 14 items passed, 1045 s
    PASS  routing      6 of 6 items passed, 1098 s
    PASS  bench        16 of 16 items passed, 1237 s
    PASS  power        4 of 4 items passed, 1348 s
    PASS  coverage     3 of 3 items passed, 1528 s
    PASS  rtl          7 of 7 items passed, 1640 s
    PASS  macros       11 of 11 items passed, 1797 s
    PASS  constrained  26 of 26 items passed, 1921 s
    PASS  exceptions   3 of 3 items passed, 1921 s
    PASS  clocks       24 of 24 items passed, 1922 s
    PASS  sdc          30 of 30 items passed, 1922 s
    PASS  ir           2 of 2 items passed, 1978 s
    PASS  gatesim      24 of 24 items passed, 2098 s
    PASS  drc          3 of 3 items passed, 2844 s
    PASS  mutants      2 of 2 items passed, 3024 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 1380 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kazoo_dbl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004 (c187b1c)
     - Run 005 (e1342de)
   * - Setup slack at SS, worst mode
     - +30.7 ps
     - +38.5 ps
   * - Hold slack at FF, worst mode
     - +2.6 ps
     - +8.5 ps
   * - Clock latency (mean at the port registers), SS
     - 213 ps
     - 217.6 ps
   * - Clock skew, SS
     - 66.5 ps
     - 60.3 ps
   * - Port register spread, SS and FF
     - 35.5 and 20.9 ps
     - 24.7 and 14.3 ps
   * - Clock slew at TT
     - 59.3 ps
     - 46.0 ps
   * - Placed cells, utilization
     - 50,053, 53.3%
     - 49,518, 53.2%
   * - SLVT share
     - 10.09%
     - 2.04%
   * - Die and core area
     - 36,785 and 35,442 um2
     - 36,785 and 35,442 um2
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - Power, workload window, sign-off (SRAMs included)
     - 65.0 mW
     - 64.3 mW
   * - Standard-cell power, full, idle, partial (project check)
     - 17.63, 2.49 (14.1%), 6.46 mW (36.6%)
     - 16.92, 2.14 (12.6%), 6.09 mW (36.0%)
   * - Static IR drop, worst rail
     - 2.06%
     - 2.06% (VSS), VDD 1.48%
   * - Mutants, all and control
     - 25 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Checks failed
     - mutants
     - none

Project checks
--------------

``make project-checks`` then ran on the same build and passed every item:

.. code-block:: text

    PASS scan shift simulation: 0 item(s) failed           (8 chains, 595 to 1,149 flops)
    PASS unknown control outputs: 0 item(s) failed
    PASS full power: standard cells 16.923 mW (sequential 5.220, combinational 9.615, clock 2.088)
    PASS idle power: standard cells 2.138 mW (sequential 0.660, combinational 0.614, clock 0.864)
    PASS partial power: standard cells 6.085 mW (sequential 2.006, combinational 2.838, clock 1.242)
    PASS idle ratio: 12.6% of full load, limit 15%
    PASS partial ratio: 36.0% of full load, limit 40%
    PASS SRAM duty: 0 item(s) failed                       (line buffer 12.49 to 12.51%, grid 14.06% at full load, all 0% at idle)
    PASS SLVT share: 1008 of 49518 standard cells (2.04%), limit 28%
    PASS floorplan check: 0 item(s) failed

``make views`` on the same build then built every hand-off view and read
each back. The LEF and both Liberty models equal the ones kept under
``views/``, and the models agree with the block's own timing within 2.6 ps:

.. code-block:: text

    corner  ports or clock  figure                block ps  model ps  difference ps
    SS      stream_in       setup                 229.05    227.23    -2.54
    SS      stream_in       hold                  151.34    151.88    +0.57
    SS      stream_out      clock to output, max  638.96    640.05    +1.09
    SS      core_clk        insertion, latest     275.65    277.01    +1.36
    FF      stream_in       hold                  92.75     93.74     +1.00
    FF      ring_in         hold                  61.64     62.75     +1.23
    FF      stream_out      clock to output, min  177.02    178.43    +1.42
    FF      core_clk        insertion, latest     157.65    159.02    +1.37
    Result: 24 passed, 0 failed

The models carry the block's derates in their setup and hold checks but not
in clock-to-output or insertion, so the comparison applies the chip's 5%
cell derates on the model side, and the integration notes ask the chip to
derate the block instance. Writing the models left out the crossings'
``-to`` limits.

Pictures of this run: ``005_route.png`` (routed layout),
``005_placement.png`` (cells by unit, macros and keep-out),
``005_congestion.png`` (global route) and ``005_ir_map.png`` (static drop at
1.25 times full load).

Hold margin
-----------

Run 004's worst hold at FF was +2.6 ps, on a scan-shift path from
``u_cdc.cfg_width[7]`` into ``u_stream_in.in_frame_height[4]`` whose launch
clock passes the gate ``u_cdc.u_staged_gate``. The repair had kept 10 ps on
it. We timed the same path in each view:

.. list-table::
   :header-rows: 1

   * - View at FF
     - Launch clock
     - Capture clock
     - Hold slack
   * - Repair at global route (platform wire values)
     - 140.9 ps
     - 146.3 ps
     - +14.9 ps
   * - Repair after the tree (placement estimate)
     - 132.5 ps
     - 146.1 ps
     - +7.2 ps
   * - Sign-off's SPEF read into the flow's session
     -
     -
     - +2.5 ps
   * - Sign-off (func, shift and bist alike)
     - 124.2 ps
     - 141.7 ps
     - +2.6 ps

The mode was not the cause: with the same parasitics, the flow's ``all``
view, shift alone, one corner or two all read +2.5 ps. The estimate was.
The platform's wire values put the clock trunks on M6 and M7 about 22% too
heavy (``clknet_2_0__f_core_clk``: 33.5 fF estimated, 27.3 fF extracted),
so over all 8,659 clock pins the latency at FF read 1.9 to 18.9 ps late, and
the gated branch most. The repair counted on 12 ps of skew that the routed
tree did not have. From the clock tree on, the flow now estimates with the
kit's extraction rules and the sign-off's via resistances, which read the
clock pins within -2.5 to +2.8 ps of extraction. The old M5 clock-wire
setting then had no effect and was removed.

The new tree left two gated clocks of 32 and 33 registers without a tree,
and the single BUFx4 that the flow gives such a net drove 76.5 ps of slew
at TT (limit 60). Those buffers are now sized up to BUFx12 until the slew is
within the tree's limit. Run 004 had been at 59.3 ps from the same cause.

ECO stage
---------

``flow/7_eco.tcl`` reads 6_final, extracts as the sign-off does, reads the
SPEF once for each corner and stops if the fast clock latencies are not the
fast ones. It runs the leakage recovery, repairs setup below 20 ps and hold
below 10 ps, places only new and resized cells with the others locked,
reroutes only their nets, refills and writes the final database, DEF,
netlist and GDS. In this run:

.. code-block:: text

    clock core_clk: latest arrival 295.8 ps at SS, 169.0 ps at FF
    leakage recovery: 2060 swapped to LVT, 986 kept for setup, 22 kept for hold
    eco before  setup_slow             36.0
    eco before  hold_fast              8.2
    eco cells: 6 new or with another footprint, 0 removed
    eco nets routed again: 12
    eco after   setup_slow             36.0
    eco after   hold_fast              10.0
    router violations after the eco: 0

Run on its own output, the stage prints ``eco: nothing to repair`` and
writes the same DEF and netlist. The ECO's two-corner view reads the worst
hold path, an input-port path, about 1.5 ps better than the sign-off does,
so its 10 ps ends at +8.5 ps there.

Worst paths and the clock tree
------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup at SS
     - Worst hold at FF
   * - ``func``, ``bist``
     - +38.5 ps, ``u_grid_store.bist_read_d`` to ``u_grid_store.grid_rd_data[6]``
     - +8.5 ps, ``scan_in[2]`` to ``u_window.window_reg[3][2][1]``
   * - ``shift`` (10 ns)
     - +5,778 ps, ``u_noise_ctrl.result_pixel[3]`` to ``scan_out[2]``
     - +8.5 ps, the same path as in ``func``

Run 004's worst paths were a grid write's crossing into ``u_cdc`` for setup
and the staged-configuration path above for hold.

The clock tree at both corners, from the sign-off's clocks check:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean at the port registers
     - Port register spread
   * - ``core_clk``, SS
     - 217.6 ps (run 004: 212.7)
     - 24.7 ps (run 004: 35.5)
   * - ``core_clk``, FF
     - 127.7 ps (run 004: 125.0)
     - 14.3 ps (run 004: 20.9)
   * - ``ring_clk``, SS
     - 165.5 ps
     - 11.7 ps
   * - ``ring_clk``, FF
     - 98.7 ps
     - 8.1 ps

Skew over all registers is 60.3 ps at SS (run 004: 66.5) and 33.5 ps at FF
in the flow's own report (run 004: 36.9).

The port registers now lie within 24.7 ps of their mean, inside the
flow's own target of 30 ps (run 004: 35.5 ps), without a change to the
target: the tree built on the corrected estimates.

Idle power
----------

The power check now breaks each window down. At idle (SS, routed, extracted):

.. code-block:: text

    Standard cells by kind (mW)      full      idle   partial  of idle
    switching                       7.289     0.540     2.375    25.2%
    internal                        8.968     0.698     3.030    32.7%
    leakage                         0.667     0.899     0.681    42.1%
    standard cells                 16.923     2.138     6.086   100.0%

    Clock network (mW)              cells      full      idle   partial
    trunk buffers, port to gates       37     0.368     0.368     0.368
    clock gates                        77     0.189     0.077     0.119
    gated branch buffers              513     1.133     0.020     0.358
    gated registers' clock pins      8223     2.558     0.000     0.819
    ungated branch buffers             52     0.398     0.398     0.398
    ungated registers' clock pins     422     0.361     0.361     0.361

    Leakage LVT                     51416     0.574     0.766     0.584
    Leakage SLVT                     1008     0.093     0.134     0.097

What remains at idle, and why it stays:

- Leakage is 42% of idle. SLVT cells cost 0.49 mW of it in run 004's build.
  The leakage recovery swaps SLVT cells to their LVT twins, same footprint
  and pins, wherever the path keeps 36 ps of setup, which left 1,008 SLVT
  cells (2.0%) and took idle from 14.1% to 12.6% of full load. LVT leakage
  cannot be cut further with the two flavors the flow uses.
- The clock trunk from the port to the gates (37 buffers, 0.37 mW) runs at
  idle. Of it, 18 buffers feed only gates (about 0.22 mW in run 004's build);
  the rest also clock ungated registers. Moving the gates toward the root
  needs a new placement and tree, with an unknown effect on timing, and was
  not done.
- Ungated branches (474 cells, 0.76 mW) clock 422 registers that have no
  gate. 240 of them load only on an enable. Gating them needs an RTL change,
  and the RTL is frozen.
- Logic toggling in blanking is about 0.06 mW, too small to pursue.

Both ratios hold on the final netlist: idle 12.6% (limit 15%) and partial 36.0% (limit 40%).

Mutants
-------

The testbench now fails any run in which an SRAM is enabled while the design
is idle, which catches the mutant with a grid macro's enable stuck on. A
new ``test=resets`` step catches a mutant of the ring probe count (commit
cb04435, after this run). The sign-off's draw then catches 28 of 30 over all
modules and 18 of 20 in control logic. The two survivors over all modules,
an interpolator slot never marked free and a bank read register's valid
flags reset to bank 1, are argued unobservable in the specification's
verification section. ``make mutant-proofs`` could not prove them equal: each
unit alone differs with its inputs free, and whole-block proofs were
undecided within 600 s. This run was made before the new step, so its
mutant figure is 27 of 30 and 18 of 20.

Faults
------

Each own check has a ``[[fault]]`` now, and the ``faults`` check of this run
planted all six: each command passed on a clean copy and failed on its fault, printing
``FAIL chain 3`` (scan shift), ``FAIL m_axis_tvalid`` (unknown control
outputs), ``FAIL idle ratio`` (power, with a clock gate held open),
``FAIL u_line_buffer.g_bank[0].g_slice[0].u_ram.u_macro`` (SRAM duty),
``FAIL SLVT share`` (design targets) and ``FAIL keep-out cells`` (floorplan
check). An SRAM enable held high at idle is no longer a usable fault for the
duty check, because the testbench now fails such a run first, so the duty
fault raises a line-buffer macro's duty at full rate instead. The unknown
control output check does not see a register that takes a known value at
its first clock edge (the ring node's output valid, tried so); only the
testbench's resets run catches that.

What was not checked
--------------------

- Global routing ended with 3 tracks of overflow on 3 M2 edges near
  (62, 100) um, where the line-buffer read paths meet the window. Detailed
  routing cleared them with no violation, but the rule of starting detailed
  routing with no overflow was not met.
- DRC ran on 77 of the die's 384 windows, as in run 004. Paths, power and IR through the SRAMs rest on
  typical-only views and are estimates.
- Flat timing of the chip's two copies was not run. The block keeps 8.5 ps of
  hold against the 4 to 6 ps that such timing has read worse.
- The leakage recovery swapped 2,060 cells next to fill of the other flavor;
  the kit's DRC deck found no implant fault, and no separate implant check
  was run.
