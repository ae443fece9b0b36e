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
with their pending bits at 1. ``core_clk`` should run across a ring reset
whenever the grid is written soon after it (Kazoo-DBL interface, section
Resets). In scan shift both ports carry the tester's clock at up to
100 MHz.

Boundary timing is counted from the mean clock arrival at the block's port
registers.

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
   which takes a few cycles of each clock.
2. Run the memory test if wanted (section Test).
3. Load the grid, one ``GRID_WRITE`` a word. A write answered ``BUSY`` is sent
   again. A frame of W x H reads ((H-1) >> SY) + 2 node rows and ((W-1) >>
   SX) + 2 node columns, two words a node.
4. Write every register from 0x04 to 0x17, then ``COMMIT`` and wait until
   ``COMMIT_PENDING`` reads 0.
5. Start the stream with a ``TUSER`` pixel.

A new configuration can be committed at any time. It applies from the next
start of frame. A frame that changes W or H waits at the input until the
previous frame's last output has been issued, which is about 2W cycles after
the previous frame's last pixel, or longer under backpressure.

After a core reset the stream input is ready again within 7 ``ring_clk``
periods plus 4 ``core_clk`` periods (38.6 ns) of ``core_rst_n`` rising,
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

Chroma delay
------------

Chroma bypasses the block and must be delayed by two input line periods plus
16 ``core_clk`` cycles. Luma output (y, x) is never later than that when
``m_axis_tready`` is high and input pixels within a line are at most 4 cycles
apart. It can be earlier, and the join downstream must absorb the lead.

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
freeze (Kazoo-DBL specification, section Floorplan). Stream input pins are on
the west edge and output pins on the east edge, both between y 44.16 and
112.44 um. Clocks, resets, ring and test pins
are on the north edge. Signals use M1 to M7, and M8 and M9 carry the block's
power mesh.

The 24 x 24 um site for the thermal sensor and process monitor is centred 35%
of the width in from the west edge and 40% of the height up from the south.
It holds no block cells and no block wiring on M1 to M4. Block signals on M5
to M7 and the power mesh pass over it. The block reserves no tracks for the
sensor's own connections, which are to be agreed with the chip team.

Test
----

* Scan has 8 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
  ``core_clk`` and chain 7 on ``ring_clk``.
* ``test_mode`` is 1 throughout the scan test. ``scan_en`` is 1 to shift and 0
  to capture. In functional use both are tied to 0.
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
is 3% at 1.25 times full-load power. Static drop adds along the supply path,
so the chip's drop from its supply to the block's bumps comes on top, and the
chip budgets its own share against the total.

The block's analysis assumes bumps on a 50 um grid with its origin 25 um in
from the block's south-west corner, VDD and VSS in a checkerboard with VDD at
(25, 25), and a 16 um square pad on each bump. The chip's bump map over the
block must keep that alignment, or the block's IR analysis is run again with
the real bump positions.
