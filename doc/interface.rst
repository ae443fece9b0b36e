Kazoo-DBL interface
===================

Kazoo-DBL takes 12-bit luma on an AXI4-Stream input at up to one pixel a
cycle of ``core_clk`` and returns the deblurred luma, one frame of exactly W x
H pixels for every frame that it accepts, on a matching AXI4-Stream output.
It is configured and loaded with its field grid over an 8-bit daisy-chained
register ring on ``ring_clk``. This document gives everything that can be
seen at the ports and registers. The structure and budgets behind it are in
the Kazoo-DBL specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core domain reset, active low, any pulse
   * - ``s_axis_tdata``
     - in
     - 16
     - core
     - Pixel in bits 11:0, bits 15:12 ignored
   * - ``s_axis_tuser``
     - in
     - 1
     - core
     - First pixel of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Last pixel of a line
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - Source offers a pixel
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - Block takes a pixel. Driven from registers, 0 in reset
   * - ``m_axis_tdata``
     - out
     - 16
     - core
     - Pixel in bits 11:0, bits 15:12 driven 0
   * - ``m_axis_tuser``
     - out
     - 1
     - core
     - First pixel of a frame
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - Last pixel of a line
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - Block offers a pixel. Driven from registers, 0 in reset
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - Sink takes a pixel
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, at most 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - Ring domain reset, active low, any pulse
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - Ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Ring byte present
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - Ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Ring byte present. Driven from registers, 0 in reset
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - shift
     - Chains 0 to 6 on ``core_clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - shift
     - Chain outputs, same order

In functional use every output is driven from registers, and no input
reaches an output through logic alone. ``s_axis_tready``, ``m_axis_tvalid``
and ``ring_out_valid`` are each a register ANDed with the domain's registered
reset, so they are 0 from the first clock edge of a reset. The other outputs
have a meaning only while their valid is high.

Pixel streams
-------------

A pixel is unsigned, in ``TDATA[11:0]``. A line is W pixels and a frame is H
lines, with W and H taken from the configuration (section Configuration).
``TUSER`` marks pixel (0, 0) and ``TLAST`` marks pixel W-1 of every line. A
transfer takes place at a rising edge of ``core_clk`` at which ``TVALID`` and
``TREADY`` are both high. There is no ``TKEEP``, ``TSTRB``, ``TID`` or
``TDEST``.

Input
  ``s_axis_tready`` is driven from registers and never depends on
  ``s_axis_tvalid`` in the same cycle. It is low in these cases and no others:

  * while the core domain is in reset, and after it until a configuration
    has arrived (section Resets)
  * while a ``TUSER`` pixel is parked inside the block (below)
  * while fill pixels complete a short line or a short frame (section Frame
    errors)
  * between frames, while a size change drains or a memory test is
    requested or runs, whether or not a pixel is offered (section Requests
    that meet)
  * while the input's next line-buffer write would overwrite a row that a
    pending output still needs, which happens only after ``m_axis_tready``
    has held the output.

  When the block is configured, no BIST is requested, the frames are legal
  and all of one size, and ``m_axis_tready`` is high, ``s_axis_tready`` is
  high in every cycle, at line and frame boundaries too, whatever the
  horizontal and vertical blanking.

Parked start of frame
  ``s_axis_tready`` is decided a cycle ahead, so a ``TUSER`` pixel can be
  transferred in a cycle in which its frame cannot start. This happens when
  it arrives while the current frame is not complete (``ERR_EARLY_SOF``), or
  in the cycle in which a hold rises (a size change, BIST or the input hold).
  The block then parks the pixel with its ``TLAST`` and holds
  ``s_axis_tready`` low. It completes the current frame with fill pixels if
  needed, waits until no hold is left, and starts the new frame with the
  parked pixel. A parked pixel does not count as a frame in flight, so a BIST
  requested while it waits runs first (section Memory test).

Output
  The block sends exactly W x H pixels for every frame that it accepts, in
  raster order, unless a core reset cuts the frame, with ``m_axis_tuser`` on (0, 0) and ``m_axis_tlast`` on x =
  W-1 of every line, using that frame's W and H. ``m_axis_tdata[15:12]`` is 0.
  Once ``m_axis_tvalid`` is high it stays high, with data, ``tuser`` and
  ``tlast`` unchanged, until the transfer. The only exception is a core
  reset, which withdraws the pixel (section Resets). ``m_axis_tready`` may
  change in any cycle.

