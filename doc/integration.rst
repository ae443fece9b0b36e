Kazoo-DBL integration notes
===========================

The chip carries two copies of ``kazoo_dbl``, one in each ISP pixel pipe. Each
copy sits between an upstream stage that abuts its west edge and a downstream
stage across a channel on its east edge, and joins the chip's register ring
on its north edge. These notes give what the chip team needs beyond the
Kazoo-DBL interface, which specifies the ports and registers.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Port
     - Frequency
     - Notes
   * - ``core_clk``
     - 1.1 GHz at most
     - The pixel clock of the pipe
   * - ``ring_clk``
     - 200 MHz at most
     - The register ring's clock, shared by every node of the ring

The two clocks are asynchronous and need no ratio or phase relation. Every
crossing inside the block is a four-phase handshake, so either clock may be
slowed. A clock must run for its domain to enter or leave reset, and the
ring side re-sends the configuration after a core reset only while
``ring_clk`` runs. While ``core_clk`` is stopped, requests from the ring wait
with their pending bits at 1. After a reset of either domain, ``COMMIT`` and
``GRID_WRITE`` are answered ``BUSY`` until ``core_clk`` runs and the core has
answered the probes, so a stopped ``core_clk`` needs no rule of its own
across a ring reset (Kazoo-DBL interface, section Resets). In scan shift both ports carry the tester's clock at up to
100 MHz.

Boundary timing is counted from the mean clock arrival at the block's port
registers. That arrival is the reference to balance against at the top. The
clock insertion delays of release 1.5 (run 014) are below: the reference
from the hand-off SDC, and the earliest and latest register or macro from
the comparison of the timing models with the block (``compare.txt`` in the
views folder). Releases 1.4 and 1.5 build a new tree, with a clock gate at
the root of ``core_clk``, so the chip must balance its clocks to these
arrivals.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Corner
     - Mean register arrival, the budgets' reference
     - Earliest to latest register
   * - ``core_clk``
     - SS
     - 295.2 ps
     - 267.5 to 341.6 ps
   * - ``core_clk``
     - FF
     - 173.0 ps
     - 156.6 to 198.0 ps
   * - ``ring_clk``
     - SS
     - 224.5 ps
     - 215.8 to 264.4 ps
   * - ``ring_clk``
     - FF
     - 142.0 ps
     - 132.5 to 159.7 ps

Release 1.4's reference arrivals were 264.9 ps (``core_clk``) and 186.1 ps
(``ring_clk``) at SS (run 013).

The block's hold slack at FF is +9.4 ps in every mode (run 014). Flat
timing of two copies has read hold 4 to 6 ps worse inside a block than the
block alone, so the chip should keep its own clock skew between the two
copies' ports within that margin.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Ports
     - External delay, each way
     - Driver
     - Load
   * - ``s_axis_*``
     - 365 ps (abutting stage)
     - ``BUFx4_ASAP7_75t_L``
     - 2 fF
   * - ``m_axis_*``
     - 455 ps (across the channel)
     - ``BUFx4_ASAP7_75t_L``
     - 8 fF
   * - ``ring_in_*``, ``ring_out_*``
     - 2.25 ns
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF

Resets and sequencing
---------------------

``core_rst_n`` and ``ring_rst_n`` may be asserted and released in any order and
at any time, each alone. Any low pulse is a reset, so both ports must be free
of glitches. The rules for what each reset keeps and clears are in the
Kazoo-DBL interface, section Resets.

Bring-up:

1. Assert both resets with both clocks running, then release them. Requests
   are sent to the core once each side has answered the other's probes,
   at most 24 ``ring_clk`` plus 24 ``core_clk`` periods after the last
   domain to be reset leaves reset (142 ns at 5 ns and 909 ps).
2. Run the memory test if wanted (section Test).
3. Load the grid, one ``GRID_WRITE`` a word. A write answered ``BUSY`` is sent
   again. A frame of W x H reads ((H-1) >> SY) + 2 node rows and ((W-1) >>
   SX) + 2 node columns, two words a node.
4. Write every register from 0x04 to 0x17, then ``COMMIT`` and wait until
   ``COMMIT_PENDING`` reads 0.
5. Start the stream with a ``TUSER`` pixel.

A new configuration can be committed at any time. It applies from the next
start of frame. A frame that changes W or H waits at the input until the
previous frame's last output has been issued, at most 2W + 8 cycles after
the previous frame's last pixel with ``m_axis_tready`` high, or longer under
backpressure.

After a core reset the stream input is ready again at most 7 ``ring_clk``
periods plus 7 ``core_clk`` periods after ``core_rst_n`` rises (41.4 ns at 5 ns
and 909 ps),
provided that the ring domain holds a committed set and that neither domain
was reset in about the 15 ``ring_clk`` cycles before this reset.

