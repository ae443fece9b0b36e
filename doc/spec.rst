Kazoo-DBL specification
=======================

Kazoo-DBL removes spatially varying lens blur from the luma of one ISP pixel
pipe. Each output pixel is a weighted sum of the 5x5 input pixels around it,
with weights that change smoothly across the frame. The weights are
interpolated from a grid of inverse kernels that is solved offline for each
camera module from chart captures and loaded over the register ring. Because
the kernels are measured, they carry the decentering and assembly asymmetry
that a radial lens model misses. A noise stage then keeps the filter from
sharpening flat, noisy areas and pulls the result back toward the input at
strong edges.

The block is one flat hardened level, ``kazoo_dbl``, in ASAP7. It runs at
1.1 GHz (909 ps) and takes one pixel per cycle, which is 1.1 Gpixel/s and
covers 4K at 120 frames/s. It holds about 50,000 placed cells and 14 SRAM
macros. The chip carries two copies, one per pixel pipe. Chroma does not pass
through the block. It is delayed outside by a fixed amount, and the luma
latency must never exceed that delay.

This document is the plan of the block: its units, budgets, floorplan and
clocking. Ports, registers, frame formats, reset behaviour and the exact
arithmetic are specified in the Kazoo-DBL interface, and the chip-level rules
in the Kazoo-DBL integration notes. A figure here is derived from the plan's
unit estimates unless the run that measured it is named. RTL freeze is
declared (section RTL freeze), and the outline is fixed from the first routed
designs (section Floorplan). Each run that measures a figure is recorded in
runs/.

Data flow
---------

Pixels enter on the west edge, pass through the line buffer and the 5x5
window, are multiplied by 25 interpolated coefficients and summed, are cored
and blended, and leave on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Instance
     - Module
     - Function
   * - ``u_stream_in``
     - ``kdb_stream_in``
     - AXI4-Stream input register, x and y counters, frame checks, fill and drop
   * - ``u_line_timing``
     - ``kdb_line_timing``
     - Output position, issue of one position a cycle, input hold
   * - ``u_line_buffer``
     - ``kdb_line_buffer``
     - Four stored rows in twelve 256x64 macros, BIST port mux
   * - ``u_window``
     - ``kdb_window``
     - 5x5 pixel registers with edge replication
   * - ``u_grid_store``
     - ``kdb_grid_store``
     - Grid nodes in two 256x128 macros, grid writes, BIST port mux
   * - ``u_coef_interp``
     - ``kdb_coef_interp``
     - 25 coefficients a pixel, stepped by one 16-bit add
   * - ``u_mult_array``
     - ``kdb_mult_array``
     - 25 products, one carry-save tree, rounding and clamp
   * - ``u_noise_ctrl``
     - ``kdb_noise_ctrl``
     - 3x3 statistics, coring, edge measure and blend
   * - ``u_stream_out``
     - ``kdb_stream_out``
     - 16-entry output FIFO and AXI4-Stream output
   * - ``u_ring_node``
     - ``kdb_ring_node``
     - Ring frame parser and byte forwarding, on ``ring_clk``
   * - ``u_regs``
     - ``kdb_regs``
     - Register file, committed configuration, staged grid word
   * - ``u_cdc``
     - ``kdb_cdc``
     - Ring to core crossings, staged set and pending bank
   * - ``u_mbist``
     - ``kdb_mbist``
     - March C- test of all 14 macros at core speed
   * - ``u_core_rst_sync`` and three more
     - ``kdb_reset_sync``
     - Each reset caught in its own domain and in the other one

Only the wrappers ``kdb_sram_256x64``, ``kdb_sram_256x128``,
``kdb_clock_gate``, ``kdb_sync`` and ``kdb_reset_sync`` instantiate kit cells
or macros.

Line buffer
  Four rows are stored in four banks of three ``fakeram_256x64`` macros. A bank
  word is 192 bits and holds four columns of four rows of 12-bit pixels.
  Column group ``g = x / 4`` lives in bank ``g mod 4`` at address ``g / 4``, so
  4,096 columns fill the 1,024 words exactly. The macros have no write mask,
  so the input side reads a group's word and writes it back with the oldest
  row replaced by the new one. The output side reads the words that the
  window needs, and in steady streaming the input's read serves both sides.

  A line is written to row slot r mod 4, where r is the running row count,
  carried from frame to frame, and not y. The two trailing rows of a frame
  are then rows r0 - 2 and r0 - 1 and pair with input rows r0 and r0 + 1 of
  the next frame just as in streaming. With y mod 4, row 0 of the next frame
  would overwrite a row that the trailing rows still need whenever H is not a
  multiple of 4.

Window
  The window registers shift, and the line buffer is read, at the output
  position kept by ``u_line_timing``, not at the input. The two trailing
  columns of a line and the two trailing rows of a frame therefore run with
  no input behind them. Replication muxes supply rows -2, -1, H and H+1 and
  columns -2, -1, W and W+1. The live pixel (y+2, x+2) comes straight from
  the input register.

Field grid and interpolator
  Up to 17 x 13 nodes of 25 signed 10-bit coefficients are held in two
  ``fakeram_256x128`` macros, even node rows in one and odd node rows in the
  other. A node takes two words, so the even macro uses 7 x 17 x 2 = 238 words
  and the odd one 6 x 17 x 2 = 204. Node spacing is 2^SX by 2^SY pixels, SX and
  SY from 4 to 8. At each node column the interpolator reads two words from
  each macro, blends the two node rows for the current line and derives 25
  per-pixel increments. Each pixel then steps all 25 coefficients by one
  16-bit add, which with its register takes exactly one cycle because every
  pixel's coefficients follow from the last. A 16-bit accumulator keeps only
  6 fraction bits below a 10-bit coefficient, so a truncated increment would
  drift by up to 4 LSB within a segment at spacing 256. The increments are
  therefore rounded, and every 16 pixels the accumulators reload an exact
  value. The error is then at most 1/8 LSB against exact bilinear
  interpolation.

Multiply array
  25 products of a 12-bit pixel and a 12-bit signed coefficient feed one
  carry-save tree, followed by rounding and a clamp to 12 bits. The tap count
  is the parameter ``TAPS``, 25 or 21 (corners dropped). We plan 25.

Noise control
  The 3x3 local mean and variance of the input decide whether the detail
  (filtered minus input) is cored to zero, against a noise estimate that is a
  programmed offset plus a programmed slope times the local mean. An edge
  measure indexes a 16-entry table of blend weights that pulls the result
  back toward the input.

Output and credits
  The datapath never stalls. Every output position, from a real input or a
  trailing one, takes one FIFO credit when it is issued, so backpressure on
  the east edge stops the output position and not a pipeline-wide enable.
  The FIFO head is the output register.

Line timing
  An output position is issued when the input it needs has arrived (or is
  replicated) and a credit is free. The input is held off only when its next
  word write would overwrite a row that a pending output still needs, which
  can happen only after the output has been held by backpressure.

Control
  The register ring node runs on ``ring_clk``. The register file, the
  committed configuration and the staged grid word stay in that domain. Every
  crossing into the core is a four-phase request and acknowledge through
  ``kdb_sync``, with the data held in registers that have no reset. After a
  reset each side waits for a probe of the other side to be answered before
  it raises a request. Until the core has answered, the ring side also
  refuses ``COMMIT`` and ``GRID_WRITE``, so the committed set and the staged
  word hold while the core can still take a request that the reset withdrew
  (release 1.1). The core copies a grid word and its address when it
  takes the request, so a ring reset cannot tear a write in progress. The
  grid store holds that write while the memory test is requested or running,
  so the test does not clear a word sent after its ``BIST_START``, also
  across a ring reset (release 1.3, with one open case given in section
  Verification). The configuration passes from the working
  registers to a committed copy (ring), a staged set (core) and a pending
  bank loaded at the input's start of frame, from which each pipeline stage
  loads its own copy as the frame reaches it. The core takes no ``COMMIT``
  from the transfer of a ``TUSER`` pixel until that pixel has entered, so a
  parked frame keeps the set in force at its transfer. The ring node acts on
  no byte, and the core takes no request, at an edge at which its domain's
  registered reset is low. Kazoo-DBL interface, section Configuration, gives
  the rules.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Contents
   * - ``core_clk``
     - 0.909 ns
     - Pixel path, datapath, memories, BIST, core side of the crossings
   * - ``ring_clk``
     - 5.0 ns
     - Ring node, registers, committed copy, staged grid word, ring side of the crossings

The two clocks are asynchronous. In the ``shift`` mode both ports carry the
tester's 10 ns scan clock.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``core_clk`` 0.909 ns, ``ring_clk`` 5.0 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - both 10.0 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``bist``
     - as ``func``
     - as ``func``

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. Uncertainty
is 27 ps for setup and 8 ps for hold in every mode. Derates are 5% early and
late on cells and nets, and 10% on the SRAMs, whose timing views are typical
only. Timing through the SRAMs is therefore an estimate.

Timing exceptions, each with its reason in the constraints:

* Crossings between ``core_clk`` and ``ring_clk`` keep a bound of one core
  period (``set_max_delay -ignore_clock_latency 0.909`` with
  ``set_false_path -hold``). The data behind every request is held from
  before the request rises until the acknowledge falls, and the receiver
  samples it at least two of its own cycles after the request, so one core
  period leaves a full cycle of margin at the faster side.
* The reset ports are asynchronous inputs to the reset synchronizers and get
  the same bound. Their release is retimed by two flops, and the third flop
  that drives the domain is an ordinary timed path.
* ``test_mode`` and ``scan_en`` are held by case analysis in ``func`` and
  ``bist``. No multicycle path is used.
* ``u_mbist`` ``bist_select`` has no case analysis in any mode. The design
  sets it at the start of a test and clears it at the end, both on
  ``core_clk``, and a grid write held behind the test reaches the macro one
  core cycle after it falls. Both legs of the SRAM port muxes are therefore
  timed at the core period, and ``bist`` times the same paths as ``func``.

Each domain has one reset port, caught by ``kdb_reset_sync``. Its first two
flops clear asynchronously, so a low pulse of any length is caught, and its
third flop is plain, so the domain enters reset at the first clock edge after
the port falls and leaves it three edges after the port rises. Every other
flop resets synchronously from that registered reset, or has no reset (ASAP7
has no scan flop with an asynchronous reset). ``s_axis_tready``,
``m_axis_tvalid`` and ``ring_out_valid`` are registers forced low by the same
registered reset, so no path runs from a reset port to a handshake output.
Each domain also catches the other domain's reset port with a
``kdb_reset_sync`` on its own clock, so that a core reset shorter than a ring
period is still seen by the ring side. In ``test_mode`` the port drives the
domain directly. What each reset keeps and clears is given in the Kazoo-DBL
interface, section Resets.

Latency and throughput
----------------------

Output pixel (y, x) needs input (y+2, x+2). An output position is issued
(cycle P0) in the cycle that starts with the handshake of that input, and the
output register is loaded seven edges later.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Register stage
     - Cycles
   * - Input register, which is also the window's live column
     - 1
   * - Multiply, adder tree, rounding and clamp (e1 to e4)
     - 4
   * - Coring decision and detail (e5)
     - 1
   * - Edge table and blend (e6)
     - 1
   * - FIFO head as output register (e7)
     - 1
   * - Input (y+2, x+2) handshake to output (y, x) handshake
     - 8

The 3x3 statistics and the edge measure run beside the multiply array from
P0 and register the coring decision and the blend weight by e4, so they need
no early start.

Let L be the input line period in cycles and k the number of cycles between
pixels within a line, the same in every line. Input (y+2, x+2) arrives 2L +
2k cycles after input (y, x), so the latency is 2L + 2k + 8 with
``m_axis_tready`` high.

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 16 12

   * - Load
     - Input (y+2, x+2) after (y, x)
     - Latency
     - Bound
     - Margin
   * - Full load, k = 1
     - 2L + 2
     - 2L + 10
     - 2L + 16
     - 6
   * - Partial load (4K30), k = 4
     - 2L + 8
     - 2L + 16
     - 2L + 16
     - 0

The partial-load case has no margin. Any register stage added between the
input register and the output register breaks the bound, so the stage count
is fixed at 8. For k above 4 the bound becomes 2L + 2k + 8, because output
(y, x) cannot leave before input (y+2, x+2) has arrived.

The last two columns of line y are issued one and two cycles after input
(y+2, W-1), so their latency is at most 2L + k + 9, within the bound. The trailing rows of
a frame are issued one position a cycle as soon as the frame's last pixel is
in. Output (H-1, x) is issued at most (W-1-x)k + W + x + 3 cycles after input
(H-1, x), so its latency is at most Wk + W + 10, which is below 2L + 10
because L is at least Wk.

Every run that checks latency asserts it for every output (section
Verification). ``test=workload`` and ``test=partial`` measure a worst of 8
cycles from the handshake of input (y+2, x+2), at full rate and at one pixel
in four. At W = 4,096 and full rate, ``test=wide`` measures a luma latency of
8,202 cycles (2L + 10) against the bound of 8,208. The last two rows and
columns stay at least 6 cycles inside 2L + 16 at full rate (``test=wide``)
and at least 3 cycles inside their bound in ``test=partial``.

The credit loop sets the FIFO depth. A credit taken at issue is returned at
the output handshake, 8 cycles later at the earliest, and can be used again
one cycle after that, so 9 credits sustain one issue a cycle. We hold 16 FIFO
entries. The credit flag to the line timing is a register, so it is raised
only while two credits are free, and at most 15 positions are in flight. The
6 spare credits let the downstream stage hold an output for up to 6 cycles at
full rate without stopping the issue (waiting for its chroma takes 6), and
the throughput is unchanged. Because every issued position owns an entry,
the FIFO can never overflow when ``m_axis_tready`` falls.

Throughput is one pixel per cycle, with no bubble at line or frame
boundaries, for frames of a fixed size. A frame that changes the size waits
at the input until the previous frame's last output has been issued, at most
2W + 8 cycles after the previous frame's last pixel with ``m_axis_tready``
high, or longer under backpressure. The
workload run prints ``FIGURE pixels_per_kcycle N``, the input pixels accepted
per 1,000 cycles while the source offers data and the sink is ready. The
limit is 1,000.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 18 8 20 28

   * - Group
     - Macro
     - Count
     - Word
     - Enable duty at full rate
   * - Line buffer banks 0 to 3
     - ``fakeram_256x64``
     - 12
     - 3 x 64 bits a bank
     - 12.3% average, 14.5% on one bank at W = 68, 31.25% in the worst 16
       cycles
   * - Grid, even and odd node rows
     - ``fakeram_256x128``
     - 2
     - 128 bits, two a node
     - 2 (W / 2^SX + 1) reads a line, 15.6% at most

Line-buffer duty. A bank holds every fourth column group, so at one pixel a
cycle it is addressed once every 16 cycles. In steady streaming it sees one
read, shared by both sides, and one write, which is 2 accesses in 16 cycles
or 12.5%. When the input and output positions run apart (trailing rows with
the next frame arriving, or backpressure) the output side needs reads of its
own. The plan's bound of 3 accesses a bank in 16 cycles does not hold for
every width. The worst 16-cycle windows measured are:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Accesses in 16 cycles
     - Duty in the window
   * - W a multiple of 16
     - 3
     - 18.75%
   * - W 8 or 12 mod 16
     - 4
     - 25%
   * - W 4 mod 16
     - 5
     - 31.25%
   * - Frame rows 0 and 1 after the trailing rows ran ahead, any W
     - up to 5
     - 31.25%

The average duty a bank at full rate is 12.3%, and 14.5% on the bank that
holds the extra column group at W = 68. At one pixel in four it is 3.3%. The
three macros of a bank are enabled together. The averages stay under the
18.75% (19%) that the IR analysis plans for, and the worst window stays under
the limit of 50% for any line-buffer macro at full rate. The averages were
measured in simulation of the RTL while the line timing was written, and no
recorded run repeats them.

The worst windows at widths that are not a multiple of 16 (5 accesses in 16 cycles at W = 68, 4 at
W = 72 and 76) were counted by a probe outside the testbench, on copies of
the ``test=blanking`` and ``test=backpressure`` cases. The testbench cannot
count bank accesses, because apart from the SRAM enables at idle it sees only
the ports, but it runs the same widths back to back against the model
(section Verification).

The SRAM duty check counts the enables of every macro in the three windows of
``test=workload`` (section Power). On the routed netlist of commit 0bd0ce1 it
measured:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macros
     - Full load
     - Partial load
     - Idle
   * - Line buffer, each of the 12
     - 12.49 to 12.51%
     - 3.18 to 3.19%
     - 0%
   * - Grid, each of the 2
     - 14.06%
     - 3.51%
     - 0%

The full-load line-buffer figure is the 2 accesses in 16 cycles of steady
streaming.

Grid duty. A line reads node columns 0 to W / 2^SX (rounded up), which is
W / 2^SX + 1 columns, and each column takes two words from each macro, so each grid macro
is read 2 (W / 2^SX + 1) times a line. The largest ratio is at the smallest
frame and spacing: W = 64 and SX = 4 give 10 reads in a 64-cycle line, which
is 15.6%. A 3,840-pixel line at SX = 8 gives 32 reads, under 1%. Grid writes
add one access per written word. ``test=workload`` runs 128-pixel lines at
SX = 4 with no blank, so each grid macro is read 18 times in 128 cycles, which
is the 14.06% measured above.

No SRAM is enabled while no pixel is in flight, so none is enabled at idle.
The duty check found no enable on any macro in the idle window.

The kit's SRAM model ORs a write into the old word and reads unknown data
when disabled. The testbench uses the project's own macro models, with
ordinary writes and a fault option for the BIST runs, and the design
registers read data in the cycle after each read. In ``test_mode`` the
wrappers hold every macro disabled.

Floorplan
---------

The outline is a 3:2 landscape rectangle at 54% utilization, counted as
placed standard cells (taps included, fill and decap excluded) plus macros
over the core area. The macros take 12 x 16.72 x 42 + 2 x 16.72 x 84 =
11,235.8 um2. The plan's estimate of 7,000 um2 of cells after the clock tree
gave a core of (7,000 + 11,235.8) / 0.54 = 33,770 um2, about 225 x 150 um.