Latency
  Output (y, x) with x < W-2 and y < H-2 is handed over at most 8 cycles
  after the handshake of input (y+2, x+2), at full rate and at any lower
  rate, with ``m_axis_tready`` high. For input with a constant
  line period of L cycles, at most 4 cycles between the pixels of a line and
  the same pixel timing in every line, and with ``m_axis_tready`` high,
  output (y, x) is handed over at most 2L + 16 cycles after input (y, x). This holds for every pixel, the last two
  columns and the last two rows included. For pixels more than 4 cycles
  apart the bound becomes 2L + 2k + 8, with k the cycles between pixels.

Throughput
  One pixel a cycle. The workload run prints ``FIGURE pixels_per_kcycle N``,
  the input pixels accepted per 1,000 cycles while the source offers data and
  the sink is ready. The limit is 1,000.

Frame errors
------------

The stream input counts x and y against the frame's W and H. A pixel that
breaks the frame structure is handled as below, and its error is set in
``STATUS``. The output still carries W x H pixels for the frame.

.. list-table::
   :header-rows: 1
   :widths: 20 26 46 8

   * - Error
     - Condition
     - Action
     - Bit
   * - ``ERR_SHORT_LINE``
     - ``TLAST`` on pixel x < W-1
     - The line is completed with fill pixels
     - 8
   * - ``ERR_LONG_LINE``
     - No ``TLAST`` on pixel W-1
     - Raised at pixel W-1, also when the next pixel carries ``TUSER``. The
       line ends at pixel W-1. The following pixels are accepted and dropped
       up to and including the next ``TLAST``, and raise no
       ``ERR_MISSING_SOF``. A ``TUSER`` pixel among them
       starts a frame as in the row below
     - 9
   * - ``ERR_EARLY_SOF``
     - ``TUSER`` while the current frame is not complete
     - The ``TUSER`` pixel is parked. The frame is completed with fill
       pixels, its open line and every missing line, and then the parked
       pixel starts the new frame
     - 10
   * - ``ERR_MISSING_SOF``
     - A pixel without ``TUSER`` where a frame must start
     - The pixel and all that follow are accepted and dropped until a
       ``TUSER`` pixel. The error is set once, at the first dropped pixel
     - 11

A fill pixel repeats the last pixel taken into the frame, which is the
value held in the input register. Dropped pixels never count and never
change it, and a parked ``TUSER`` pixel is not used as fill. Fill runs at one
pixel a cycle with ``s_axis_tready`` low, so a frame that arrives one line
short holds the input for one line period and then takes the next frame.

Two errors from one pixel are handled in the order in which the pixel is
taken. An early ``TUSER`` pixel that also carries ``TLAST`` raises
``ERR_EARLY_SOF`` for the old frame and then ``ERR_SHORT_LINE`` for the new
one, and ``STATUS`` shows both bits.

A core reset aborts the frame in flight and sets no error. The input then
accepts and drops pixels until a ``TUSER`` pixel, again with no error.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. The block forwards every
byte from ``ring_in_*`` to ``ring_out_*`` exactly one ``ring_clk`` cycle later.
A frame is a run of consecutive cycles with ``ring_in_valid`` high, and at
least one cycle with ``ring_in_valid`` low separates two frames. The node
takes a frame only if ``ring_in_valid`` was low in the cycle before its byte
0, which matters only after a ring reset (section Resets).

Hop addressing
  Byte 0 of a frame is the hop count HOP. A node that receives HOP = 0 is the
  frame's target. Every node, the target included, forwards HOP - 1 modulo
  256, so the target forwards 0xFF and no later node on a ring of fewer than
  255 nodes acts on the frame. A frame sent with HOP = n therefore reaches
  the node with n nodes before it and returns to the ring master with HOP =
  n - N modulo 256 on a ring of N nodes. No strap is needed.

.. list-table::
   :header-rows: 1
   :widths: 20 56 8

   * - Command (byte 1)
     - Bytes after the command
     - Length
   * - 0x01 ``REG_WRITE``
     - ADDR, DATA_LO, DATA_HI, RESP
     - 6
   * - 0x02 ``REG_READ``
     - ADDR, DATA_LO, DATA_HI, RESP. The target replaces DATA and RESP
     - 6
   * - 0x03 ``GRID_WRITE``
     - WADDR_LO, WADDR_HI, 16 data bytes (bits 7:0 first), RESP
     - 21

RESP is sent as 0x00, and the target writes the response into it.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - RESP
     - Name
     - Meaning
   * - 0x00
     - none
     - No node took the frame (wrong HOP, unknown command or a frame cut short)
   * - 0x01
     - ``OK``
     - Done
   * - 0x02
     - ``BUSY``
     - Refused because a request of the same kind is pending, or because the
       core has not yet answered the probes after a reset (section Resets),
       with no effect
   * - 0x03
     - ``BAD_ADDRESS``
     - Refused because the address is not mapped, with no effect. A read
       returns data 0

