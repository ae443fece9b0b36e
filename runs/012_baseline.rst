Run 012: power baseline of release 1.3
======================================

Run 012 measures release 1.3 again as the starting point of release 1.4's
power work. It changes no design file. The inputs are run 011's routed DEF
(``8_metal_eco.def``), its workload dumps and the constraints of commit
b97ab95, copied into a scratch build.

- The power check (``scripts/power.py`` with ``scripts/power.tcl``) was run
  with the arguments of ``make power`` and extracted parasitics. It now
  writes a view by cell group and counts RVT cells in its threshold-voltage
  rows.
- The sign-off was run as ``signoff run signoff/kazoo_dbl_eco.toml -j 4
  --only power`` in a checkout of b97ab95.
- ``scripts/register_census.py`` was run on the routed netlist
  (``8_metal_eco.v``).
- Each cell's worst setup slack at SS was taken from a timing run on the
  same DEF with the power check's extracted parasitics.

Readings of the power check
---------------------------

Every reading of run 011 is unchanged. Against run 011's ``result.txt`` the
new result differs only in its log path and in one added row, and each
window's breakdown and states reports agree with run 011's line for line
once the new group rows and the group column are taken out::

    1c1
    < PASS analysis: exit 0, extract parasitics, log build/scripts/power/openroad.log
    ---
    > PASS analysis: exit 0, extract parasitics, log .../power_after/openroad.log
    26a27
    > leakage RVT                                   0     0.000     0.000     0.000     0.0%

In ``breakdown.txt`` the note under the clock table names the new view, and
the RVT row and the group table are added. No other line changes.

.. list-table:: Standard cells by window and group, SS, mW (run 012)
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - Group
     - Cells
     - Kind
     - Full load
     - Idle
     - Partial load
   * - Registers
     - 8,645
     - sw / int / leak
     - 0.566 / 4.306 / 0.257
     - 0.000 / 0.401 / 0.265
     - 0.145 / 1.574 / 0.263
   * - Combinational logic
     - 42,159
     - sw / int / leak
     - 4.935 / 3.944 / 0.629
     - 0.009 / 0.011 / 0.629
     - 1.317 / 1.035 / 0.628
   * - Clock network
     - 719
     - sw / int / leak
     - 1.294 / 0.765 / 0.039
     - 0.515 / 0.332 / 0.039
     - 0.757 / 0.467 / 0.039
   * - SRAM interface
     - 952
     - sw / int / leak
     - 0.409 / 0.030 / 0.014
     - 0.000 / 0.000 / 0.014
     - 0.111 / 0.008 / 0.014
   * - Spare cells
     - 927
     - leak
     - 0.011
     - 0.011
     - 0.011
   * - Standard cells
     - 53,402
     - total
     - 17.197
     - 2.226
     - 6.368

Registers include their clock pins. The clock network is split as the check
has always given it (totals, mW):

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 16 16

   * - Part
     - Cells
     - Full load
     - Idle
     - Partial load
   * - Trunk buffers, port to the gates
     - 64
     - 0.418
     - 0.418
     - 0.418
   * - Clock gates
     - 77
     - 0.169
     - 0.064
     - 0.105
   * - Gated branch buffers
     - 529
     - 1.129
     - 0.023
     - 0.359
   * - Gated registers' clock pins
     - 8,223
     - 2.540
     - 0.000
     - 0.814
   * - Ungated branch buffers
     - 49
     - 0.381
     - 0.381
     - 0.381
   * - Ungated registers' clock pins
     - 422
     - 0.360
     - 0.360
     - 0.360

.. list-table:: Units, mW (run 012, same as run 011)
   :header-rows: 1
   :widths: 30 12 18 18 18

   * - Unit
     - Cells
     - Full load
     - Idle
     - Partial load
   * - ``u_mult_array``
     - 11,029
     - 5.311
     - 0.183
     - 1.506
   * - ``u_coef_interp``
     - 11,975
     - 2.751
     - 0.305
     - 0.928
   * - ``u_noise_ctrl``
     - 5,007
     - 2.435
     - 0.154
     - 0.742
   * - Clock tree
     - 642
     - 1.928
     - 0.822
     - 1.158
   * - Timing repair
     - 7,701
     - 1.780
     - 0.161
     - 0.603
   * - ``u_window``
     - 2,063
     - 1.545
     - 0.063
     - 0.458
   * - ``u_line_timing``
     - 1,998
     - 0.405
     - 0.111
     - 0.207
   * - ``u_line_buffer``
     - 3,567
     - 0.314
     - 0.080
     - 0.142
   * - ``u_stream_out``
     - 956
     - 0.275
     - 0.036
     - 0.261
   * - ``u_stream_in``
     - 542
     - 0.170
     - 0.141
     - 0.166
   * - ``u_grid_store``
     - 907
     - 0.137
     - 0.028
     - 0.055
   * - Others (``u_cdc``, ``u_regs``, ``u_mbist``, ``u_ring_node``,
       spares, top level)
     - 7,015
     - 0.147
     - 0.141
     - 0.143