The outline was fixed at RTL freeze from the first routed designs, run 001
and the routed build of commit df8f97b. Their cells and taps take about
7,730 um2, so cells and macros together take about 18,965 um2, and a core at
exactly 54% would be 35,120 um2.

The core height is not free. An unflipped macro has its M4 pins on M4 tracks
(0.048 um pitch) only when it stands on a multiple of 0.048 um, and a flipped
one only 0.024 um off it. With a south margin of 2.16 um (8 rows), macros
flush with the south and the north core edges meet both conditions when the
row count n is 4 mod 8. The side margins are 1.08 um, and the north margin
equals the south one, so a die of exactly 3:2 needs a core 7.5 n + 80 sites
wide. The two row counts nearest 54% are:

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Rows
     - Core (um)
     - Core area (um2)
     - Utilization
   * - 556
     - 229.50 x 150.12
     - 34,452.5
     - 55.0%
   * - 564
     - 232.74 x 152.28
     - 35,441.6
     - 53.5%

564 rows come nearest 54%, so the outline of the routed designs stays. The
die is 234.90 x 156.60 um (36,785.3 um2) and the core 232.74 x 152.28 um
(35,441.6 um2).

The positions below were worked out on the 225 x 150 um estimate before the
outline was fixed. The floorplan script computes every position from the die
that it builds.

::

   north: core_clk  core_rst_n  ring_*  scan_*  test_mode
   +--------------------------------------------------------------+
   | LB LB ch | LB LB ch | LB LB ch |   ring, registers, BIST      |
   |----------+----------+----------+--------+---------------------|
   | in   window     [keep-out]   multiply array | interp | noise out|
   |----------+----------+----------+  GE ch GO  |                   |
   | LB LB ch | LB LB ch | LB LB ch |            |                   |
   +--------------------------------------------------------------+
   west: s_axis_*                                    east: m_axis_*

Macros
  The ``fakeram`` macros have all signal pins on one long side on M4, so only
  R0, MY, MX and R180 are used, never a 90 degree turn. Line-buffer macros
  (16.72 x 42 um) stand in three facing pairs along the north edge and three
  along the south edge of the western part. A pair is 16.72 + 12 + 16.72 =
  45.44 um wide, so the three pairs take 136.32 um from the west core edge.
  The western macro of a pair is mirrored so that both face the 12 um pin
  channel, and the north row is flipped. The grid macros (16.72 x 84 um)
  stand as a facing pair on the south edge east of the line buffer, x 136.3
  to 181.8 on the estimate, and reach 42 um into the band between the macro
  rows.

Channels
  Rows under 14 um beside a macro get no taps, so every pin channel carries a
  placement blockage. Channel buffers stand at the channel mouths in the band.

Band and regions
  The band between the line-buffer rows is y 42 to 108 (66 um high). The
  input stage, the window and the line-buffer control sit at its west end,
  the interpolator north of the grid pair, noise control and the output stage
  at the east edge, and the ring, registers and BIST in the north-east
  corner. No region is fenced except the channels and the keep-out.

.. list-table:: Cell area against free area, on the 225 x 150 um estimate
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Free area (um2)
     - Cells (um2)
     - Density
   * - Band west of the keep-out (x 0 to 66.75)
     - 4,400
     - 1,000
     - 23%
   * - Band from the keep-out to the grid pair, keep-out excluded
     - 4,000
     - 3,100
     - 78%
   * - Above the grid pair and the east strip
     - 5,700
     - 2,100
     - 37%
   * - North-east control corner
     - 3,700
     - 800
     - 22%

Cell areas are the unit estimates of section Size scaled to 7,000 um2. The
multiply array alone needs about 3,100 um2, so it cannot sit east of the
keep-out only. We let the placer spread it across the band on both sides of
the keep-out and north of it, and we check the density there at the first
placement.

Keep-out
  The thermal sensor and process monitor site is 24 x 24 um, centred 35% of
  the die width in from the west edge and 40% of its height up from the
  south. On the estimate that is x 66.75 to 90.75 and y 48 to 72, widened by
  the floorplan to whole rows and sites. It carries a hard placement blockage
  and routing blockages on M1 to M4, and rows and rails stop at its edges. The
  middle south channel (x 62.2 to 74.2) opens at y 42, 6 um below it, so the
  buffers of that channel mouth are placed in the strip below the keep-out or
  west of it, never inside it. The window-to-multiplier buses pass over the
  keep-out on M5 to M7 or through the 36 um passage north of it (y 72 to
  108).

Pins
  ``s_axis_*`` on the west edge and ``m_axis_*`` on the east edge, both within
  the band (y 42 to 108). Clocks, resets, ring and test ports on the north
  edge east of the line buffer. The scan ports of each core chain stand above
  the strip of the die that the chain covers.

Layers
  Signals route on M1 to M7. M8 and M9 carry power only.

Power grid and IR budget
------------------------

M1 and M2 rails follow the rows and stop at the keep-out. M5 and M6 straps
cover the die, and the M5 straps drop onto the macros' M4 supply bars. Sparse
M7 straps join M6 to a full M8 and M9 mesh over the whole die.

Bumps stand on a 50 um grid whose origin is 25 um in from the die's south-west
corner, VDD and VSS in a checkerboard. The bump at (25, 25) is VDD. The IR
analysis assumes a 16 um square pad centred on each bump, counts only bumps
whose pad lies wholly over the die, and feeds each net through the M9 straps
of that net under its pads. The M9 straps of one net must therefore repeat
at 16 um or less, so that every pad covers at least one of them.

.. list-table:: Bumps on the 225 x 150 um estimate
   :header-rows: 1
   :widths: 20 40 40

   * - Row (y)
     - VDD (x)
     - VSS (x)
   * - 25
     - 25, 125
     - 75, 175
   * - 75
     - 75, 175
     - 25, 125
   * - 125
     - 25, 125
     - 75, 175

The pad of the VDD bump at (75, 75) overlaps the keep-out between y 67 and
72. That is allowed, because the keep-out bars only M1 to M4.

Static drop must be at most 3% a rail at 1.25 times full-load power. Static
drop scales with current, so the limit at the workload's own power is
3% / 1.25 = 2.4% a rail, which is 15.1 mV of the 0.63 V supply at SS. The
sign-off IR check is held to 2.4%. The block's drop adds to the chip's, so
the chip plans its own share on top of this (Kazoo-DBL integration notes,
section Power and IR).

SRAM power in the IR analysis is 2.0 mW for each 256x64 and 3.0 mW for each
256x128 when enabled every cycle, scaled by the enable duty that the SRAM
duty check counts in the full-load window. At the duty measured on the routed
netlist of commit 0bd0ce1 (section Memories) the line buffer adds 12 x 2.0 x
0.125 = 3.0 mW and the grid 2 x 3.0 x 0.1406 = 0.84 mW. The planned 18.75%
would give 4.5 mW for the line buffer, which covers the 14.5% bank, and the
grid's worst case of 15.6% would give 0.94 mW.

The sign-off IR check passed on the routed design of commit 0bd0ce1 with the
supply fed over the M9 pins. The bump feed points described above were added
to the check afterwards, and the run with them is recorded in runs/. On the
final build (run 005) the check read 1.48% on VDD and 2.06% on VSS at the
workload's power, which is 1.85% and 2.57% at 1.25 times full load. The map
of that run is ``runs/005_ir_map.png``.

Clock tree
----------

``core_clk`` enters on the north edge and drives one tree. A single clock
gate at its root, ``u_trunk_gate`` (``kdb_clock_gate``), stops the trunk
whenever the core is at rest. Behind it, the clock gates sit high in the
tree, one per pipeline stage group and one per SRAM bank, with enables
registered a cycle ahead where the design allows it. The interpolator's
accumulator gates are the exception. Their enable comes from ``issue_valid``
through a few gates, because the issue is not known a cycle earlier, so that
enable path must meet the gate's setup within the issue cycle. The SRAM clock
pins hang on the same branches as their read registers, which roughly halves
the hold buffers on the 1,164 SRAM inputs.

Trunk gate
~~~~~~~~~~

These stay on the branch ahead of the trunk gate, which runs whenever
``core_clk`` runs:

* the reset synchronizers ``u_core_rst_sync`` and ``u_ring_rst_in_core``
* the stream input ``u_stream_in`` (input register, x and y counters,
  frame checks, ready)
* the input side of the line timing (``next_col``, ``next_row``,
  ``stage_index``, ``open_frames``, ``idle_q``), because these load in the
  same edge as the input register, before the trunk can open for the pixel
* the core side of the crossings in ``u_cdc``, with its synchronizer
  ``u_ring_to_core_sync`` and its four bank gates, so that the core answers
  the ring in the same edge whether the trunk is stopped or not
* the trunk enable ``trunk_open`` and its counter ``trunk_drain``