Timing of a frame at its target:

* A ``REG_READ`` samples the register once, in the cycle in which DATA_LO is
  received, and returns both data bytes from that sample.
* A ``REG_WRITE`` takes effect in the cycle in which its RESP byte is
  received. ``BUSY`` (only for ``CONTROL``) and ``BAD_ADDRESS`` are decided
  in that cycle.
* A ``GRID_WRITE`` is answered ``BAD_ADDRESS`` if WADDR is not mapped (section
  Field grid). Otherwise it is answered ``BUSY`` if ``GRID_PENDING`` was 1
  when its WADDR_HI byte was received, and ``OK`` if not. An accepted write
  is taken, and ``GRID_PENDING`` rises, when its RESP byte is received.
* A frame with an unknown command is forwarded unchanged apart from HOP. A
  frame that ends before its RESP byte has no effect. Bytes after RESP are
  forwarded unchanged.
* A ``REG_READ`` cut before its RESP byte still has the data bytes that passed
  the target replaced.

Registers
---------

Registers are 16 bits wide, in the ring domain, at 8-bit addresses. Unused
bits read 0 and ignore writes. A write to ``ID``, to ``BIST_RESULT`` or to
the read-only bits of ``STATUS`` is ignored and answered ``OK``. Any address
not listed is answered ``BAD_ADDRESS``.

.. list-table::
   :header-rows: 1
   :widths: 11 22 12 37 18

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - 15:0 0x4B44
     - constant
   * - 0x01
     - ``CONTROL``
     - WO
     - 0 ``COMMIT``, 1 ``BIST_START``. Write 1 to act, reads 0
     - no state
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - See the table below
     - 0x0003 at ring reset
   * - 0x03
     - ``BIST_RESULT``
     - RO
     - 13:0 one fail bit a macro, valid while ``BIST_DONE`` is 1
     - 0 at ring reset
   * - 0x04
     - ``WIDTH``
     - RW
     - 12:0 W
     - no reset
   * - 0x05
     - ``HEIGHT``
     - RW
     - 12:0 H
     - no reset
   * - 0x06
     - ``GRID_GEOMETRY``
     - RW
     - 3:0 ``SX``, 7:4 ``SY``
     - no reset
   * - 0x07
     - ``NOISE_OFFSET``
     - RW
     - 15:0
     - no reset
   * - 0x08
     - ``NOISE_SLOPE``
     - RW
     - 7:0
     - no reset
   * - 0x09
     - ``CORE_GAIN``
     - RW
     - 7:0, unsigned Q4.4
     - no reset
   * - 0x0A
     - ``EDGE_SHIFT``
     - RW
     - 3:0
     - no reset
   * - 0x10 to 0x17
     - ``BLEND_TABLE_0`` to ``_7``
     - RW
     - 6:0 entry 2i, 14:8 entry 2i+1 of register i
     - no reset

A register without reset reads an undefined value until it is first written.
Software writes every register from 0x04 to 0x17 before the first
``COMMIT``.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 22 10 60

   * - Bit
     - Name
     - Access
     - Set and cleared
   * - 0
     - ``COMMIT_PENDING``
     - RO
     - A committed set is on its way to the core, or waits for the core to
       leave reset and answer the probe. Also 1 after a reset of either
       domain until the core has answered the probes (section Resets), and
       while a ``TUSER`` pixel is parked (section Configuration). While both
       clocks run, no reset or probe is under way and no ``TUSER`` pixel is
       parked, it falls within 12 ``ring_clk`` plus 12 ``core_clk`` periods
       after the RESP byte of the ``COMMIT``
   * - 1
     - ``GRID_PENDING``
     - RO
     - A grid word is on its way to the core or not yet written. When it
       reads 0 again the word is in the macro. A word that the core takes
       while a test is requested or running is written after the test, and
       this bit stays 1 until then (section Memory test). Also 1 after a
       reset of either domain until the core has answered the probes. A
       ring reset clears it while such a word can still be held in the
       core (section Resets). While both clocks run, no reset or probe is
       under way and no memory test is requested or running, it falls
       within 12 ``ring_clk`` plus 12 ``core_clk`` periods after the RESP
       byte of the ``GRID_WRITE``
   * - 2
     - ``BIST_PENDING``
     - RO
     - From ``BIST_START`` until the result arrives, or until a core reset
       abandons the test
   * - 3
     - ``BIST_DONE``
     - RO
     - A test has finished since the last ``BIST_START``. Cleared by
       ``BIST_START`` and by a ring reset
   * - 4
     - ``BIST_FAIL``
     - RO
     - OR of ``BIST_RESULT``
   * - 5
     - ``CONFIGURED``
     - RO
     - Set by ``COMMIT``. The committed copy is valid. Cleared by a ring
       reset
   * - 8
     - ``ERR_SHORT_LINE``
     - W1C
     - Sticky, section Frame errors
   * - 9
     - ``ERR_LONG_LINE``
     - W1C
     - Sticky
   * - 10
     - ``ERR_EARLY_SOF``
     - W1C
     - Sticky
   * - 11
     - ``ERR_MISSING_SOF``
     - W1C
     - Sticky
   * - 12
     - ``LOST``
     - W1C
     - Sticky. A request from the ring side was abandoned because the core
       was reset, also when it is sent again afterwards, or a status update
       was dropped by a ring reset (section Resets)

