Run 001: first routed layout
============================

This is the first run of the layout flow from the synthesized netlist to GDS,
through the stages added after detailed placement: clock tree with timing
repair at both corners, global route with repair, detailed route, fill and
the GDS merge. The netlist was synthesized from the RTL of commit f0b6cd1
(``build/kazoo_dbl/1_synth.v``, sha256 ``ecdc2c46...``, written 20 December
06:33 UTC). The stage figures come from ``flow/report.tcl``, which times each
saved database in the ``func`` mode in a fresh session for each corner:
setup at SS and hold at FF. Cells exclude fill, and utilization counts cells
with taps plus the macros over the core.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (s)
     - Setup WNS / TNS, SS (ps)
     - Hold WNS, FF (ps)
     - Overflow
     - Router DRC
     - Cells without taps
     - Utilization (%)
   * - Detailed placement
     - 5
     - -30.6 / -311.2 (ideal clocks)
     - not timed
     - 1 (no adjustment)
     - 
     - 44,577
     - 51.91
   * - Clock tree and repair
     - 38
     - +28.6 / 0.0
     - +10.0
     - 
     - 
     - 48,903
     - 53.16
   * - Global route and repair
     - 20
     - +22.3 / 0.0
     - +9.9
     - 0
     - 
     - 50,323
     - 53.52
   * - Detailed route
     - 19
     - +43.4 / 0.0
     - +6.1
     - 
     - 0
     - 50,323
     - 53.52
   * - Fill and final database
     - 5
     - +43.4 / 0.0
     - +6.1
     - 
     - 0 (after fill)
     - 50,323
     - 53.52

The stages ran with 4 threads. Placement figures are read with ideal clocks
and every mode at once, the others with the tree propagated. The stages up to
detailed placement took 21 s together, and the GDS merge 57 s. The clock tree
and global route figures were read from databases of the same scripts a few
minutes before the last pass of the chain, which an edit of the filler list
in the settings set off, and the routed figures from that last pass. Two
passes of the whole chain on the next netlist gave byte-identical databases
and DEF at every stage, so the flow repeats with the thread count pinned.

The sign-off command was then run on the final DEF::

    signoff run signoff/kazoo_dbl.toml -j 4 --only slack,electrical,clocks --out build/pd/signoff_timing

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 708 s
    PASS  slack        63 of 63 items passed, 710 s
    PASS  clocks       24 of 24 items passed, 1304 s
    figures: period_ns=0.909 setup_slack_ns=0.053434 hold_slack_ns=0.006076

It found no failing item. Clock latency at SS was 222 ps, skew 54.7 ps, the
spread of the port registers 11.4 ps and the worst clock slew 51.7 ps. Paths
through the SRAMs are estimates, because their views are typical only. The
run took 22 minutes.

Worst paths
-----------

- Setup at SS, ``func``: ``u_noise_ctrl.sum_e1[2]`` to ``u_noise_ctrl.variance_e2[21]``,
  +53.4 ps at sign-off (+43.4 ps to ``variance_e2[24]`` by the flow's own
  extraction). The variance adder of the noise stage holds the next four
  paths as well.
- Hold at FF: ``u_coef_interp.g_store[1].g_slot[0].g_tap[0].error[9]`` to
  ``u_coef_interp.g_store[6].g_slot[1].g_tap[0].error[9]``, +6.1 ps, the same in
  ``shift`` and ``bist``.
- Hold at SS: ``u_coef_interp.g_store[4].g_tap[0].line_value[4]`` to
  ``u_coef_interp.slot_write[7]``, +16.2 ps.

Clock tree
----------

The SRAM clock pins are taken off before the tree is built and hung on the
register tree after it, rather than left to a macro tree of their own. Hung
straight on the nearest register leaf, the SRAMs of banks 2 and 3 sat in
pairs on leaves up to 71 um away, and their clock arrived up to 350 ps
against about 231 ps at the registers. Each SRAM now gets its own BUFx4 at its pin, fed
from the net above the nearest leaf, and the buffer moves up the tree while
that brings the SRAM nearer the mean register arrival. The hold margin was
lowered from 15 to 10 ps in the same step, so the two changes are not
separated in the hold buffer counts.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - SRAM arrival, SS (ps)
     - Hold margin (ps)
     - Hold buffers at the clock tree stage
   * - On the nearest register leaf net
     - up to 350
     - 15
     - 7,620
   * - Own buffer, on the net feeding that leaf
     - 254 to 284
     - 10
     - 4,501
   * - Own buffer, moved up while nearer
     - 203 to 254
     - 10
     - 4,295

Ten gated clocks of 8 to 32 registers were left without a tree by the tree
builder and got one buffer each. Every register clock pin is then driven by
a tree buffer, and ``scan_en`` reaches its scan flops and clock gates
through 194 buffered nets of at most 66 loads.

Global route
------------

With layer adjustments of 0.50, 0.30, 0.25, 0.20, 0.15 and 0.10 on M2 to M7,
one gcell edge on the north side of the keep-out (71.3, 78.1 um) stayed one
track over, among the window's horizontal nets that go round the keep-out.
Lowering the upper layers to 0.10 on M5 and 0.05 on M6 and M7, where use
was 10 to 25%, left no overflow. The tightest area was then west of the
keep-out at 104% of what detailed routing can fill, and the router closed
with no violation.

Not checked
-----------

- The sign-off checks of placement, routing, antenna, grid, IR, drc and lvs
  were not run, nor equivalence of the final netlist against the RTL.
- The antenna check of the flow finds nothing by construction, because the
  kit's LEF has no antenna rules. The SRAMs have no GDS and stay empty cells.
- The pin copy from datatype 16 to 20 is a sky130 step and was not done: the
  ASAP7 layer map puts the DEF pins on datatype 251, as the cells' own pins.
- Another build replaced ``6_final.def`` while the sign-off run was going.
  The run had read the DEF of this run at its start (456,192 components, as
  written here), but its ``report.json`` lists the hashes of the newer files
  (netlist ``4ec03e6e...``, DEF ``01cecd88...``), which it takes at the end.

The picture is of a rebuild of the same scripts on the next netlist
(``4ec03e6e...``, which synthesis gives from the RTL of commit 4ba4ce8),
drawn by ``make route-image LAYOUT_IMAGE_WIDTH=560``. The DEF of this run was
replaced before it could be drawn at that size. The rebuild routed
with no overflow and no router violation, at +22.7 ps setup (SS) and +7.9 ps
hold (FF) with 50,114 cells and 53.45% utilization. The same sign-off subset
on it (``build/pd/signoff_timing_rebuild``) passed slack, electrical and
clocks, with +35.1 ps setup, +8.7 ps hold, 20.7 ps port register spread and
54.5 ps worst clock slew.

Next
----

- Run the sign-off routing, placement, antenna, drc and lvs checks and the
  equivalence check on the final netlist.
- 5,596 of the rebuild's cells are hold buffers: 3,898 in front of scan
  inputs, 1,335 in front of data inputs and 139 in front of SRAM inputs. A
  smaller hold margin at the clock tree stage, with the repair at global
  route left to catch what extraction adds, should be judged at global
  route.
- Hold at FF is 6.1 ps. It should be watched as the RTL changes, and the
  margin raised again if it falls under the hold uncertainty.