Everything else on ``core_clk`` is behind the trunk gate: the line timing's
issue side, line buffer, window, grid store, interpolator, multiply array,
noise control, stream output, memory test, all 14 SRAM clock pins and the
clock inputs of every clock gate in those units.

The enable ``trunk_open`` is one flop on the running branch, so the gate's
enable path is a single flop output. In every cycle:

* ``trunk_busy = timing_busy | outputs_pending | interp_busy | bist_sof_hold | cdc_busy``
* ``trunk_wake = in_wake | trunk_busy | ~core_rst_sync_n``
* ``trunk_drain`` loads 15 when ``trunk_wake`` is 1, and otherwise counts
  down to 0
* ``trunk_open`` loads ``trunk_wake | (trunk_drain != 0)``

The gate's enable is ``trunk_enable = trunk_open | ~core_rst_sync_n``, and
it passes the edge that follows a cycle in which ``trunk_enable`` is 1.
A term that is 1 in cycle n therefore opens every edge from n + 2 to
n + 17 at least. The terms are:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Term
     - Definition
     - Cause
   * - ``in_wake``
     - ``s_axis_tvalid & s_axis_tready``, or a pixel entering the input
       register (a parked start of frame or a fill pixel included)
     - The pixel is in the input register at edge n + 1, and its next stage
       takes it at edge n + 2. A frame error pulse is also registered at
       edge n + 1.
   * - ``timing_busy``
     - ``issue_q | ~idle_q | (staged != 0)`` in ``u_line_timing``
     - A frame is open (first pixel taken, last position not issued),
       including trailing rows and a valid beat every fourth cycle, or
       pixels are staged for a write
   * - ``outputs_pending``
     - ``outstanding != 0`` in ``u_stream_out``
     - An issued position has not left on ``m_axis``
   * - ``interp_busy``
     - ``frame_pending | frame_loaded | (|phase) | consume`` in
       ``u_coef_interp``
     - A frame's fetch is pending or running, or a slot is being taken
   * - ``bist_sof_hold``
     - ``requested | bist_running`` in ``u_mbist``
     - Memory test requested or running
   * - ``cdc_busy``
     - ``grid_take | grid_wr_req | bist_take | bist_start`` in ``u_cdc``
     - A ``GRID_WRITE`` taken from the ring until the grid store has written
       it, or a ``BIST_START`` taken until the test has been requested
   * - ``~core_rst_sync_n``
     - Registered core reset low
     - Core reset

The core is quiescent when all of the terms above have been 0 for 16
cycles, that is with no frame open, nothing staged or issued, no output
pending, no interpolator fetch, no memory test, no grid write and no test
start, and no handshake on ``s_axis``. The trunk is then stopped from the
second edge after that.

A ``COMMIT``, a status update and the probes need no term, because the
receivers and senders of the crossings run ahead of the gate. The staged set,
the pending bank and ``cfg_valid`` are read behind the gate only after a
pixel has opened the trunk. An accepted pixel cannot start an issue in the
edge that loads it while no frame is open, because the input is then two rows
short of the first output row, so the issue side may hold still in that edge.

A core reset opens the trunk from the first edge after ``core_rst_sync_n``
falls, through the reset term of ``trunk_enable``, so every unit behind the
gate sees each edge of the reset. In ``test_mode`` the reset port bypasses
its synchronizer and may cover a single edge, which the gate must not stop
(design review, R6-2).
``trunk_drain`` is held at 15 during the reset, so the trunk stays open for
at least 16 edges after the release, in which every bank with a reset value
has been loaded and the ring probes have started. A ring reset reaches only
the core side of the crossings, which runs ahead of the gate. ``scan_en``
drives the gate's test enable and holds it open in ``shift``. Before the first
core reset ``trunk_open`` holds any value, and the reset term opens the gate.

Event-loaded banks
~~~~~~~~~~~~~~~~~~

Register banks that load only on an event are gated as well. They were
clocked every cycle until the power check of the first routed design failed
its idle and partial-load limits (section Power). Each gate below opens in
the cycles in which its bank loads, and its enable is the bank's former load
condition. A bank with a reset value also opens while its domain's registered
reset is low, so that the reset still loads it. Most of these enables are
formed in the cycle of the load, not a cycle ahead, so they too must meet the
gate's setup within that cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Clock
     - Register bank
     - Gate open
   * - ``core_clk``
     - Staged configuration
     - When the core takes a ``COMMIT``
   * - ``core_clk``
     - Pending bank
     - At the input's start of frame
   * - ``core_clk``
     - Copy of the grid word and its address
     - When the core takes a ``GRID_WRITE``
   * - ``core_clk``
     - Status sent to the ring
     - When a status update is raised
   * - ``ring_clk``
     - Working registers ``WIDTH`` to ``EDGE_SHIFT``, and the blend table
       (two gates)
     - On a ring write to those registers
   * - ``ring_clk``
     - Committed copy
     - On a ``COMMIT``
   * - ``ring_clk``
     - Staged grid word, and its address (two gates)
     - On each grid byte received, and when the ``GRID_WRITE`` is accepted
   * - ``core_clk``
     - Interpolator fetch registers
     - At a frame's geometry load and at each job start
   * - ``core_clk``
     - Interpolator phase chain and its flags
     - In reset, at a job start and while a phase runs
   * - ``core_clk``
     - Interpolator job and address registers (two gates)
     - At a job start, and for the address also in the fetch phases
   * - ``core_clk``
     - Line-timing output position
     - In reset and at each issue
   * - ``core_clk``
     - Line-timing frame size
     - In reset and at a frame's first issue
   * - ``core_clk``
     - Line-timing write position
     - In reset and while four pixels are staged for a word write
   * - ``core_clk``
     - Line-timing read addresses and their tags (two gates)
     - In a read cycle, and for the tags in the cycle after it
   * - ``core_clk``
     - BIST sequence, port registers and fail bits
     - In reset, at a start and while the test runs
   * - ``core_clk``
     - Line-buffer BIST mismatch flags
     - In reset and while ``bist_select`` is high
   * - ``ring_clk``
     - BIST result
     - In reset, on a BIST start and when the core reports the test done
   * - ``ring_clk``
     - Ring node address and data fields
     - On the address and data bytes of every frame
   * - ``ring_clk``
     - Ring output byte
     - In reset and on every frame byte

Every clock gate, these 23 and the trunk gate included, takes ``scan_en`` as
its test enable, which holds it open in ``shift``.

The mismatch flags load 0 outside a test. ``bist_select`` falls at the edge
after the last flag has been read, and that edge clears the flags, so they
stay 0 while their gate is closed. The line buffer asserts this
(``a_mismatch_closed``). The ring node's enables are decoded from
``ring_in_valid`` and must meet the gate's setup within the port's input
budget. Between frames the output byte holds the last byte sent, which is
allowed because it has a meaning only while ``ring_out_valid`` is high.

The input register and the rest of the stream input stay on the running
branch. The input register cannot know its enable a cycle ahead, because
``s_axis_tvalid`` can rise in any cycle, and the first pixel after a blank or a
reset must not meet a closed gate. The register groups below have no bank
gate. The counts are from the register census of run 012, which counted
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Group
     - ``core_clk``
     - ``ring_clk``
     - Reason
   * - Input
     - 139
     - 0
     - Input register, position counters, frame checks and the line
       timing's input-side counters load on the ``s_axis`` handshake in the
       same edge, so no enable is known in time
   * - Synchronizer
     - 18
     - 18
     - Data and reset synchronizers must sample every edge
   * - Crossing
     - 22
     - 14
     - Handshake and probe bits of ``u_cdc`` answer the other domain in the
       same edge
   * - Ring
     - 0
     - 20
     - Frame tracking of the ring node loads on every ``ring_clk`` edge, and
       the command and status bits are too narrow to repay a gate
   * - Trunk
     - 133
     - 0
     - Valid, pointer and control bits that load every cycle or are at most
       5 bits wide, stopped only by the trunk gate

Registers on port paths (the ``s_axis_*`` and ``m_axis_*`` registers) must lie
within 30 ps of the mean clock arrival, because the port budgets count from
that mean. ``ring_clk`` drives a small tree in the north-east corner. The
synchronizers of each crossing stand beside the receiving logic.

Spare cells
-----------

Release 1.2 lays out release 1.1's RTL again as a new base that carries
spare cells, so that a later functional fix changes metal and via layers
only. The spares are placed and fixed before the main placement, their
inputs are tied off, and the clock tree, the scan chains and every repair
step leave them alone. Floorplan, clocks, constraints, modes, pins and
outline are those of release 1.1, and every target of this specification
holds with the spares in place.

Mix
~~~

We chose the mix from the cells that a late fix in this block takes. The
control logic of ``u_cdc``, ``u_regs``, the ring node and the BIST controller
is mostly INVx1, SDFHx1, AO32x1, AND2 and AND3, OR2 and OR3, and OA21 cells
in release 1.1's layout. Release 1.1's own fix was two AND3x1 gates in the
ring domain. The fix that design review R3-5 points to, the core holding
grid writes while a test is requested, takes a gate or two on the grid write
path and perhaps a register in the core domain.