After a ring reset ``STATUS`` reads 0x0003 until the core has answered the
probes, and 0 after that. An event and a write of 1 to
the same sticky bit in one cycle leave the bit set. Frame errors and BIST
results reach ``STATUS`` within 12 ``ring_clk`` plus 12 ``core_clk`` periods
after the core sees them while both domains run. After a reset of either
domain they wait for the probes of section Resets.

Configuration
-------------

A setting passes through four copies before it is used:

1. ``REG_WRITE`` changes a working register in the ring domain.
2. ``COMMIT`` copies all working registers into the committed copy and sends
   it to the core. ``COMMIT_PENDING`` is 1 until the transfer has finished.
3. The core copies the committed set into its staged set and from then on
   accepts frames.
4. When a frame's ``TUSER`` pixel is taken, the staged set is copied whole
   into the pending bank. Each part of the pipeline then loads its own copy
   from the pending bank as the frame reaches it.

A ``TUSER`` pixel is taken at its transfer, also when it is then parked
(section Pixel streams). The core takes no ``COMMIT`` from that transfer
until the pixel has started its frame, so a parked frame copies the set in
force at its transfer, and ``COMMIT_PENDING`` stays 1 meanwhile. With
``m_axis_tready`` high this lasts at most the fill of the frame in flight
(W x H - 1 ``core_clk`` cycles), a size-change drain (2W + 8 cycles) and
about 2,570 cycles for each memory test that runs first, and then the usual
crossing. Each cycle in which ``m_axis_tready`` holds the output adds one.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Setting
     - Loaded from the pending bank
   * - W, H for the input counters and checks
     - When the frame's ``TUSER`` pixel is taken
   * - W, H for the output position, replication, ``tuser`` and ``tlast``
     - When the frame's first output position (0, 0) is issued
   * - ``SX``, ``SY``
     - When the interpolator starts fetching the frame's first line
   * - ``NOISE_OFFSET``, ``NOISE_SLOPE``, ``CORE_GAIN``, ``EDGE_SHIFT``, blend
       table
     - At each pipeline stage, when the frame's first position reaches it

The result is one rule: every output pixel of a frame uses the staged set
that was in force when the frame's ``TUSER`` pixel was taken. From the ring
side, a frame that starts after ``COMMIT_PENDING`` has read 0 uses the new
set, and a frame that starts while it is 1 uses the old set or the new one,
always whole.

Legal values. A committed set outside these ranges is not supported, and the
block does not check it:

* ``SX`` and ``SY`` from 4 to 8.
* W from 64 to 4,096, a multiple of 4, and at most 16 x 2^SX.
* H from 16 to 3,072, and at most 12 x 2^SY. Node row ry + 1 is read even
  where fy = 0, so the last row that a frame reads, ((H-1) >> SY) + 1, must
  be inside the 13-row grid. H is therefore at most 3,072 even at ``SY`` = 8,
  and a 3,840 x 2,160 frame needs ``SX`` = ``SY`` = 8.
* ``EDGE_SHIFT`` from 0 to 11, blend entries from 0 to 127 (64 keeps the
  detail whole).

An illegal grid geometry gives wrong coefficients but does not stop the
stream.

Field grid
----------

Node (r, c), with r from 0 to 12 and c from 0 to 16, holds 25 signed
coefficients from -511 to 511 (-512 is not allowed). Its 250-bit vector holds
tap t in bits 10t+9 to 10t, and tap t = 5 (dy + 2) + (dx + 2) weighs the
pixel at (y+dy, x+dx). The node lives in macro r mod 2 at words 2 ((r >> 1) x
17 + c) and that plus 1. Word 0 holds bits 127:0 of the vector and word 1
bits 249:128, with its bits 127:122 sent as 0. A frame reads node columns 0
to ((W-1) >> SX) + 1 and node rows 0 to ((H-1) >> SY) + 1, and every node
that it reads must hold legal coefficients. A coefficient of 256 on the
centre tap alone passes the input unchanged.