.. list-table:: Leakage by threshold voltage, mW (run 012)
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Threshold voltage
     - Cells
     - Full load
     - Idle
     - Partial load
   * - RVT
     - 0
     - 0.000
     - 0.000
     - 0.000
   * - LVT
     - 51,867
     - 0.766
     - 0.773
     - 0.769
   * - SLVT
     - 1,535
     - 0.183
     - 0.185
     - 0.185

The sign-off gives ``power_mw=64.294`` over the full-load window, the same
as run 011 (64.29 mW):

.. code-block:: text

    PASS  power        4 of 4 items passed, 600 s
    figures: power_mw=64.294
    SIGNOFF PARTIAL kazoo_dbl (not signed off): 1 passed; not run: lock, design, ...

Register census
---------------

The census traces each register's clock pin through buffers and inverters
to a clock gate or a port. It finds 8,645 registers in 641 banks, of which
8,223 sit behind the 77 gates and 422 have none, the same counts as the
power check's clock walk::

    registers 8645 in 641 banks: gated 8223, ungated 422 (gate 58, input 139, sync 36, cdc 36, ring 20, trunk 133)
    PASS register census: 0 item(s) failed

.. list-table:: Ungated registers of release 1.3
   :header-rows: 1
   :widths: 14 10 10 66

   * - Verdict
     - ``core_clk``
     - ``ring_clk``
     - Banks
   * - gate
     - 12
     - 46
     - ``u_line_buffer.bist_mismatch`` (12), ``u_regs.bist_result`` (14),
       ``u_ring_node`` byte fields and ``ring_out_data`` (4 x 8)
   * - input
     - 139
     - 0
     - ``u_stream_in`` (117), the line timing's input-side counters (22)
   * - sync
     - 18
     - 18
     - Both data synchronizers (24) and the four reset synchronizers (12)
   * - cdc
     - 22
     - 14
     - Handshake and probe bits of ``u_cdc``
   * - ring
     - 0
     - 20
     - Control and status bits of ``u_ring_node`` and ``u_regs``
   * - trunk
     - 133
     - 0
     - Valid, pointer and control bits of the core units, loaded every
       cycle or at most 5 bits wide

The "trunk" banks stop with a gate on the ``core_clk`` trunk at idle. The
"input", "sync" and ``core_clk`` "cdc" banks (179 registers) must stay on
the branch that runs. The census prints all 641 banks with their gate; the
ungated ones are summed up above.

Checks seen to fail
-------------------

- The census on a netlist in which one leaf clock net is renamed to an
  undriven net fails with 25 lines such as ``FAIL u_cdc.bist_ack$_SDFFE_PP0P_:
  clock pin does not reach a clock port (stops at dangling_clock)``, exit 1.
  A netlist cut short fails with ``FAIL netlist: ... no module``.
- Before its list of reasons was complete, the census failed with 42 lines
  such as ``FAIL u_coef_interp.ready: ungated and no reason is listed``.
- A states line whose master is RVT but is counted as LVT, as the unchanged
  ``scripts/power.tcl`` would count it, fails the window with ``... is
  counted as LVT``. This was tried on one edited line of the idle states
  report.

What was not checked
--------------------

- ``scripts/power.py`` now needs the group rows and group column that the
  changed ``scripts/power.tcl`` writes. Run 012 used that change in the
  scratch build only. Until it is in the repository the power check fails
  with ``no row for vt RVT, group register, ...`` and leaves every window
  out.
- The group and Vt readings were compared with run 011's reports. The
  unchanged check was not run again in full.
- The slack figures come from the power check's parasitics without the
  sign-off's derates. The worst setup slack is 44 ps there against 33 ps in
  the sign-off, so each cell's slack is a few picoseconds optimistic.
- The verdicts of the census come from reading the RTL in part. The loads
  of ``u_stream_in``, the line timing's input-side counters,
  ``u_ring_node.field_address`` and ``u_regs.bist_result`` were read. The
  other verdicts follow from bank names and widths, and no enable has been
  written as RTL or simulated.