Every group holds the cells below. The control logic's place is not fixed
by the floorplan (it moved between the layouts of releases 1.1 and 1.2), so
every group carries the kinds that a fix of a synchronizer, the reset fence
or a register takes (design review R4-5).

.. list-table:: Spare group
   :header-rows: 1
   :widths: 18 20 14 48

   * - Kind
     - Master
     - Per group
     - Use in a fix
   * - Inverter
     - INVx1
     - 2
     - Polarity, and the select of a multiplexer
   * - Buffer
     - BUFx4
     - 1
     - A new net with several loads or a long wire
   * - NAND
     - NAND2x1
     - 1
     - General logic
   * - NOR
     - NOR2x1
     - 1
     - General logic, or a synchronous clear
   * - AND
     - AND3x1
     - 2
     - Release 1.1's fix, which took two, or the reset of a spare register
   * - OR
     - OR3x1
     - 1
     - An OR2 or OR3 term
   * - AND-OR
     - AO22x1
     - 1
     - With an inverter, a 2:1 multiplexer
   * - OR-AND
     - OA21x2
     - 1
     - A hold or enable term
   * - XOR
     - XOR2x1
     - 1
     - A compare or a toggle
   * - Scan flop
     - SDFHx1
     - 2
     - A register, reset through the AND3x1 on its D input
   * - Flop with asynchronous set and clear
     - DFFASRHQNx1
     - 1
     - A synchronizer or reset stage
   * - Tie cells
     - TIELOx1, TIEHIx1
     - 1 each
     - Hold the group's inputs

The kit has no 2:1 multiplexer cell and no scan flop with a reset. An AO22x1
with an INVx1 on the select stands in for the multiplexer. The block's
registers reset synchronously, so a register with a reset is an SDFHx1
behind an AND3x1 or NOR2x1, as synthesis builds them. The only flops with an
asynchronous clear are the first stages of the reset synchronizers
(DFFASRHQNx1, not scanned). An AND2 can also be made from the AO22x1 with
B1 and B2 left tied low, or from the OA21x2 with A2 left tied low.

Drive strengths are those of the control logic. OA21x2 is the smallest OA21
that the flow may use, since it never uses the kit's xp and x1p cells.
BUFx4 is the tree's leaf buffer and can carry a new enable to a bank of
registers or a wire across a group pitch.

All spares are LVT. They leak at every load and never switch, and the SLVT
limit of section Size counts them. A metal fix cannot change a threshold
voltage, so a fix on a path that needs SLVT speed takes a base-layer change.

Count
~~~~~

A group is 16 cells of 2.23 um2. The grid below gives 58 groups, so the
block holds 928 spares of 129.4 um2. With release 1.1's 49,520 placed cells
they would be 1.8% of 50,448, and they add 0.37% to the utilization.

Placement
~~~~~~~~~

Groups stand on a regular grid of 11 columns by 8 rows over the core,
21.16 um by 19.04 um, each at the centre of its grid square. A centre that
falls on a macro, a pin channel, the keep-out or a cut row moves to the
nearest free site within 9 um (Manhattan). A centre with no free site that
near is dropped, because the neighbouring groups cover the rows round it.
On the floorplan's rows 58 of the 88 centres are kept.

A group's cells stand in two adjacent rows at the group's place, in the
order of the table with the DFFASRHQNx1 first, because it is the widest.
Each cell takes the nearest free site run that holds it, never over a tap,
in a placement blockage or on a row that the macro halos removed. A group
spans about 4.5 um.

Distances are measured Manhattan, from a site's lower-left corner to a
cell's. From every free site of every row, outside the macros, the pin
channels and the keep-out, a spare of each kind must lie within 25 um. With
this grid the farthest is 22.6 um, to an SDFHx1 from the west edge of the
core. A 7-row grid left 0.86 um of that bound to the SDFHx1 and broke it by
0.6 um for the DFFASRHQNx1. The spare-cell check reads the final DEF and
fails on any count, group, placement, tie, connected output or distance
that differs from this section.

The spares are placed by a stage of their own between the power grid and
global placement, as FIXED and dont_touch, so the placer places the logic
round them. Scan swap runs before them and never sees them. Scan stitching,
the tree builder, timing repair and buffering, leakage recovery, the ECO
stage, the detailed placer and filler insertion leave them alone.

Connection
~~~~~~~~~~

* Every spare input is tied to its own group's TIELOx1, except the SETN and
  RESETN pins of DFFASRHQNx1, which go to the group's TIEHIx1 so that the
  flop is held in neither set nor clear. Inputs held low give every gate a
  known output. The tie nets are dont_touch.
* Outputs are left unconnected.
* A spare register's CLK is tied low. On the tree its 174 clock pins would
  run at idle, where the trunk and the ungated branches already take
  0.76 mW of the 2.14 mW idle power of release 1.1 (run 007). A
  spare register that a fix takes gets a metal connection from CLK to the
  nearest leaf net of its clock, or of its bank's clock gate. The leaf's
  skew moves by a picosecond or two, and the ECO times it again.
* SE and SI of a spare SDFHx1 are tied low, and no chain includes it. A used
  one joins a chain with metal only: SE goes to the ``scan_en`` net of a
  neighbouring scan flop, and the chain is cut between two neighbouring
  flops of the same clock leaf, A and B. The spare's SI takes A's QN net,
  and the spare's QN takes what A's QN drove before, so any hold buffers
  between A and B stay in front of B (design review R4-6). The link from A
  to the spare has no buffer, so hold in shift is timed at FF with the 6 ps
  margin before the fix is released, and the group's BUFx4 or INVx1 pair
  can delay it. The chain grows by one flop, and its list is written
  again. A used DFFASRHQNx1 stays off the chains, as the reset synchronizers
  do.
* With CLK tied, the timers see no clock at a spare register and time no
  path through a spare, since every output is open. Equivalence with the
  RTL compares at the ports and the registers that drive them, which no
  spare reaches, so the spares drop out of it. The sign-off's equivalence,
  LVS and register checks were run with the spares in place (section
  Verification).

Instances are named ``spare_gNN_KIND_I`` (for example ``spare_g03_nand2_0``),
with ``spare_gNN_tielo`` and ``spare_gNN_tiehi`` for the tie cells and
``spare_gNN_low`` and ``spare_gNN_high`` for their nets. Groups are numbered
over the grid from the south-west.

In use
~~~~~~

Release 1.3 takes one spare, in metal alone, for the grid writes held while
a memory test is requested (Kazoo-DBL design review, R3-5). The base builds
the write enable from the grid store's no-conflict term
(``u_grid_store._0529_``) in four gates, so the spare gates that term rather
than the write gate alone (design review R5-1).

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Spare
     - Pins
     - Function
   * - ``spare_g44_and3_0``
     - A, B, C from their tie net, Y
     - A takes ``u_grid_store._0529_``, B and C the QN nets of
       ``u_mbist.requested`` and ``u_cdc.bist_start``, and Y drives the
       term's four loads on the new net ``u_grid_store.eco_write_allowed``

``flow/used_spares.csv`` lists the spares in use, and the spare-cell report
fails on a spare whose input has left its tie net without a row there. The
inventory for the next fix is every other spare: 927 cells, among them 115
AND3x1 (one of them in group g44) and every kind of section Mix in each of
the 58 groups.

Power
~~~~~

Spare leakage counts in every power figure of section Power, and the power
check gives the spares a row of their own at full load, idle and partial
load. Their inputs never move, so they draw leakage only.

Size
----

The plan estimated synthesized cells per group of units. The counts below
come from the first synthesis run of the trial netlist (``TAPS`` = 25), which
has 42,487 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Unit
     - Estimate
     - First synthesis
   * - Multiply array, 25 taps
     - 20,000
     - 11,055
   * - Coefficient interpolator
     - 7,000
     - 12,113
   * - Grid store
     - not estimated
     - 912
   * - Noise control
     - 6,000
     - 5,108
   * - Line-buffer control and window
     - 5,000
     - 5,659 (line buffer 3,577, window 2,082)
   * - Stream input, output and line timing
     - 2,000
     - 3,516 (line timing 1,995, stream out 955, stream in 566)
   * - Ring node, registers and crossings
     - 3,000
     - 3,783 (registers 1,783, crossings 1,759, ring node 241)
   * - BIST
     - 2,000
     - 191
   * - Outside the units above
     -
     - 150
   * - Total
     - 45,000
     - 42,487

The interpolator is about 5,000 cells over its estimate, mostly the 4,000
flops of its four blend lanes and queued entries. The multiply array is about
9,000 cells under, so the total stays within the estimate.

Scan, the clock tree and hold repair may add up to 9,000 cells, most of them
hold buffers on the SRAM inputs. ``TAPS`` is set to the value (21 or 25) that
comes nearest 50,000 placed cells. The clock tree and repair of run 001 took
the count from 44,577 to 50,323 placed cells (taps, fill and decap
excluded), and 21 taps would land near 48,500, so ``TAPS`` stays 25. The
counts are recorded with run 000 in runs/.

Threshold voltages: SLVT cells are at most 28% of the placed standard cells,
counted without tap, fill and decap cells. LVT cells are unrestricted. The
routed netlist of commit 0bd0ce1 has 5,003 SLVT cells of 50,114, which is
9.98%.