``GRID_WRITE`` writes one word. WADDR is WADDR_HI x 256 + WADDR_LO. Bit 8
selects the odd-row macro, bits 7:0 the word, and bits 15:9 must be 0. A word
above 237 in the even macro or above 203 in the odd one is ``BAD_ADDRESS``.
Only one grid write is outstanding at a time. When the core takes the
request it copies the word and its address into its own registers. It writes
the word in the first cycle in which the interpolator does not read that
macro and no memory test is requested or running, and ``GRID_PENDING`` falls
after the write. There is no grid read command. The grid is checked through
the output.

Memory test
-----------

Writing 1 to ``CONTROL.BIST_START`` requests a test. The core starts it when
no frame is in flight, that is, when the last output of the previous frame
has been issued and no ``TUSER`` pixel has been taken since. A parked
``TUSER`` pixel does not count, and it starts its frame after the test. While
the test is requested or running, no frame starts. All 14 macros are tested
in parallel over their 256 words with all-0 and all-1 words, by March C-, whose
six elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and down
r0. That is 2,560 operations, one a cycle, so a test takes about 2,570
``core_clk`` cycles.

Each read is compared inside its storage unit, and its mismatch bit is ready
three cycles after the read. In the core the done flag and the 14 fail bits
rise together one cycle after the last mismatch bit, and they cross to the
ring domain in one status update. ``BIST_DONE`` and ``BIST_RESULT`` are
therefore set in the same cycle, so ``BIST_DONE`` is never read without its
fail bits, and ``BIST_PENDING`` falls with them. A ``BIST_START`` that
arrives while a test runs, which can happen only after a ring reset has
cleared ``BIST_PENDING``, is held, and the test runs again when the first one
ends. ``BIST_DONE`` and ``BIST_RESULT`` then first show the result of the
test that was running, while the second one runs, and the second result
replaces it when that test ends. No testbench run covers this case.

``BIST_RESULT`` bit 3b + s belongs to line-buffer bank b slice s (bits 0 to
11), bit 12 to the even grid macro and bit 13 to the odd one. A bit is 1 if
any compare in that macro failed.

The test overwrites the line buffer and the grid. A passing test leaves every
word of both grid macros 0, so every coefficient and the filtered value F
are 0 until the grid is loaded again. The line buffer needs nothing. The test
runs only in functional use, since ``test_mode`` holds every macro disabled.

The core holds grid writes from the cycle in which it takes a
``BIST_START`` until the test has ended, so the test does not clear a word
that software sent after the ``BIST_START``. The test is requested from that
take until the frame in flight has ended, and then runs for about 2,570
``core_clk`` cycles. Software sees this as follows:

* A ``GRID_WRITE`` made while ``GRID_PENDING`` is 0 is answered ``OK`` as
  always. If the core takes it while a test is requested or running, the
  word is written after the test ends, and ``GRID_PENDING`` stays 1 until
  then.
* Every ``GRID_WRITE`` made meanwhile is answered ``BUSY`` with no effect,
  because ``GRID_PENDING`` is 1. Software repeats it until it is answered
  ``OK``, as it does for any ``BUSY``.
* A grid loaded after the test has been requested is therefore complete once
  ``GRID_PENDING`` reads 0 after the last word, whether or not software knows
  of the test. ``BIST_DONE`` need not be awaited.

``BIST_START`` is not held, and ``COMMIT`` is held only while a ``TUSER``
pixel is parked (section Configuration).

With ``core_clk`` stopped, a ``BIST_START`` and a later ``GRID_WRITE`` can
both be on their way when the clock starts, and the core then takes them in
one cycle. The write is held from that cycle as well, so the word is
written after the test.

Resets
------

The two domains are reset apart, by ``core_rst_n`` and ``ring_rst_n``. The
same rules hold for both:

* A low pulse of any length resets the domain, so a glitch on a reset port is
  a reset.
* The domain enters reset at the first rising edge of its clock after the
  port falls. A transfer at that edge still completes, because the domain's
  logic is not yet in reset there, and no transfer completes at a later edge
  until the reset ends.
* The domain leaves reset at the third rising edge after the port rises, and
  its logic acts normally from the fourth. It is in reset for at least two
  cycles, however short the pulse.
* The other domain catches the same port on its own clock, so a pulse
  shorter than its clock period is never missed. A clock that is stopped
  catches the pulse when it starts again.