A core reset alone cuts the luma frame in flight. The downstream stage must
accept a frame that ends early, and the chroma delay should be cleared with
the same reset so that luma and chroma restart together at the next
``TUSER``. After a ring reset alone ``CONFIGURED`` is 0, so a ``COMMIT``
should follow, or a later core reset will hold the stream until one does.

Ring addressing
---------------

A copy is addressed by the number of ring nodes between the ring master and
itself, sent as byte 0 (HOP) of every frame. If the two copies follow each
other directly, the first one on the ring is HOP 0 and the second HOP 1.
Other nodes of the ring in front of them add to both numbers. Each copy adds
one ``ring_clk`` cycle to the ring's latency, and a frame comes back to the
master with HOP reduced by the number of nodes on the ring.

The two copies are joined by wiring ``ring_out_data`` and ``ring_out_valid``
of the first copy straight to ``ring_in_data`` and ``ring_in_valid`` of the
second. Both copies take the same ``ring_clk`` and ``ring_rst_n``. The ring
ports of each copy have 2.25 ns each way, so a direct join between abutting
copies needs no retiming, while a longer run across the chip should get a
register stage of the ring's own.

Chroma delay
------------

Chroma bypasses the block and must be delayed by two input line periods plus
16 ``core_clk`` cycles. Luma output (y, x) is never later than that when
``m_axis_tready`` is high, input pixels within a line are at most 4 cycles
apart and every line has the same pixel timing. It can be earlier, and the join downstream must absorb the lead.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Luma lead over chroma, in cycles
     - Full load (1 pixel a cycle)
     - Partial load (1 in 4)
   * - Rows 0 to H-3
     - 6
     - at most 6
   * - Row H-2
     - hb + 6
     - up to 3W + hb + 6
   * - Row H-1
     - 2 hb + 6
     - up to 6W + 2 hb + 6

Here hb is the horizontal blank in cycles. The last two rows lead because
they are issued at full speed as soon as the frame's last pixel has arrived.
The join may hold ``m_axis_tready`` low until the chroma is there. The block
loses nothing, and its 16-entry FIFO absorbs a hold of up to 6 cycles at full
rate without slowing the input. Longer holds, which the last two rows
cause, may in turn hold ``s_axis_tready`` low for the next frame, so a join
buffer sized for the lead keeps the input free. Input slower than one pixel
in four cycles breaks the bound, because output (y, x) cannot leave before
input (y+2, x+2) has arrived.

Floorplan
---------

The block is a 3:2 landscape rectangle of 234.90 x 156.60 um, fixed at RTL
freeze (Kazoo-DBL specification, section Floorplan). Signals use M1 to M7,
and M8 and M9 carry the block's power mesh. The pins lie as follows, with
positions measured from the block's south-west corner:

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``s_axis_tdata[15:0]``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - West
     - M4
     - y 44.17 to 79.12 um
   * - ``m_axis_tdata[15:0]``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - East
     - M4
     - y 78.64 to 112.43 um
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_*``, ``ring_out_*``, ``scan_en``, ``test_mode``
     - North
     - M5
     - x 139.40 to 141.71 um
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - North
     - M5
     - x 32.08 to 223.79 um, each beside the start or end of its chain

The exact pin shapes are in the LEF abstract (section Views).

The 24 x 24 um site for the thermal sensor and process monitor is centred 35%
of the width in from the west edge and 40% of the height up from the south.
Widened to whole rows and sites, it runs from (70.20, 50.49) to (94.23, 74.79)
um. The chip may place there one cell of that size or less, with its own
wiring on M1 to M4. The block holds no cells, no rails and no wiring on M1
to M4 inside it, and its rails end 0.54 um short of its sides, so the cell
needs no spacing of its own from the block beyond the kit's rules.

The block routes over the site on M5 to M7 (the window-to-multiplier buses
among them) and runs its power straps there: VDD and VSS on M5 every 5.4 um
and on M6 every 5.4 um, and the M7, M8 and M9 mesh. The LEF abstract
therefore obstructs M5 to M7 over the site. The block reserves no tracks
and gives no pins for the cell's supply or signals. The cell's supply can
come from the M5 straps above it through V4, and its signals need tracks on
M5 to M7 through the block. Both must be agreed with the chip team and
need a new layout run of the block, which would then expose those straps
and tracks in its abstract.

Test
----

* Scan has 8 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
  ``core_clk``, with 1,149 or 1,150 flops, and chain 7 is on ``ring_clk`` with
  595 flops (run 013). The spare registers are on no chain. ASAP7's scan flop has only an inverted
  output, so a chain may invert between its ends. The flop order is written
  by the layout flow with each build.