Power
-----

Power is measured at SS 0.63 V 100 C on the routed netlist with extracted
parasitics, with activity from a simulation of ``test=workload``. The run
marks three windows.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Window
     - Activity in ``test=workload``
     - Target
   * - Full load
     - Three back-to-back 128 x 24 high-detail frames with every tap nonzero,
       from the first output of the first frame to the last input of the third
     - Reference
   * - Idle
     - Core clock running, from the last output of the third frame to the
       first input after a 3,000-cycle vertical blank
     - Standard cells at most 15% of full load, no SRAM enabled
   * - Partial load
     - Two 128 x 24 frames at one pixel in four cycles, from the first output
       of the first frame to the last input of the second
     - Standard cells at most 40% of full load

A frame's last output leaves at most two line periods and 16 cycles after
its last input, and the trailing rows before it use the line buffer. Idle
therefore starts there, not at the frame's last input.

The power check weights each combinational cell's leakage states by the
duties of its inputs alone, and gives any weight left over to the cell's
leakage without a condition. The timer weights a state by the duties of
every pin in its condition, outputs included, which understates the leakage
of a cell whose output toggles (0.70 mW against 0.95 mW at full load in run
011). The check breaks every window down by kind, clock network, unit,
threshold voltage and cell group.

Release 1.4 targets
~~~~~~~~~~~~~~~~~~~

Release 1.3 met every target with little margin. Release 1.4 is laid out
again, and its power check must give:

.. list-table:: Standard-cell power, SS, ``test=workload`` windows
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.3, run 011
     - Release 1.4 target
     - Saving needed
   * - Leakage, every window
     - 0.949 to 0.958 mW
     - at most 0.60 mW
     - 0.36 mW
   * - Idle
     - 2.226 mW (12.9%)
     - at most 1.70 mW
     - 0.53 mW
   * - Partial load
     - 6.368 mW (37.0%)
     - at most 6.00 mW
     - 0.37 mW
   * - Full load
     - 17.197 mW
     - at most 16.90 mW
     - 0.30 mW
   * - Sign-off power, SRAMs included
     - 64.29 mW
     - at most 64.29 mW
     -

The ratio limits of 15% and 40% of full load stay. Sign-off power is the
sign-off's own figure over the full-load window. It is 64.29 mW both in run
011 and when run 012 repeated it on the same files.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run 012 measured the routed netlist of run 011 again with the group view
added. Each cell is in one group, taken in the order unused spares, clock
tree cells and gates, registers (clock pins included), SRAM interface and
the rest. The SRAM interface is every cell on a net that reaches a macro's
signal pin, with the hold buffers chained in front of it.

.. list-table:: Standard-cell power by cell group, release 1.3 (run 012), mW
   :header-rows: 1
   :widths: 28 12 18 18 18

   * - Group
     - Cells
     - Full load
     - Idle
     - Partial load
   * - Registers
     - 8,645
     - 5.129
     - 0.665
     - 1.982
   * - Combinational logic
     - 42,159
     - 9.507
     - 0.650
     - 2.979
   * - Clock network
     - 719
     - 2.097
     - 0.886
     - 1.263
   * - SRAM interface
     - 952
     - 0.453
     - 0.014
     - 0.133
   * - Spare cells
     - 927
     - 0.011
     - 0.011
     - 0.011
   * - Standard cells
     - 53,402
     - 17.197
     - 2.226
     - 6.368

Leakage is 0.265 mW of the registers' idle figure and 0.629 mW of the
combinational logic's, which at idle is nearly all leakage.

At idle 1.22 mW of the 2.23 mW is clock power that runs whatever the load:
the trunk up to the gates (0.42 mW), the gates' clock pins (0.06 mW), and
the ungated branches (0.38 mW of buffers and 0.36 mW of register clock
pins). Leakage is the other 0.96 mW. Of the 8,645 registers, 8,223 sit
behind 77 gates and 422 are clocked every edge (run 012, register census):

.. list-table:: Ungated registers of release 1.3
   :header-rows: 1
   :widths: 16 10 10 64

   * - Kind
     - ``core_clk``
     - ``ring_clk``
     - Reason
   * - Input
     - 139
     - 0
     - Input register, its position counters and frame checks, and the
       line timing's input-side counters, all loaded by the ``s_axis``
       handshake in the same edge
   * - Synchronizer
     - 18
     - 18
     - Data and reset synchronizers
   * - Crossing
     - 22
     - 14
     - Handshake and probe bits of the crossing
   * - Ring
     - 0
     - 20
     - Ring frame control and status bits
   * - Trunk
     - 133
     - 0
     - Valid, pointer and control bits that load every cycle or are at most
       5 bits wide
   * - Bank gate
     - 12
     - 46
     - BIST mismatch flags, ring byte fields and the BIST result

Plan
~~~~

The measures are ranked by their saving. Savings are estimated from run 011
and run 012 and are not additive with full precision, because a cell moved
to RVT also draws less internal power.

.. list-table:: Release 1.4 power measures, estimated saving in mW
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Measure
     - Full
     - Idle
     - Partial
     - Basis
   * - LVT to RVT where setup slack stays above 100 ps (section
       Threshold-voltage mix)
     - 0.52
     - 0.52
     - 0.52
     - 68% of the LVT leakage sits in cells with more than 100 ps of slack
   * - Trunk gate at idle, with the input register, its counters and the
       synchronizers on the branch that runs (section Clock tree)
     - 0
     - 0.80
     - 0
     - Trunk 0.40, gate pins 0.06, gated branches 0.02, ungated tree 0.16
       and 145 register clock pins 0.15
   * - SLVT to LVT where setup slack stays above 60 ps
     - 0.14
     - 0.14
     - 0.14
     - 1,437 of the 1,535 SLVT cells have more than 60 ps, 23 more than
       100 ps
   * - Output stage at partial load
     - 0
     - 0
     - up to 0.19
     - ``u_stream_out`` draws 0.261 mW at partial load against 0.275 mW
       at full load
   * - Data held in the three invalid cycles of four
     - 0
     - 0
     - up to 0.40
     - Partial load is 0.40 mW above idle plus a quarter of the rest
   * - Bank gates for the 58 registers that can take one
     - 0.02
     - 0.01
     - 0.02
     - 12 ``core_clk`` and 46 ``ring_clk`` clock pins, less 4 gates
   * - Hold buffers and clock-buffer sizes
     - not estimated
     - not estimated
     - not estimated
     - 5,545 hold buffers leak 0.086 mW and are counted in the RVT row

The two leakage measures alone bring leakage to about 0.30 mW in every
window, below its target of 0.60 mW, and would meet the full and partial
targets with 0.36 mW and 0.29 mW to spare. The trunk gate is needed for
idle, which would fall to about 0.77 mW. The other measures add margin and
are taken only if timing and area allow.

SRAM power is not part of the ratios. Taken as 2.0 mW for each 256x64 and
3.0 mW for each 256x128 when enabled every cycle, and scaled by the enable
duty that the SRAM duty check counts from the same windows (section
Memories), it was 3.84 mW at full load, 0 mW at idle and 0.98 mW at partial
load in run 005. No line-buffer macro may be enabled on more than half the
cycles at full rate.

Threshold-voltage mix
---------------------

Release 1.3 uses LVT and SLVT cells only. The flow of release 1.4 swaps
LVT cells to RVT and SLVT cells back to LVT by slack on the routed design,
and keeps the SLVT share within 28% of the placed cells (section Size).
Spares stay LVT. At SS 0.63 V 100 C an RVT INVx1 leaks 0.96 nW against
6.16 nW for LVT, and the kit's state tables give RVT about 15% of the LVT
leakage of the same cell across the cells used here.

.. list-table:: Leakage by threshold voltage at idle, release 1.3 (run 011)
   :header-rows: 1
   :widths: 22 18 20 40

   * - Threshold voltage
     - Cells
     - Leakage
     - Leakage saved if swapped down one step
   * - RVT
     - 0
     - 0
     -
   * - LVT
     - 51,867
     - 0.773 mW
     - 0.65 mW, spares left out
   * - SLVT
     - 1,535
     - 0.185 mW
     - 0.16 mW

The swap is limited by setup slack. We took each cell's worst setup slack
at SS from a timing run on the routed netlist of run 011 with the power
check's extracted parasitics. Its worst path has 44 ps of slack against the
sign-off's 33 ps, so these slacks are a few picoseconds optimistic.

.. list-table:: Cells by worst setup slack, release 1.3 (run 012 timing)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Setup slack
     - Cells timed
     - LVT leakage saved as RVT
     - SLVT leakage saved as LVT
   * - more than 60 ps
     - 48,519 of 49,092
     - 0.63 mW
     - 0.14 mW
   * - more than 100 ps
     - 38,547
     - 0.52 mW
     - 0.005 mW
   * - more than 200 ps
     - 25,979
     - 0.36 mW
     - 0.002 mW