* With ``test_mode`` at 1 the port drives the domain's reset directly.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * -
     - Core reset alone
     - Ring reset alone
   * - Ports
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first edge
       after the port falls. ``s_axis_tready`` stays low after the reset until
       a configuration has arrived
     - ``ring_out_valid`` is low from the first edge after the port falls.
       Bytes received in reset are neither acted on nor forwarded
   * - Cleared
     - The frame in flight and every pending output (the FIFO is emptied),
       the stream and line state, a grid write or BIST in progress, the
       core side of every crossing, and the core's configured flag
     - The ring node's parser and output register, ``STATUS`` (the error
       and ``LOST`` bits, ``BIST_DONE``, ``CONFIGURED`` and, with the ring
       side of every request, the pending bits), and ``BIST_RESULT``
   * - Kept
     - The whole ring domain, the SRAM contents (apart from what a stopped
       test overwrote), and the staged set and pending bank (unused until a
       new set arrives)
     - The working registers, the committed copy, the staged grid word and
       its address, and the whole core domain, including a grid word that
       the core has taken. Frames continue with the core's own copies
   * - Afterwards
     - If ``CONFIGURED`` is 1 the ring side sends the committed set again
       once the core has answered the probe (``COMMIT_PENDING`` is 1
       meanwhile). The input then accepts and drops pixels until a ``TUSER``
       pixel
     - ``CONFIGURED`` is 0 until the next ``COMMIT``. A later core reset
       therefore waits for a ``COMMIT`` before it accepts pixels

A core reset cuts the output frame in flight. The downstream stage sees a
frame without its last pixels, and the pixel that was offered at the reset is
withdrawn without a transfer.

After a reset pulse of the other domain, a side raises no new request until
the other domain, out of reset, has answered a one-bit four-phase probe.
After its own reset a side waits for two answers, because the other side may
still answer a probe that the reset dropped. ``BIST_START`` on the ring side
and status updates on the core side, when made meanwhile, are kept and sent
once the probes are answered.

``COMMIT`` and ``GRID_WRITE`` are refused meanwhile. A reset of either domain
withdraws the ring side of a request, but the core's synchronizer can still
hold it, and with ``core_clk`` stopped it holds it until the clock runs
again. The core may take it then and copy the committed set or the staged
grid word, so neither may change until the core has answered the probes.
Until then ``COMMIT_PENDING`` and ``GRID_PENDING`` read 1, and a ``COMMIT`` or
``GRID_WRITE`` is answered ``BUSY`` with no effect. With both clocks running
this lasts at most 24 ``ring_clk`` plus 24 ``core_clk`` periods after the last
domain to be reset leaves reset (142 ns at 5 ns and 909 ps), wherever a reset
of either domain falls in the other domain's probe exchange. With
``core_clk`` stopped, or the core held in reset, it lasts until the core runs
out of reset. ``BIST_PENDING`` likewise stays 1 until then if a test was
requested, and status updates wait until the ring domain has left its
reset.

First access after a reset:

* Core. A pixel offered from the first cycle after the reset is held by
  ``s_axis_tready`` until the configuration has arrived. When the ring domain
  holds a committed set (``CONFIGURED`` is 1), both clocks run and neither
  domain was reset in about the 15 ``ring_clk`` cycles before this reset,
  ``s_axis_tready`` rises at most 7 ``ring_clk`` periods plus 7 ``core_clk``
  periods after ``core_rst_n`` rises (41.4 ns at 5 ns and 909 ps).
  The pixel is then transferred, and dropped unless it carries ``TUSER``.
  While three ``core_clk`` periods fit in one ``ring_clk`` period, as at the
  nominal clocks, 4 ``core_clk`` periods are enough in place of 7 (38.6 ns),
  and ``test=resets`` asserts that tighter bound. Run 010 measured 34.0 to
  37.8 ns over the 8 resets that the run had then.
* Ring. A frame may start in the first cycle after the reset, with its byte
  0 sampled at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises,
  provided that ``ring_in_valid`` was low in the cycle before. The rest of a
  frame that was in progress when the reset ended is neither acted on nor
  forwarded, so the next node never sees a cut frame as a new one. A
  ``COMMIT`` or ``GRID_WRITE`` in the first frame after the reset is
  answered ``BUSY`` until the core has answered two probes, and software
  repeats it once ``STATUS`` shows its pending bit at 0. A ``BIST_START``
  is answered ``OK`` and waits, with ``BIST_PENDING`` at 1.