* The two copies' chains can run side by side (16 tester channels) or be
  joined, ``scan_out[i]`` of one copy to ``scan_in[i]`` of the other. No
  chain ends on a lockup latch, so a joined chain needs one at the join
  whenever the two copies' clocks can differ in shift, which is always the
  case for chains 0 to 6 when each pipe has its own ``core_clk``.
* ``test_mode`` is 1 throughout the scan test. ``scan_en`` is 1 to shift and 0
  to capture. In functional use both are tied to 0.
* After a scan test both domains are reset, and every register without a
  reset (Kazoo-DBL interface, section Registers) holds what the shift left
  in it, so software programs the configuration again before its
  ``COMMIT``, as after power-up.
* With ``test_mode`` at 1 the reset ports act on their domains directly, and
  every SRAM is held disabled, so the SRAM read registers capture unknown
  data and the test program must treat them as unknown. The 8 catch flops of
  the reset synchronizers are not in any chain.
* The SRAMs are covered by the memory test instead. Write 1 to
  ``CONTROL.BIST_START``, wait for ``BIST_DONE``, and read ``BIST_RESULT``
  (one bit a macro). The test waits for the frame in flight and holds the
  next start of frame for about 2,570 ``core_clk`` cycles, so it is run with
  the stream stopped.
* The test overwrites the line buffer and the grid. The grid must be loaded
  again after it, before the next frame.

Power and IR
------------

The block's static drop is at most 2.4% a rail at the workload's power, which
is 3% at 1.25 times full-load power. For release 1.1, run 005 measured
1.48% on VDD and 2.06% on VSS at the workload's power, and 1.85% and 2.57%
at 1.25 times full load. Releases 1.2 to 1.4 have the same grid and bumps,
and their figures are given by their sign-offs (runs 009, 011 and 013). Static drop adds along the supply
path, so the chip's drop from its supply to the block's bumps comes on top,
and the chip budgets its own share against the total.

The block's analysis assumes bumps on a 50 um grid with its origin 25 um in
from the block's south-west corner, VDD and VSS in a checkerboard with VDD at
(25, 25), and a 16 um square pad on each bump. Only bumps whose pad lies
wholly over the block count, which leaves 8 VDD and 7 VSS bumps. The M9
straps run north to south, VDD every 5 um from x = 3.75 um and VSS every
5 um from x = 1.25 um, 1.4 um wide, so each pad covers three straps of its
net:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Net
     - Bumps (x, y in um)
     - M9 straps fed (x in um)
   * - VDD
     - (25, 25), (125, 25), (225, 25), (75, 75), (175, 75), (25, 125),
       (125, 125), (225, 125)
     - The bump's x less 6.25, less 1.25 and plus 3.75
   * - VSS
     - (75, 25), (175, 25), (25, 75), (125, 75), (225, 75), (75, 125),
       (175, 125)
     - The bump's x less 3.75, plus 1.25 and plus 6.25

The chip's bump map over the block must keep that alignment, or the block's
IR analysis is run again with the real bump positions.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/kazoo_dbl/views``, and reads each one back. The LEF abstract and the
two Liberty models are also kept in the repository under ``views/``, and the
sign-off holds them equal to the ones just built.

Release 1.5 is a new base layout, all layers, of release 1.4 with three
RTL fixes and one constraint fix. For the chip this means:

* Masks. Every layer is new, front end included. The GDS replaces release
  1.4's.
* Pins. Nothing changes: the sign-off holds the LEF abstract equal to
  release 1.1's.
* Views. The Liberty models, the netlists, the SPEF and the GDS are new,
  and the clock insertion delays of section Clocks moved with the new tree.
  The hand-off SDC no longer holds ``u_mbist`` ``bist_select`` by case
  analysis, so the chip's flat timing times the SRAM port muxes on both
  legs at the core period.
* Function and software. A ``TUSER`` pixel that is parked keeps the set in
  force at its transfer, and ``COMMIT_PENDING`` stays 1 until it has started
  its frame. A ring frame whose RESP byte is sampled at the first
  ``ring_clk`` edge in reset has no effect (Kazoo-DBL interface, sections
  Configuration and Resets).
* Power. Standard-cell power at SS on the workload is 16.599 mW at full
  load, 0.975 mW at idle and 5.992 mW at partial load (run 014).

Release 1.4 is a new base layout, all layers, of release 1.3's function,
which recovers power. For the chip this means:

* Masks. Every layer is new, front end included. The GDS replaces release
  1.3's.
* Pins. Nothing changes: the sign-off holds the LEF abstract equal to
  release 1.1's, and the outline, keep-out and pin plan are release 1.3's.
* Views. The Liberty models (power and timing), the netlists, the SPEF and
  the GDS are new. The netlists now hold RVT cells besides LVT and SLVT, so
  flat timing, power and gate-level simulation at the top must read the
  kit's RVT views too. The clock tree is new, with a clock gate at the root
  of ``core_clk``, and the clock insertion delays of section Clocks moved
  with it.