An RVT cell is slower than its LVT twin, and a path of many swapped cells
loses more than one cell's share, so the flow swaps by the slack left after
each move. The plan counts LVT cells above 100 ps and SLVT cells above
60 ps. The SLVT cells sit at 60 to 100 ps of slack because the timing
repair placed them on the paths that needed them, so the SLVT row is the
less certain of the two. Cells with no timed path (ties and constant nets)
are counted as free to swap. RVT cells slow the hold paths as well, so some
of the 5,545 hold buffers may become removable.

Recovery stage
~~~~~~~~~~~~~~

The routed stages are extracted with OpenROAD and the kit's rules, as the
sign-off extracts, and the SDC is read after the parasitics, so that the
port budgets count from the same reference register. The flow reads copies
of the SEQ Liberty whose clock gates pass the falling clock edge without a
condition, as the sign-off times them. On run 011's layout the flow's setup
at SS then read within 0.4 ps of the sign-off's in func and bist, where it
had read 8 ps low. Shift setup still reads about 8 ps low, with 5.7 ns of
slack.

After the ECO, the stage ``7_vt_recovery`` swaps SLVT cells to LVT and then
LVT cells to RVT, to twins of the same outline and pins, so no wire moves.
It times func, shift and bist at SS and FF on one extraction, and a group
of swaps stands only where every mode keeps 25 ps of setup at SS and 9 ps of
hold at FF (the 20 ps and 6 ps of the targets with a guard), or loses none
where the entry was already below. Cells are taken in falling order of
slack, in groups of 1,024 that are split in halves where a floor breaks,
down to 4 cells in the SLVT pass and 16 in the LVT pass, and a pass ends
after two whole groups give no swap. LVT cells with less than 100 ps of
setup slack on entry are not tried: on the layout of commit a3612b9 only
96 of the 7,070 cells between 60 and 100 ps swapped, and their failing
groups took most of the stage's 31 minutes. Clock buffers,
clock gates, spares, taps and dont_touch cells keep their threshold, and
seven RVT cells whose FF view has other arcs than the SS view (HAxp5 and
the XOR2 and XNOR2 sizes) are not used. Repair stages never place RVT. The
stage writes every swap and refusal with its reason to
``reports/7_vt_recovery.rpt``.

Test
----

* Full scan with 8 chains: chains 0 to 6 on ``core_clk`` and chain 7 on
  ``ring_clk``, so no chain crosses a domain and no lockup latch is needed.
  Flops are swapped for scan flops after the floorplan and stitched by
  location after a first global placement. No chain begins or ends on a
  synchronizer's first stage or a reset synchronizer.
* The first two flops of each reset synchronizer clear asynchronously, and
  the kit has no scan flop of that kind, so those 8 flops are not scanned.
* ``test_mode`` is 1 for the whole scan test. It bypasses the reset
  synchronizers and holds every SRAM disabled. Every clock gate takes
  ``scan_en`` as its test enable.
* ``kdb_mbist`` runs March C- on all 14 macros at core speed when the ring sets
  its start bit, and reports done and one fail bit a macro (Kazoo-DBL
  interface, section Memory test). BIST overwrites the line buffer and the
  grid. ``bist_requested`` holds the grid store's writes from the second
  core edge after the core takes the start until the run begins, and
  ``bist_select`` holds them during the run, so a write taken meanwhile
  lands after the test.

RTL freeze
----------

RTL freeze is declared at commit df8f97b, the clock gating of the
event-loaded register banks (section Clock tree). That change was made
because the power check of the first routed design failed. The outline is
fixed from the routed designs before and at that commit (section Floorplan).

After the freeze an RTL change needs a reason from a report, a review
finding or a failing test.

Release 1.1 changes the RTL once, for the review finding of a torn grid word
after a reset with ``core_clk`` stopped (Kazoo-DBL design review, R3-1).
That change was made as a patch on the frozen RTL and an ECO on the 1.0
layout. Release 1.2 folds it into ``rtl/``, from which its new base layout
is synthesized, and changes no RTL of its own. Release 1.3 changes the RTL
for the finding of a grid cleared by a test that was taken before a ring
reset (Kazoo-DBL design review, R3-5). The grid store holds writes while a
test is requested.

Verification
------------

The reference model implements the arithmetic and the stream rules of the
Kazoo-DBL interface bit for bit, and its own test (``python3
model/test_model.py``) checks the interpolation at every spacing against
exact bilinear values. It also checks that a ``COMMIT`` answered ``BUSY``
leaves ``CONFIGURED`` as it was, at 0 and at 1, for every refusal that the
model makes, and that a ``GRID_WRITE`` taken while a test is in the core
holds ``GRID_PENDING`` at 1 and refuses the next one until the test has
run, through the fence as well. The top-level testbench is self-checking
against the model and is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Stimulus and checks
   * - ``workload``
     - Three back-to-back 128 x 24 high-detail frames at full rate with every
       tap nonzero, a 3,000-cycle vertical blank, then two frames at one
       pixel in four. Latency of every output, throughput figure, and the
       full-load, idle and partial-load windows for power
   * - ``partial``
     - 64 x 16 frames at one pixel in four and one at one pixel in seven.
       Latency of every output
   * - ``blanking``
     - 96 x 20 frames after vertical blanks of 3,000, 0, 144 (start of frame
       during the trailing rows), 20 and 6,000 cycles, then a frame with a
       17-cycle horizontal blank and random gaps within lines. Then frames
       back to back with no vertical blank at 68 x 18 (three), 76 x 17 (two)
       and 72 x 19 (two), which are widths of 4, 12 and 8 mod 16 and heights
       of 2, 1 and 3 mod 4. Latency of every output. Then 64 x 16 frames,
       each event after 600 cycles with nothing on either interface, so that
       the trunk gate has closed: a frame, a lone start-of-frame pixel, a
       stray pixel and a ``STATUS`` read, blanks of 0 and 1 cycle, one beat
       in four, ``s_axis_tvalid`` low for 700 cycles mid-line and between
       lines, register writes and a ``COMMIT``, two ``GRID_WRITE``\ s, a
       ``BIST_START``, a core reset and a ring reset, ``m_axis_tready`` held
       in the trailing rows, and a start of frame on the edge after the
       last output
   * - ``backpressure``
     - Back-to-back 160 x 16 frames with ``m_axis_tready`` low for 600
       cycles in the trailing rows while the next frame arrives, for 2W + 40
       cycles across all trailing rows, for 900 cycles mid-frame, in random
       short stalls and on every other cycle. Then four 68 x 18 frames, held
       in the trailing rows while the next frame arrives, mid-frame and in
       short stalls. Outputs checked, latency not checked
   * - ``frames``
     - 64 x 16 and 96 x 16 frames, each on a set of random noise settings
       and table committed during the frame before, with one width change
       and one spacing change, and a commit between a start of frame and its
       first output. Then three 68 x 16 frames at spacings 4, 8 and 4, the
       last two back to back, whose lines end in a four-pixel segment and
       give the interpolator its tightest slot timing (5 cycles of margin)
   * - ``resets``
     - A core reset and a ring reset in mid-traffic, a whole ring frame
       during a ring reset, a ring reset during and right after a
       ``GRID_WRITE``, a two-cycle core reset with a ``GRID_WRITE`` pending,
       each reset during a ``COMMIT`` and during a ``BIST_START``, a core
       reset after a ring reset (held until ``COMMIT``), and a core reset
       during a ``COMMIT`` with ``core_clk`` stopped. A core reset in
       mid-frame with the rest of the frame still offered, which must be
       dropped up to the next ``TUSER`` with no error flag. A ring reset and
       then a ``GRID_WRITE`` with ``core_clk`` stopped, after which the next
       frame must read the new word. Pixels are offered through two of the
       core resets, from the first cycle after them. Every reset edge falls
       between clock edges, and any handshake or ring byte while a domain is
       in reset fails the run. An error flag raised while the core still
       waits for its two probe answers after a core reset, which is caught
       when a stopped ``core_clk`` starts again with the core's probe up,
       must reach the ring after a following ring reset, without ``LOST``.
       The bound from the rise of ``core_rst_n`` to the rise of
       ``s_axis_tready`` (Kazoo-DBL interface, section Resets) is asserted
       on 9 resets. In release 1.1, grid and commit requests stopped with
       ``core_clk`` in each stage of the crossing, a ring or core reset, and
       a new request with the clock started among its data bytes, after
       which every grid word and the set in use are checked, and a
       ``COMMIT``, ``GRID_WRITE`` and ``STATUS`` read in the first ring cycle
       after each reset. In release 1.2, the core held in reset with
       ``core_clk`` running and again with it stopped, during which every
       ``COMMIT`` and ``GRID_WRITE`` must be answered ``BUSY`` and
       ``CONFIGURED`` must not change, and after which a new ``COMMIT``
       must be answered ``OK`` and the next frame must run on that set. The
       bound on ``s_axis_tready`` is asserted where the core is let go with
       a set committed and ``core_clk`` running. The interface gives none
       for the other two releases, with ``CONFIGURED`` at 0 and with
       ``core_clk`` stopped. In release 1.3, steps 28 to 33 cover the grid
       writes held behind a test. Step 28 is the case of Kazoo-DBL design
       review, R3-5, with a frame held after its first pixel, a
       ``BIST_START`` taken by the core, a ring reset, and the grid loaded
       again, whose first word must be answered ``OK`` and held with
       ``GRID_PENDING`` at 1 and whose next word must be answered ``BUSY``,
       then the rest of the frame on the old grid, the test and its result
       after the reset, and a frame that must read every word written after
       the reset. Step 29 starts a test with no frame in flight and writes
       during it. Step 30 resets the ring during the test, after which the
       word held before the reset and the first one after it must both land.
       Step 31 resets the core while the test is requested, which must drop
       the frame, the test and the held word, set ``LOST`` and leave the grid
       as it was. Step 32 raises ``test_mode`` and ``scan_en`` while the
       test is requested and a frame is held, drops ``scan_en`` and resets
       both domains while ``test_mode`` is still 1, as a scan test ends.
       After that no test may run, the grid must be as it was, and a word
       sent again must land at once. The bench cannot shift at RTL, since
       the chains are stitched by the layout flow, but at gate level
       ``scan_en`` shifts every chain. The bench therefore judges neither
       the stream output nor the ring from the shift to the resets, and the
       step programs the registers again before its ``COMMIT``, as software
       must after a scan test. Step 33 makes a ``BIST_START`` and a ``GRID_WRITE``
       with ``core_clk`` stopped, so that the core takes both in one cycle,
       and the word must land after the test
   * - ``wide``
     - One 4,096 x 16 frame at SX = 8 on a full 17 x 13 grid, then a
       64 x 2,056 frame and a 64 x 16 frame after it. Latency of every output
   * - ``bist``
     - BIST at idle, a second ``BIST_START`` answered ``BUSY``, a frame
       offered during the test, held until it ends and checked on the
       all-zero grid, ``BIST_DONE`` and ``BIST_RESULT``, then the grid
       reloaded and a frame checked. A second test, during which
       ``BIST_DONE`` must read 0 until it ends, and a ring reset after it,
       which must clear ``BIST_DONE`` and ``BIST_RESULT``
   * - ``bist_fault``
     - As ``bist`` with bit 0 of every read of the odd grid macro stuck at 1.
       ``BIST_RESULT`` bit 13, ``BIST_FAIL`` in the first ``STATUS`` read
       that shows ``BIST_DONE``, and a frame checked with the stuck bit
   * - ``errors``
     - 64 x 16 frames with a short line, a long line, a missing ``TUSER``, a
       frame cut after seven lines by the next ``TUSER``, a short last line,
       a long line cut by the next ``TUSER``, a frame one line short (rows 0
       to H-2, then the next ``TUSER``), and an early ``TUSER`` that also
       carries ``TLAST``, each followed by a correct frame. The frame one
       line short must be filled and flag ``ERR_EARLY_SOF`` without a hang.
       Each flag read, cleared and read again, outputs against the model,
       latency not checked
   * - ``flat256``
     - Flat 320 x 16 frames at three levels, at spacing 256 on both axes
   * - ``ring``
     - Every register written and read with four patterns, writes to
       read-only registers, unused addresses and bad grid addresses,
       ``BUSY`` for ``COMMIT`` and ``GRID_WRITE`` with ``core_clk`` stopped,
       unknown commands, frames for other nodes, cut frames, bytes after
       RESP and frames one idle cycle apart. With ``test_mode`` at 1 and
       ``scan_en`` at 0, a ``COMMIT`` must still cross to the core and an
       error flag back to the ring. Then a frame that shows which grid
       writes landed