Requests that cross a reset of the other domain:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Request
     - Core reset
     - Ring reset
   * - ``COMMIT``
     - If sent and not yet acknowledged it is abandoned and ``LOST`` is set,
       even though the committed set is sent again once the core has left
       reset and answered the probe. A ``COMMIT`` made before then is
       answered ``BUSY``
     - The core has taken the set or not, always whole, also when
       ``core_clk`` was stopped and the core takes it after the reset.
       ``CONFIGURED`` is cleared, and a ``COMMIT`` is answered ``BUSY`` until
       the core has answered the probes
   * - ``GRID_WRITE``
     - If sent and not yet acknowledged it is abandoned and ``LOST`` is set.
       The word was written whole or not at all. A ``GRID_WRITE`` made before
       the core has left reset and answered the probe is answered ``BUSY``
     - The core copies the word and its address when it takes the request,
       so the word is written whole or not at all, and never to another
       address, also when ``core_clk`` was stopped and the core takes it
       after the reset. A ``GRID_WRITE`` is answered ``BUSY`` until the core
       has answered the probes
   * - ``BIST_START``
     - If sent it is abandoned and ``LOST`` is set. A test that was running
       stops, leaving the line buffer and grid partly overwritten. A test
       still waiting for the frame in flight is dropped with the frame, and a
       grid word held behind it is not written (``LOST`` is set for it as
       well). A request made while the core is in reset waits and is sent
       then
     - The test runs or not. A test that ends after the ring reset reports
       its result. ``BIST_PENDING`` is cleared. A ``GRID_WRITE`` made after
       the reset is held until the test has ended, also when the test still
       waits for a frame. A ``BIST_START`` made while the test still runs is
       held and runs again after it. A ``BIST_START`` that reaches the core
       while the test taken before the reset still waits for the frame in
       flight joins that test, and one result is reported
   * - Status (core to ring)
     - An update in flight and the errors not yet sent are lost, without
       ``LOST``
     - An update in flight is dropped, and ``LOST`` is set by the next
       update

The committed set and the staged grid word therefore never change while the
core can still take a request for them, whatever the clocks and resets do.
Release 1.0 let a ``GRID_WRITE`` change the staged word after a ring reset
while a stopped core still held the old request, and relied on software to
keep ``core_clk`` running. Release 1.1 refuses the request instead, and
``test=resets`` stops ``core_clk`` with a request on its way, resets either
domain and writes again, and checks every grid word.

A ``BIST_START`` that the core has taken before a ring reset, while a frame
is in flight, runs only when that frame has ended. The reset clears
``BIST_PENDING``, so software cannot tell that the test is still to run.
Grid writes made after the reset are held by the core until the test has
ended (section Memory test). Once the fence is over, the first
``GRID_WRITE`` is answered ``OK``, ``GRID_PENDING`` stays 1 until the frame
has ended and the test has run, and every ``GRID_WRITE`` meanwhile is
answered ``BUSY``. The result of the test then reaches ``STATUS``. Software
loads the grid as after any other reset and needs no rule of its own.
Releases 1.0 to 1.2 wrote those words at once, and the test cleared them.
``test=resets`` step 28 covers this case, and fails on release 1.2.

Two limits of that hold remain, and software must allow for them:

* The test waits for the frame in flight, so a frame that never ends (a
  source stopped after some lines, or ``m_axis_tready`` held low) holds the
  grid write for as long. After a ring reset that may have cut a
  ``BIST_START``, software lets the frame in flight end, or resets the core,
  before it waits on ``GRID_PENDING``.
* After a ring reset ``GRID_PENDING`` at 0 means only that a new
  ``GRID_WRITE`` is accepted. A word that the core took before the reset
  can still be held behind a test, and it is written after the test, ahead
  of any later word. A ``BIST_DONE`` after a ring reset can come from a test
  requested before it.