* Power. Standard-cell power at SS on the workload is 16.638 mW at full
  load, 0.997 mW at idle and 6.013 mW at partial load (run 013), against
  17.197, 2.226 and 6.368 mW in release 1.3. Leakage is 0.56 mW in every
  window. The trunk gate stops most of the block's clock at idle, so the
  block's current steps up when the first pixel after a blank opens it, two
  ``core_clk`` edges after the handshake.
* Spares. The 928 spare cells of release 1.2's plan were placed again on
  the same grid, all LVT and none in use (Kazoo-DBL specification, section
  Spare cells). Release 1.3's fix is now part of
  the RTL, so no spare carries it.
* Function and software. Nothing changes at the ports. Between ring frames
  ``ring_out_data`` now holds the last byte sent instead of following
  ``ring_in_data``; the Kazoo-DBL interface gives it a meaning only while
  ``ring_out_valid`` is 1.
* Test. Every new clock gate takes ``scan_en`` as its test enable, so shift
  is unchanged. The trunk gate also opens while the core reset is low, so a
  reset in ``test_mode`` of a single ``core_clk`` edge still reaches every
  register behind it (Kazoo-DBL design review, R6-2).

Release 1.3 is a metal-only change of the release 1.2 base. It fixes the
grid cleared by a memory test that the core took before a ring reset
(Kazoo-DBL design review, R3-5) with one spare AND3 of group g44, which
holds grid writes while a test is requested. For the chip this means:

* Masks. Only metal and via layers change: M2 to M5 and V1 to V4. Every
  front-end layer, M1 and V0 are release 1.2's, so the base wafers of
  release 1.2 take the change. The mask-change list, from a layer-by-layer
  XOR of the two GDS files, is in the run record of release 1.3 in runs/.
* Pins. Nothing changes: the sign-off holds the LEF abstract equal to
  release 1.2's, which is release 1.1's.
* Views. The Liberty models, the netlists, the SPEF and the GDS are new and
  replace release 1.2's. The cells, their places and the clock tree are
  release 1.2's, so the clock insertion delays of section Clocks stand.
* Software. A ``GRID_WRITE`` taken by the core while a test is requested
  or running is written after the test, and ``GRID_PENDING`` stays 1 until
  then, so the next ``GRID_WRITE`` is answered ``BUSY`` for up to the rest
  of the frame in flight and about 2,570 ``core_clk`` cycles of the test.
  Software repeats a ``BUSY`` write as before, and need not wait for
  ``BIST_DONE`` after a ring reset (Kazoo-DBL interface, section Memory
  test).

Release 1.2 is a new base layout of release 1.1's function with spare cells
(Kazoo-DBL specification, section Spare cells). Nothing changes at the pins:
the ports, pin shapes, pin order and outline are release 1.1's, and the
sign-off holds the new LEF abstract equal to release 1.1's. The Liberty
models, the netlists, the SPEF and the GDS are new, and the chip's flat
timing and IR analysis take them in place of release 1.1's. The clock
insertion delays (section Clocks) moved with the new clock tree.
The function at the ports is release 1.1's, and 928 spare cells inside the
block are there for a later metal fix.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - ``kazoo_dbl.gds``
     - The merged layout that the sign-off read, for the chip's GDS
   * - ``kazoo_dbl.lef``
     - Placement and routing at the top: outline, signal pins, obstruction on
       M1 to M7 but M1 to M4 over the keep-out, and the M8 and M9 straps as
       VDD and VSS pins
   * - ``kazoo_dbl_SS.lib``, ``kazoo_dbl_FF.lib``
     - Timing at the top, one corner a file. Each was written in a session
       with that corner alone and without a driver on the clock ports. The
       models carry the block's derates in their setup and hold checks but
       not in clock-to-output or clock insertion, so the chip applies its
       5% cell derates to the block instance as to its own cells.
   * - ``kazoo_dbl.v``, ``kazoo_dbl.pg.v``
     - The final netlist without fill, without and with supply pins, for
       flat timing, equivalence and gate-level simulation
   * - ``kazoo_dbl_SS.spef``, ``kazoo_dbl_FF.spef``
     - Parasitics from the sign-off's extraction, for flat timing of the two
       copies
   * - ``kazoo_dbl_func.sdc``, ``kazoo_dbl_shift.sdc``, ``kazoo_dbl_bist.sdc``
     - The block's constraints for each mode, standing alone. Port budgets
       are written against the measured reference arrival, so each file must
       be read with ``sdc_corner`` set to ``SS`` or ``FF``

The models agree with the block's own timing within 2.9 ps on input setup
and hold, clock-to-output and clock insertion (run 009, ``compare.txt`` in
the views folder). They leave out the clock-crossing limits that the SDC
sets with ``-to``, so the crossings are judged in flat timing only.