Every run also checks that no SRAM is enabled while the design is idle
(section Power). The testbench derives idle from the ports: no frame open
from its ``TUSER`` pixel until its last output has been handed over, and no
``GRID_WRITE`` or ``BIST_START`` for the node on the ring within a bounded
time (128 and 2,816 ``core_clk`` cycles). The SRAM models raise an error on
any enable in that state, and each run fails if it saw no idle cycle.

Two mutants of the sign-off's draw over all modules survive (28 of 30
caught, and 18 of 20 in control logic). We read the RTL for each and found
no input that makes it visible at a port:

* ``kdb_coef_interp``, a slot never marked free when the accumulators take
  it. A slot may be refilled only after it is taken, and the refill is
  written 14 cycles after its column job starts. The job for the second
  segment of line y + 1 can start one cycle after the last segment of line y
  is taken at x = X, the largest multiple of 2^SX below W, and its slot is
  taken at x = 2^SX - 1 of line y + 1. The issue advances at most one
  position a cycle, so the slot is ready at least W - X + 2^SX - 15 cycles
  early. That is 5 cycles at SX = 4 with W = 4 mod 16, and at least 17 for
  every other boundary inside a line. A line's first slot is guarded by
  ``start_valid``, which the mutant leaves alone. The accumulators therefore
  never wait for a slot, and the mutant changes no decision. ``test=frames``
  reaches the 5-cycle case.
* ``kdb_line_timing``, the bank read register's valid flags reset to bank 1
  instead of none. After a core reset, bank 1's tag holds the address of its
  last read and looks current. Only the writes of rows 0 and 1 use the tags,
  to skip their own read, so at most the row-0 write of one group takes the
  other three row slots of its word from the read register. Those slots hold
  rows of the frame that the reset cut, and the new frame writes rows 1 to 3
  into them before any output reads them. The write and ``s_axis_tready``
  keep their timing.

Neither could be proved equal by equivalence (``make mutant-proofs``). Each
unit alone differs from its RTL with the unit's inputs free, and a proof of
the whole block was undecided within 600 s.

The two survivors of the draw in control logic (18 of 20 caught) were read
in the same way, and neither is visible at a port:

* ``kdb_noise_ctrl``, ``first`` not cleared by the core reset. ``first``
  shifts every cycle beside ``valid``, which the reset still clears, so a
  bit left over from before the reset can only sit where ``valid`` is 0.
  ``issue_valid`` is low from the first reset edge on, and the first issue
  after a reset waits for input pixel (2, 2), at least 131 beats into a
  frame, so the stale bits have left ``first`` before any new position
  enters. In ``result_user`` such a bit meets ``result_valid`` at 0, and
  ``kdb_stream_out`` stores the sideband only with ``result_valid``. Through
  ``first[1]`` and ``first[2]`` it can load the e2 and e3 settings copies
  once more from the pending bank, no later than the second edge after the
  reset. The first issue after a reset is position (0, 0) of a frame,
  because ``pos`` resets to the origin, and it loads every copy again as it
  enters each stage, so no valid position reads a stray load.
* ``kdb_line_timing``, ``write_own`` set at the write of every line's last
  group, so it stays 1 in rows 2 and up. Those rows then qualify for their
  own read (``own_read``), which is made only when the read register of the
  group's bank holds no current copy or takes a read in that cycle
  (``word_lasting`` low). In the RTL this never happens while a group of row
  R >= 2 waits. Group G is read for output row R - 2 at x = 4G - 6 (groups 0
  and 1 at x = W - 3 and W - 1 of the row before), and the write of the
  group before it, which comes first, waits for column 4G - 3, three issues
  after that read. The next read into the same bank (group G + 4, at x = 4G + 10) needs
  input that staging can take only after group G is written. At W = 4 mod 16
  the read of group 0 for the next row lands in bank 0 in the cycle in which
  the line's last group is written there, and ``write_fire`` holds the own
  read off. The write of the mutant therefore fires in the same cycle as in
  the RTL, whose assertion checks ``word_match`` at every write of rows 2
  and up, and it merges the same word. Widths outside the legal range (not a
  multiple of 4, or below 64) were not considered.

Neither could be proved equal by equivalence. Each unit alone differs from
its RTL with the unit's inputs free (the noise control at ``result_user``
three cycles after a one-cycle reset, the line timing at ``bank_ce[0]`` with
``in_frame_width`` changing from cycle to cycle), and a proof of the whole
block was undecided within 600 s for each.

Both were also simulated outside the testbench with a probe that counts
where the mutant's state differs, on the twelve runs and on twelve extra
cases of widths 64 to 128 with blanking, backpressure, size changes and
short core resets near a frame's first position. The stale ``first`` bits
and the extra ``write_own`` rows were reached, and every output and every
line-buffer read count stayed the same. The stray settings load of the
noise-control mutant needs a reset of two edges at a frame's start and was
not reached. These cases are not kept as testbench runs, since none catches
either mutant.

A third survivor, a mutant that clears the ring probe count while the ring
is up and no answer counts, let the core send status one cycle after its
reset instead of after two probe answers. ``test=resets`` now catches it
(see the ``resets`` row above).

These cases stay open:

* The bank accesses in the worst 16-cycle windows (section Memories) are
  counted by a probe outside the testbench, on copies of the
  ``test=blanking`` and ``test=backpressure`` cases, because the testbench
  sees only the ports and the SRAM enables at idle. No testbench run counts
  or bounds them. The runs check
  only the outputs at those widths against the model.
* The bench cannot shift the scan chains at RTL, and judges no port from a
  shift to its resets, so step 32 checks only that the resets that end a
  scan test clear a requested test and leave the grid as it was.

The findings of the plan review and the runs that cover them are listed in
the Kazoo-DBL design review.
