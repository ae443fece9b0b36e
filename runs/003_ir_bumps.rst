Run 003: static IR drop fed from the bumps
==========================================

The first whole sign-off (run 002) fed the supply over every M9 pin and read
0.95%. The specification's analysis feeds each net only through the M9
straps of that net under the 16 um pads of its bumps (50 um pitch, VDD and VSS
in a checkerboard, the bump at (25, 25) VDD), so the sign-off configuration
was given those feed points and the SRAM power scaled by the enable duty that
the duty probes counted in the workload's full-rate window (12.51% on the
busiest line-buffer macro, 14.06% on each grid macro).

Each run below is ``signoff run signoff/kazoo_dbl.toml --only power,ir,grid``
on a routed design whose signal wiring is that of commit 0bd0ce1; only the M8
and M9 straps differ.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - Power (mW)
     - VDD drop
     - VSS drop
     - Verdict
   * - 1.6 um every 10 um
     - 66.2
     - 2.78% (17.5 mV)
     - 2.47% (15.5 mV)
     - FAIL ir
   * - 1.4 um every 5 um, M9 offset 2.67 um
     - 66.2
     - 1.50% (9.4 mV)
     - 2.07% (13.0 mV)
     - pass

Cause and fix
-------------

Both nets peak at line-buffer macros: VDD at ``g_bank[1].g_slice[0]``
(83.6, 133.3 um) and VSS at the north-west macro ``g_bank[0].g_slice[0]``
(9.4, 133.7 um), which has no VSS pad within about 60 um. Summing the
per-segment currents of the run showed M8 and M9 carrying about three quarters
of the resistive loss (M8 0.58 mW, M9 0.39 mW), M6 14%, and M5 and M7 the
rest. At a 10 um pitch a VDD pad covered a single M9 strap. Straps of 1.4 um
every 5 um (the DRC deck wants 1 um between long M8 or M9 edges and M8 at
most 2 um wide), with the M9 offset chosen so that VDD straps stand 1.25 um
west of each bump column and VSS straps 1.25 um east, put three straps of each
net under every pad. A thinner M9 at 2.5 um gave 1.86% on VSS but broke
M9.S.8 in 640 places, which the command counts among the rules that stock
blocks break; that variant was not taken.

At 1.25 times full load the chosen grid gives 1.87% on VDD and 2.59% on VSS,
under the 3% of the requirement. The map (``runs/003_ir_map.png``, drawn by
``scripts/ir_map.py`` from the sign-off run's voltage files, scaled by 1.25)
shows the drop over the die.

The routing and DRC checks passed on the new grid, and the router reported no
violation and no overflow. Signal routing was byte for byte that of the
earlier layout.

Not checked
-----------

- Timing, parasitics and LVS were not run on this trial layout; the next
  whole sign-off covers the grid as committed.
- The macros' power is what their timing views charge (about 2.96 mW each
  for the clock pin on every cycle, whatever the enable) plus the duty-scaled
  figure of the specification, so 47.3 of the 66.2 mW are SRAM power. The
  specification's model alone would give about 3.8 mW, so the drop is a
  pessimistic estimate. Both views are typical only.
- VSS keeps about 0.33 points of margin. Denser M7 straps over the macros
  are the next step if it shrinks.