After a reset of either domain that may have cut a request, software reads
``STATUS`` and repeats the request. A grid that may hold a cut test pattern is
loaded again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Grid write and interpolator read of one macro in one cycle
     - The read wins. The write is made in the first cycle in which the
       interpolator does not read that macro, so a read and a write of one
       word never share a cycle. Every read after the write cycle returns the
       new word
   * - Grid write during a frame
     - Allowed, and the order is free. Lines whose read of the word came
       before the write use the old word, later ones the new. A frame that
       must use one grid throughout is preceded by its writes while no frame
       is in flight
   * - Grid write while BIST is requested or runs
     - Answered ``OK`` if ``GRID_PENDING`` is 0, and written after the test
       ends. ``GRID_PENDING`` stays 1 until then, so a second
       ``GRID_WRITE`` is answered ``BUSY``
   * - Register write during a frame
     - Changes the working register only, with no effect until ``COMMIT``
   * - ``COMMIT`` during a frame
     - No effect on a frame that has started. Applies from the next start of
       frame
   * - ``COMMIT`` taken by the core in the cycle of a start of frame
     - The frame keeps the previous set, and the new set applies from the
       next frame
   * - ``COMMIT`` while a ``TUSER`` pixel is parked
     - Taken after the pixel has started its frame, so the parked frame keeps
       the previous set. ``COMMIT_PENDING`` stays 1 until then
   * - Size change between frames
     - The new frame's ``TUSER`` pixel waits, with ``s_axis_tready`` low,
       until the previous frame's last output has been issued. The pixel may
       be transferred and held inside during the wait. Every output of the
       previous frame keeps the old size
   * - ``BIST_START`` while pixels stream
     - The frame in flight completes normally. The test starts when its last
       output has been issued, and the next start of frame waits until the
       test ends
   * - ``BIST_START`` and a ``TUSER`` pixel in one cycle
     - The frame wins and the test waits for its last output
   * - ``BIST_START`` while a ``TUSER`` pixel is parked
     - The test runs first, and the parked pixel then starts its frame
   * - Two ``COMMIT``, two ``GRID_WRITE`` or two ``BIST_START``
     - The second, while the first is pending, gets ``BUSY`` and has no
       effect. A ``CONTROL`` write with both bits acts on each bit alone and
       answers ``BUSY`` if either was refused
   * - Two ``REG_WRITE`` to one register
     - Applied in ring order, the last one wins
   * - ``REG_READ`` of ``STATUS`` and a status update in one cycle
     - The read returns the value before or after the update, both bytes
       from one sample
   * - Status event and a W1C write of the same bit in one cycle
     - The bit stays set

Datapath arithmetic
-------------------

The reference model implements exactly the arithmetic below. Pixels p are
unsigned 12-bit, and p_t is the window pixel of tap t. Output positions are (y, x) with 0 <= y < H and 0 <= x < W.
The window pixel at (y+dy, x+dx), dy and dx from -2 to 2, is taken with the
row index clamped to 0..H-1 and the column index to 0..W-1. ``>>`` is an
arithmetic shift (floor) and every other operation is exact unless stated.

Coefficient interpolation, for each tap t, with C[r][c][t] the grid
coefficients, sx = ``SX`` and sy = ``SY``::

   ry = y >> sy        fy = y & (2^sy - 1)
   Vt[c] = (C[ry][c][t] * (2^sy - fy) + C[ry+1][c][t] * fy) << (10 - sy)
   cx = x >> sx        fx = x & (2^sx - 1)
   D   = Vt[cx+1] - Vt[cx]
   inc = (D + 2^(sx+3)) >> (sx + 4)
   if fx mod 16 == 0:
       K   = (Vt[cx] << 4) + (fx / 16) * (D << (8 - sx))
       acc = (K + 2^7) >> 8
   else:
       acc = acc(y, x-1) + inc          16-bit two's complement
   coef[t] = acc >> 4                   signed 12-bit, 2 fraction bits

Vt has 10 fraction bits and K 14, both exact. acc is the 16-bit register that
steps once a pixel, with 6 fraction bits. Its error against exact bilinear
interpolation is at most 1/2 (reload) + 15 x 1/2 (increments) units of 2^-6,
which is 1/8 LSB of a coefficient. The bound is inclusive and is reached:
the model's own test (``python3 model/test_model.py``) finds a worst error
of exactly 1/8 LSB over ``SX`` and ``SY`` from 4 to 8.

Multiply array. With ``TAPS`` = 25 every tap is used. With 21 the corner taps
0, 4, 20 and 24 are left out::

   F = clamp((sum over t of p_t * coef[t] + 512) >> 10, 0, 4095)

Noise control, over the inner 3x3 (dy and dx from -1 to 1) of the same
window::

   S = sum p          Q = sum p^2          V = 9 * Q - S * S
   N = NOISE_OFFSET + ((NOISE_SLOPE * S) >> 2)
   T = (CORE_GAIN * N) >> 4
   cored = V < T
   E = max(|p(y, x+1) - p(y, x-1)|, |p(y+1, x) - p(y-1, x)|)
   w = BLEND[min(15, E >> EDGE_SHIFT)]            7-bit, 0..127
   d = 0 if cored else F - p(y, x)                signed 13-bit
   out = clamp(p(y, x) + ((d * w + 32) >> 6), 0, 4095)

V is 81 times the local variance and N is 81 times the noise variance
(offset plus slope times the local mean). All comparisons are between
non-negative integers.
