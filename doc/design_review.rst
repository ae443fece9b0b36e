Kazoo-DBL design review
=======================

The plan was reviewed before design work by reviewers who had taken no part
in it and had only the requirements and the plan (DR-01 to DR-15). A second
review of the fixed plan found five more cases (R2-1 to R2-5). After release
1.0, the reset crossings of its RTL and the reset fence of release 1.1 were
worked edge by edge against the RTL, with both resets and a stopped and
restarted ``core_clk`` (R3-1 to R3-7). Every finding is a failing case worked
through the plan or the RTL. The fixes are part of the Kazoo-DBL
specification and the Kazoo-DBL interface, and no limit was eased.

Testbench runs are named by their ``+test=`` argument, and their results are
recorded in runs/. The power and SRAM duty checks have run on the routed
netlists named below, and the sign-off IR check on the routed design of
commit 0bd0ce1.

For release 1.2, the spare-cell plan (Kazoo-DBL specification, section Spare
cells) was checked against the first routed layout of release 1.2 that
holds release 1.1's pins (R4-1 to R4-9). That layout was built from commit
3ff5415 with the spare stage and the held pins not yet committed, and it is
not recorded in runs/. Its routed netlist has the SHA-256 prefix 830b1d5b,
and its spare-cell report passes every item. Two fixes were worked through
the plan by hand: release 1.1's reset fence, taken as if it were made from
spares on release 1.0's netlist, and the two fixes that R3-5 names. Cell
places, distances, tie nets, clock leaves and scan neighbours were measured
on the layout's DEF and netlist. The slack of the paths that the fixes
touch, and the clock latencies, were read with sta from the layout's
extracted parasitics in the func mode at SS and FF. The delay of new wires
and gates was estimated from distance. No edit was made to the layout, and
no fix was simulated, routed or proved equivalent to the RTL. R4-5 to R4-9
are faults in the plan. Each came with a proposed fix, and the Fix column
says what the plan and the flow then changed. R4-1, R4-3 and R4-4 were
measured again in the same way on the final release 1.2 layout of run 009
(routed netlist SHA-256 prefix f8824b76), after the groups changed, and for
R4-3 and R4-4 the spare was also joined to its nets in sta's memory to
estimate its delay.

For release 1.3, the fix of R3-5 was worked edge by edge against the RTL
before it was laid out, by a reviewer who had taken no part in it (R5-1 to
R5-9). The RTL was read and not simulated, and the results of
``test=resets`` steps 28 to 33 were taken from their own runs. The metal
mapping was checked against the routed netlist of release 1.2 (SHA-256
prefix f8824b76) with a script outside the repository, which is not kept.
It cuts the netlist at register outputs and ports, evaluates the next
states of ``write_taken`` and ``grid_wr_done`` and the CE, WE and address
pins of both grid macros for every combination of their register inputs,
``test_mode`` and ``core_rst_n``, and compares each with the RTL's
equations. On the release 1.2 netlist it finds every target equal to the
release 1.2 RTL. Slack was read with sta from run 009's parasitics in the
func mode at SS and FF, with the spare joined only in sta's memory. The
shift mode was not timed. R5-1 and R5-2 changed the fix before the layout,
and the Fix column says what release 1.3 then did.

For release 1.4, the power plan (Kazoo-DBL specification, sections Power
and Threshold-voltage mix), the trunk gate of commit 0e9b18c and the bank
gates of the working tree in ``kdb_line_buffer``, ``kdb_regs`` and
``kdb_ring_node`` were worked edge by edge against the RTL and compared with
release 1.3 (R6-1 to R6-8). The cases were the first pixel after a blank,
a pixel on the last drain edge, ring requests, memory test, resets and scan
with the trunk stopped, and every signal that crosses between the running
branch and the trunk. We ran three scratch assertions bound into the top
(module ``kdb_trunk_checks``) in the twelve testbench runs, and one
standalone testbench (``trunk_reset_tb``) with the simulator. The design
check refuses a bench that binds into the design, so these checks are
review probes and not part of the testbench. Clock latencies and setup
times were read from run 011's timing reports and the kit's SS Liberty. No
layout was built, so the enable slack of the trunk gate and the balance of
the two branches are estimates. The testbench runs two-state, so X before
the first reset was worked by hand and not simulated. No scan shift and no
gate-level run were made.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - At partial load, input (y+2, x+2) arrives two lines and 8 cycles after
       input (y, x). A 12-stage pipeline then gave two lines and 20 cycles,
       over the bound of two lines and 16
     - serious
     - 8 register stages from the handshake of input (y+2, x+2) to the output
       handshake. The 3x3 statistics run beside the multiply array and
       register their results by e4
     - ``test=workload`` and ``test=partial``, which assert the latency of
       every output and measure a worst of 8 cycles from input (y+2, x+2) at
       full rate and at one pixel in four
   * - DR-02
     - The window shifted per accepted pixel and line-buffer reads followed
       the input, so the two trailing rows all came from one frozen window. A
       next frame arriving during a trailing row needed a second read of one
       bank
     - serious
     - Window shifts and reads follow the output position, writes follow the
       input, and row slots follow the running row count, not y. The planned
       bound of 3 accesses a bank in 16 cycles does not hold for every width.
       The worst 16-cycle windows measured are 3 accesses for W a multiple of
       16, 4 for W 8 or 12 mod 16, and 5 for W 4 mod 16 and in frame rows 0
       and 1 after the trailing rows ran ahead. The average duty a bank is
       12.3% (14.5% on one bank at W = 68), under the planned 19%, and the
       worst window (31.25%) is under the 50% limit
     - ``test=blanking`` (zero vertical blank, a start of frame during the
       trailing rows, and frames back to back at widths of 4, 12 and 8 mod 16
       and heights of 2, 1 and 3 mod 4), ``test=backpressure`` (68 x 18
       frames held in the trailing rows while the next frame arrives) and
       ``test=frames``, against the model. The access counts (5 in 16 cycles
       at W = 68, 4 at 72 and 76) come from a probe outside the testbench on
       copies of the blanking and backpressure cases, because the testbench
       sees only the ports
   * - DR-03
     - Trailing rows entered the pipeline without credits. With
       ``m_axis_tready`` low for 200 cycles after a frame's last pixel, about
       184 outputs were lost. A credit per input instead deadlocks the first
       frame
     - serious
     - One credit per output position, trailing ones included. The input is
       held only when its next write would overwrite a row still needed
     - ``test=backpressure``, ``m_axis_tready`` low for 600 cycles in the
       trailing rows while the next frame arrives and for 2W + 40 cycles
       across all trailing rows, with no vertical blank
   * - DR-04
     - With back-to-back frames, one shadow copy taken at the input's start
       of frame applied frame N+1's noise settings, table and width to frame
       N's last two rows. A width change needed two outputs a cycle
     - serious
     - Input settings at the input's start of frame, output settings carried
       by the frame token, and a size change held at the input until the
       previous frame has drained. Refined by R2-2 and R2-4
     - ``test=frames``, new settings and table every frame, one width change
       and one spacing change
   * - DR-05
     - Toggle and level crossings misfired when one side was reset alone. A
       ring reset started BIST in mid-frame, a core reset re-armed a start
       that was still high and wiped the grid, and sticky errors were set
       falsely
     - serious
     - Four-phase handshakes. A receiver acts only on a request that rose
       after its own reset, and a sender abandons on the other side's reset
       and sets ``LOST``. After a reset no request is raised until the other
       side has answered a probe
     - ``test=resets`` (each reset during a commit, a grid write and a BIST
       start, with ``STATUS`` read for ``LOST`` and for error bits that must
       stay 0) and ``test=bist`` (a second ``BIST_START`` answered ``BUSY``
       and a start of frame held while the test runs)
   * - DR-06
     - A ring reset cleared the staged grid word and address while the
       core's request was still high, so a torn word went to another node. A
       commit could copy a cleared set with width 0
     - serious
     - The committed copy and the staged grid word have no reset, and the
       core copies the grid word and its address when it takes the request.
       A ring reset clears only the ring node and its requests
     - ``test=resets``, a ring reset in the middle of a ``GRID_WRITE`` frame
       and one right after a ``GRID_WRITE`` while its request is pending.
       The frames after them are checked against the unchanged grid, which
       covers the nine nodes that those frames read
   * - DR-07
     - With synchronous resets, ``s_axis_tready``, ``m_axis_tvalid`` and
       ``ring_out_valid`` stayed high until the first edge after the reset
       port fell, so a transfer completed into logic in reset
     - serious
     - The plan gated these outputs with the asynchronously asserted reset.
       That fix is replaced by R2-5's. With reset assertion through a
       register, the domain's logic is still running at the first edge, so
       the transfer there completes into running logic and is dropped with
       the frame, and no transfer completes at a later edge
     - ``test=resets``, which asserts and releases each reset between clock
       edges and fails on any handshake or ring byte after the first edge
       until the reset ends
   * - DR-08
     - A 16-bit accumulator keeps 6 fraction bits. At spacing 256 a truncated
       increment drifts by up to 4 LSB a tap within a segment, about 25% of
       unity gain over 25 taps on flat grey
     - serious
     - Rounded increments and an exact reload every 16 pixels, at most 1/8
       LSB from exact bilinear, stated bit for bit
     - ``python3 model/test_model.py`` (every spacing against exact
       bilinear, worst error exactly 1/8 LSB) and ``test=flat256``
   * - DR-09
     - The trailing rows run in the first two line periods of the vertical
       blank with SRAMs enabled, while idle was defined as the whole blank
       with no SRAM enabled
     - serious
     - Idle runs from the frame's last output, two line periods and up to 16
       cycles after its last input, to the next start of frame
     - The power check on the routed build of commit df8f97b: idle 2.49 mW,
       14.1% of full load, against 15%. The SRAM duty check on the routed
       netlist of commit 0bd0ce1: no macro enabled in the idle window. Both
       use the idle window of ``test=workload``, from the last output to the
       next start of frame
   * - DR-10
     - With M7 free of power and M8 and M9 only under the bump rows, current
       spread through M5 alone. An estimate at about 20 mW full load gave
       4.2% drop at 1.25 times, over 3%
     - serious
     - Sparse M7 straps join M6 to a full M8 and M9 mesh, each bump feeds the
       M9 straps under its pad, and the pad size (16 um) is stated
     - The sign-off IR check passed on the routed design of commit 0bd0ce1
       with the supply fed over the M9 pins. For the run with the bumps as
       feed points, see runs/
   * - DR-11
     - Hold buffers on the 1,164 SRAM inputs and scan hold repair exceed a
       5,000-cell growth allowance, so 25 taps may place near 54,000 cells
     - minor
     - Growth allowance of 9,000 cells, SRAM clock pins on the register
       tree, and ``TAPS`` set from the first placement count
     - 42,487 cells at the first synthesis of the trial netlist and 50,323
       placed cells after the clock tree and repair of run 001, so ``TAPS``
       stays 25 (Kazoo-DBL specification, section Size). The cell counts are
       recorded with run 000 in runs/
   * - DR-12
     - Three facing pairs of line-buffer macros need 136 um, the grid macros
       are 84 um tall, 12 um channels get no taps, and a channel mouth lay
       6 um from the keep-out
     - minor
     - Floorplan corrected. Channels carry a placement blockage, their
       buffers stand at the mouths outside the keep-out, and the
       interpolator sits north of the grid pair
     - The floorplan check and the floorplan picture, both recorded in
       runs/
   * - DR-13
     - An input-stage clock gate enabled a cycle ahead cannot predict
       ``s_axis_tvalid``, so the first pixel after a blank or a reset would
       meet a closed gate
     - minor
     - The input register stays ungated
     - ``test=blanking`` (starts of frame after 3,000- and 6,000-cycle
       blanks) and ``test=resets`` (pixels offered through a core reset, from
       the first cycle after it)
   * - DR-14
     - BIST done and the 14 fail bits crossed through separate
       synchronizers, so done could be read before a fail bit set in the
       same cycle
     - minor
     - Done and the fail bits rise together one cycle after the last
       compare, and the fail bits cross as data of the same handshake,
       qualified by done
     - ``test=bist_fault``, bit 0 of the odd grid macro's reads stuck at 1.
       The first ``STATUS`` read that shows ``BIST_DONE`` must show
       ``BIST_FAIL``, and ``BIST_RESULT`` must read bit 13
   * - DR-15
     - A 64-pixel line at spacing 16 has 5 node columns, so 10 grid reads in
       64 cycles (15.6%), not 12.5%
     - minor
     - Grid reads stated as 2 (W / 2^SX + 1) a line, and the IR analysis
       uses the measured duty
     - The SRAM duty check on the routed netlist of commit 0bd0ce1 measured
       14.06% on each grid macro at full load in ``test=workload``
       (128-pixel lines at SX = 4)
   * - R2-1
     - A frame that arrives one line short hangs the stream until reset.
       Output row H-3 waits for a row that never comes, and the new frame's
       first word write would overwrite a needed row, so ``s_axis_tready``
       stays low. The rest of a frame after a core reset in mid-frame was not
       defined either
     - serious
     - Recovery rules: short lines and frames are completed with fill, the
       tail of a long line and pixels without a start of frame are dropped,
       and after a core reset pixels are dropped until ``TUSER``
     - ``test=errors`` (a frame one line short, which must be filled and
       flag ``ERR_EARLY_SOF`` without a hang, a frame cut after seven lines by
       the next ``TUSER``, short, long and open lines and a missing
       ``TUSER``, each followed by a correct frame) and ``test=resets`` (core
       reset in mid-frame, with the rest of the frame offered after it)
   * - R2-2
     - A commit between a start of frame and its first output gives one
       frame two sizes and can deadlock
     - serious
     - A pending bank, copied whole from the staged set at the input's start
       of frame, from which the output side takes every setting
     - ``test=frames``, a commit between a start of frame and its first
       output, which the script asserts to finish before that output
   * - R2-3
     - Two core cycles fit between ring edges, so the ring side can miss a
       short core reset and keep its requests blocked for good
     - serious
     - Each domain catches the other's reset port with asynchronous
       assertion and synchronized release
     - ``test=resets``, core resets of two core cycles, shorter than a ring
       period, one of them with ``core_clk`` stopped
   * - R2-4
     - Output settings loaded at one instant are too late for the
       interpolator and too early for the noise stage
     - serious
     - Grid geometry loads when the interpolator starts fetching the frame's
       first line, and the noise and blend settings switch at each stage as
       the frame token passes
     - ``test=frames``, new settings every frame and a spacing change,
       against the model
   * - R2-5
     - The asynchronous reset drove ``s_axis_tready`` and ``m_axis_tvalid``
       straight into running neighbours, inside their setup windows
     - serious
     - Reset assertion through a register, used for both the port gating and
       the logic, so the handshake outputs change only at clock edges
     - ``test=resets``. The outputs are then timed like any other register
       output by the port budgets
   * - R3-1
     - ``core_clk`` stops while a grid write request is in either stage of the
       core's synchronizer, or at its output with the receiver armed, and a
       ring reset follows. In release 1.0 the reset clears ``GRID_PENDING``,
       so a ``GRID_WRITE`` to another address is answered ``OK`` and its data
       bytes shift into the staged word. When ``core_clk`` starts during those
       bytes, the core takes the old request and writes the new frame's first
       bytes and the rest of the old word to the old address. When it starts
       after the RESP byte, the new word is written to the new address twice,
       and when it starts before the first data byte, the old word is written
       whole
     - serious
     - Reset fence (release 1.1). From a reset of either domain until the core
       has answered the probes that follow it, ``COMMIT_PENDING`` and
       ``GRID_PENDING`` read 1, so the ``GRID_WRITE`` is answered ``BUSY`` and
       the staged word and its address hold. The core writes the old word
       whole to the old address whenever its clock starts
     - ``test=resets`` step 21: a grid request stopped before, in and just
       after the core's synchronizer, a ring reset, and a write of another
       word with the clock started among its data bytes, at its RESP byte or
       later, then a frame over the grid. The grid SRAM model checks every
       word written against the words that ``GRID_WRITE`` frames carried
       there. On release 1.0 that check fails (a word written that no frame
       carried) and ``a_grid_data_held_for_core`` fires
   * - R3-2
     - The sequence of R3-1 for ``COMMIT``. In release 1.0 the ring reset
       clears ``COMMIT_PENDING`` and ``CONFIGURED``, and a ``COMMIT`` of a
       second set is answered ``OK`` and replaces the committed copy in one
       ``ring_clk`` edge while the core's synchronizer still holds the old
       request. A core clock that starts after that edge takes the second set
       under the old request. A zero-delay simulation shows the set whole, but
       a clock that starts at that edge samples the copy while it changes, so
       the staged set can be torn
     - serious
     - The reset fence of R3-1. The ``COMMIT`` is answered ``BUSY``, the core
       takes the first set whole, and ``CONFIGURED`` stays 0 until a later
       ``COMMIT`` is answered ``OK``
     - ``test=resets`` steps 23 and 24: two sets that differ in every field,
       and a frame after the clock starts that must use one set whole, as
       the answer says. On release 1.0 the frames pass in zero-delay
       simulation and ``a_commit_data_held_for_core`` fires
   * - R3-3
     - A core reset, alone or with a ring reset, with ``core_clk`` stopped
       through the pulse and a grid request on its way as in R3-1. In release
       1.0 the ring side drops the request and sets ``LOST``, and
       ``GRID_PENDING`` falls, so a new ``GRID_WRITE`` is answered ``OK`` and
       changes the staged word. The core's first edge after the clock starts
       is not yet in reset, because the last stage of the reset synchronizer
       has no asynchronous reset, so the core takes the old request and copies
       the changing word. The reset at the next edge clears ``grid_wr_req``,
       and the grid store gates its write with the reset, so nothing is
       written and the new word is sent after the probe. A ``COMMIT`` is
       answered ``BUSY`` here in release 1.0 too, because the resend of the
       committed set holds ``COMMIT_PENDING``. With ``core_clk`` running, a
       take at the edge at which the core's reset is asserted is dropped in
       the same way, and no later take is possible
     - minor
     - The fence holds ``GRID_PENDING`` at 1 until the core has answered the
       probe, so the new ``GRID_WRITE`` is answered ``BUSY``. The word taken
       at the first edge is the old one and is still dropped by the reset, and
       ``LOST`` is set as before
     - ``test=resets`` step 22, step 21 with a core reset in place of the ring
       reset. On release 1.0 the grid is right and
       ``a_grid_data_held_for_core`` fires
   * - R3-4
     - With the fence, a reset of either domain refuses ``COMMIT`` and
       ``GRID_WRITE`` for a while, also when no request was in flight, where
       release 1.0 answered them ``OK`` and let them wait. At 200 MHz and 1.1
       GHz the refusal covers a 6-byte frame that starts in the first cycle
       after a ring reset, and not the frame after it (seen in a simulation
       outside the testbench). After a core reset it ends on the probe answer
       that also sends the committed set again, so the time to
       ``s_axis_tready``, the resend and ``LOST`` are unchanged, and so is
       ``BIST_START``. The fence stays up for as long as ``core_clk`` is
       stopped or the core is held in reset. A ``COMMIT`` made while the core
       is held in reset is no longer kept, so ``CONFIGURED`` stays 0 and
       software commits after releasing the core. A ``CONTROL`` write with
       both bits still acts on each bit alone, so during the fence it starts a
       test and is answered ``BUSY``
     - minor
     - Accepted. The core may take an old request whenever its clock starts,
       so the data must hold for as long as the clock is stopped, and in
       release 1.0 such requests did not complete either. The interface
       changes in these places: the ``STATUS`` reset value and the sentence
       that every bit of ``STATUS`` is 0 after a ring reset, the rows of
       ``COMMIT_PENDING`` and ``GRID_PENDING``, the meaning of ``BUSY``, the
       requests that are kept until the probes are answered, the first access
       after a ring reset, both columns of the table of requests that cross a
       reset, the software rule after that table, and the configuration rule,
       which holds only for a ``COMMIT`` answered ``OK``
     - The model and the cases of release 1.1 carry the fence. ``test=resets``
       steps 13, 16 and 17 expect ``BUSY`` and both pending bits after a
       reset, and step 25 makes a ``COMMIT``, a ``GRID_WRITE`` and a
       ``STATUS`` read in the first ring cycle after each reset, which release
       1.0 answers ``OK``. Steps 26 and 27 (release 1.2) hold ``core_rst_n``
       low with ``core_clk`` running, after a ring reset and with a set
       committed, and again with ``core_clk`` stopped as the port falls and
       rises. Every ``COMMIT`` and ``GRID_WRITE`` made meanwhile is answered
       ``BUSY``, ``STATUS`` shows both pending bits and ``CONFIGURED``
       unchanged, and once the pending bits fall a ``COMMIT`` is answered
       ``OK`` and the next frame runs on that set and on the grid without
       the refused word. On the release 1.0 crossing step 26 fails at the
       ports, with the ``COMMIT`` answered ``OK``
   * - R3-5
     - A ``BIST_START`` that the core has taken before a ring reset, while a
       frame is in flight, starts only when that frame has ended. The
       interface tells software to load the grid again after a reset that may
       have cut a request, and those writes reach the macros before the test,
       which then clears them. The ring reset has cleared ``BIST_PENDING``, so
       software cannot see that a test is still to run until ``BIST_DONE``
       rises. Releases 1.0 and 1.1 behave alike, because the fence does not
       cover ``BIST_START``
     - minor
     - Closed in release 1.3. The core holds grid writes while a test is
       requested or being taken, made in metal alone with one spare AND3 of
       the release 1.2 base (R4-3, R5-1 and R5-2)
     - ``test=resets`` step 28: a frame held after its first pixel,
       ``BIST_START``, a ring reset, the grid loaded again, then the rest
       of the frame and the test, after which a frame must read the words
       written after the reset. It fails on release 1.2's RTL and routed
       netlist and passes on release 1.3's
   * - R3-6
     - ``a_commit_data_held_for_core`` and ``a_grid_data_held_for_core`` were
       worked through the cases above. On release 1.0 they fire when the
       committed copy or the staged word changes while the core can still take
       the old request, in R3-3 as well, and they stay silent when
       ``core_clk`` starts before the change. A request held behind an
       unfinished grid write counts as takeable, which errs on the safe side.
       Both are disabled only by ``ring_checks``, which is sound, because the
       ring node cannot change either register while the ring domain is in
       reset and a core reset clears the receivers' armed flags. The one edge
       left unchecked is the one at which the registered ring reset is
       asserted, since its check falls inside the reset
     - minor
     - No change. With the fence, neither register can change at that edge
       while a request can be taken
     - On release 1.0 with the assertions added, steps 21 to 24 make them
       fire, and the 1.0 cases do not. No assertion fails in the twelve runs
       of release 1.1
   * - R3-7
     - The status word from the core to the ring has the same shape, since the
       ring may take a request that its synchronizer holds across a core reset
       while ``ring_clk`` is stopped. It cannot change meanwhile, because the
       word is loaded only when a status update is raised, and that waits for
       the ring's probe answers after a reset of either domain. No assertion
       states this, since ``a_status_data_stable`` covers only the time in
       which the core holds its request
     - minor
     - No design change. ``a_status_data_held_for_ring`` mirrors R3-6 on
       ``core_clk``, over the ring's armed flag and both stages of its
       synchronizer
     - The assertion runs in every testbench run of release 1.1
   * - R4-1
     - Release 1.1's reset fence made from spares, as if the base were
       release 1.0's netlist: two AND3 gates in the ring domain, each taking
       a pending term and the QN nets of ``u_cdc.core_probes_due[0]`` and
       ``[1]``, and driving that term's loads. Measured on the release 1.2
       layout of run 009, the probe flops stand at (156.87, 122.04) and
       (157.03, 121.77) um, the commit and grid pending terms
       (``u_cdc._1013_`` and ``u_cdc._1463_``) at (156.87, 124.20) and
       (156.92, 124.47), and their loads in ``u_regs`` and the ring node up
       to (153.31, 138.24)
     - none
     - Metal only, with cells of the plan. Group g49 holds both gates, since
       every group now has two AND3x1 (R4-7). The commit gate takes
       ``spare_g49_and3_1`` (farthest pin 8.4 um) and the grid gate
       ``spare_g49_and3_0`` (farthest pin 20.1 um, the ring node's load).
       Each used input is cut from ``spare_g49_low`` and joined to its net,
       and the loads move to the new output. Measured on the pending paths:
       +4,482.5 ps of setup slack at SS (5,000 ps period) and +54.6 ps of
       hold at FF. A gate and up to 20 um of wire add an estimated 60 to
       100 ps
     - By hand on the layout's DEF and netlist, slack from sta. Not edited,
       routed or proved
   * - R4-2
     - R3-5, first fix: software waits for ``BIST_DONE`` before it loads the
       grid after a ring reset that may have cut a ``BIST_START``
     - none
     - No cell, no metal and no base-layer change. It is a change to the
       Kazoo-DBL interface, section Resets, and leaves R3-5 to software.
       Not taken: release 1.3 makes the second fix, and the interface asks
       no such rule
     - Nothing to lay out. No run covers the rule
   * - R4-3
     - R3-5, second fix: the core holds grid writes while a test is
       requested. ``requested`` in the BIST controller rises two core edges
       after the take and falls at the edge at which ``bist_select`` rises,
       so a write that waits for both, where it now waits for
       ``bist_select`` alone, lands after the test. The RTL change is a new
       input of the grid store from ``u_mbist.requested``, and write_fire
       gains ``& ~bist_requested``. No register is needed. ``GRID_WRITE``
       is then answered ``BUSY`` until the frame in flight has ended and the
       test has run, which the interface must state
     - none
     - Metal only, one cell. Measured on the release 1.2 layout of run 009.
       The write-fire AND3 ``u_grid_store._1045_`` (162.43, 105.30) takes
       ``~bist_select`` on C (net ``net2306``, from the inverter
       ``rebuffer2306`` beside it). ``spare_g44_oa21_0`` (161.95, 107.19)
       ANDs that net (A1) with the QN of ``u_mbist.requested`` (B, net
       ``u_mbist._042_``, flop at 145.85, 108.27), with A2 left tied low,
       and its Y drives ``_1045_/C``. It is 2.4 um from the AND3 and
       17.2 um from the flop. Measured at SS: the worst path through
       ``_1045_`` has +247.2 ps, its latest input (A, from the core reset)
       arrives at 551.7 ps, and the QN of ``requested`` at 304.4 ps. With
       the OA21x2 joined in sta's memory, the new input is estimated to
       reach C at 336.0 ps, and the wire from the flop to add 10 to 20 ps,
       so the worst path does not change. The worst setup path of
       ``requested`` itself goes from +209.8 ps to an estimated +205.4 ps
       with the pin joined, before the wire's load. Hold through ``_1045_``
       is +29.7 ps at FF, by way of B. Unlike on the first layout, the new
       input is the shorter path: joined in memory, it is estimated at
       +23.1 ps of hold, and its wire can only add to that. The RTL must name ``requested`` rather
       than ``sof_hold``, so that the gates match it without an invariant
       between ``bist_running`` and ``bist_select``
     - By hand, slack from sta, with the new cell joined only in sta's
       memory and no wire on its input from the flop. The fix was not
       written, simulated or laid out then. The mapping is wrong, because
       the netlist builds the write term in four gates and not in
       ``_1045_`` alone, and R5-1 replaces it
   * - R4-4
     - A spare register for a core-domain fix beside the grid store, worked
       on ``spare_g44_sdff_0`` (162.32, 107.19), in the group that R4-3
       uses, although R4-3 needs none: its clock, scan and reset
     - none
     - Metal only. Measured on the release 1.2 layout of run 009. Clock: CLK
       is cut from the tie and joined to the ungated leaf
       ``clknet_leaf_59_core_clk`` (13 sinks), whose nearest sink,
       ``u_grid_store.write_taken``, is 2.2 um away (118.2 to 136.1 ps of
       latency at FF). The new pin is estimated to move that leaf by 1 to
       2 ps. Scan: the chain neighbours of ``write_taken`` are on a gated
       clock of ``u_coef_interp``, so
       chain 2 is cut between ``u_grid_store.read_any_d`` (A, 18.4 um away)
       and ``u_grid_store.compare_d1`` (B, 17.9 um), positions 614 and 615,
       both on leaf 59. SE joins ``net2786``, their scan enable. B's SI is
       fed straight from A's QN, with +15.4 ps of hold at FF in the func
       and shift modes alike. Taking the spare's clock at the latency of
       ``write_taken``, the link from A to the spare is estimated at
       +16 ps and the link from the spare to B at +22 ps, both above the
       6 ps margin before any wire delay, which only adds to them. Reset: a
       register whose D comes only from reset registers clears itself on
       the first edge in reset. Otherwise D goes through one of the group's
       AND3x1 with the core reset net, since the SDFHx1 has no reset pin.
       That net (``net2310``, active low) has a load 1.6 um from
       ``spare_g44_and3_0``. The group's own DFFASRHQNx1 is 2.6 um away,
       where the first layout had none nearer than 63.1 um (R4-5). The
       nearest DFFASRHQNx1 to every stage of ``u_core_rst_sync`` and
       ``u_ring_rst_sync`` is ``spare_g48_dffasr_0``, 10.3 to 15.1 um away,
       and to every stage of the two crossing synchronizers it is 10.2 to
       12.5 um
     - By hand on the layout, hold from sta at FF, with the spare joined
       only in sta's memory. The wire and the spare's own clock latency
       were estimated, not extracted
   * - R4-5
     - The control groups stand where release 1.1 placed the control logic
       (x 94.2 to 137.4 um, y 44.2 to 86.2 um). In the 1.2 layout the placer
       put that logic north-east of there. The median places of the cells
       are (158.3, 135.3) um for ``u_regs``, (154.4, 146.9) for the ring
       node, (154.9, 109.1) for the BIST controller and (140.5, 128.8) and
       (140.5, 144.7) for the two reset synchronizers, and their median
       distances to the nearest control group are 97.5, 103.8, 68.6, 73.6
       and 89.9 um (88.7 um for ``u_cdc``). The DFFASRHQNx1, which only
       control groups hold, is 69.0 um or more from every stage of the
       reset synchronizers, so a synchronizer or fence fix has no usable
       asynchronous flop, and the control groups' extra cells serve no
       control logic. The spare-cell report passes, because it measures the
       control-only kinds over the fixed area and not from the control
       units. A build of the same tree before the pins were held placed the
       control logic the same way. R4-1, R4-3 and R4-4 took standard groups
       instead, and every control cell lies within 21.3 um of a standard
       group's place
     - serious
     - Proposed: take the control group places from the 1.2 netlist's own
       placement, or hold the control logic in a region. Done otherwise:
       the control groups are gone, and every group carries a
       DFFASRHQNx1, a second AND3x1 and the other kinds, so the spare-cell
       report measures every kind from every free site (Kazoo-DBL
       specification, section Spare cells). The grid went from 7 to 8 rows
       to keep the 25 um bound with the larger groups
     - Measured on the layout's DEF
   * - R4-6
     - The stitch rule connects A's QN to the spare's SI and the spare's QN
       to B's SI. In the 1.2 layout 3,381 of the 8,637 chain SI pins are
       fed through hold buffers, and the rule drops them from the link that
       needed them. Beside R4-4, ``write_taken`` (on leaf 63, clock at
       110.0 to 127.0 ps at FF) feeds ``u_mbist.bist_addr[7]`` (gated
       branch, 132.5 to 154.3 ps) through four hold buffers of 55.1 ps in
       all, with +33.1 ps of hold. A spare on leaf 63 stitched ahead of
       that flop by the rule would miss hold by an estimated 22 ps, so the
       chain could fail in shift after the metal fix
     - serious
     - Proposed: put the spare ahead of any hold buffers (the first
       buffer's input moves to the spare's QN), take A and B on the spare's
       own clock leaf where the chain allows, as R4-4 does, and time hold in
       shift at FF with the 6 ps margin before the fix is released. Done in
       the plan's stitch rule, as proposed
     - Slack and latencies measured with sta in the func mode at FF, where
       the scan paths are timed as well. Our shift-mode run did not
       propagate the clock past the clock gates, so no shift-mode figure
       was taken, and no stitched path was timed
   * - R4-7
     - Section Mix gives the AND3x1 "as in release 1.1's fix", but that fix
       takes two AND3 gates and a group holds one. The same cell is also
       the reset of a spare register
     - minor
     - Proposed: state the AND2 forms that the tie already gives (AO22x1
       with B1 and B2 low, OA21x2 with A2 low), as R4-1 used them, or add a
       second AND3x1 to the groups near the control logic. Done both, with
       the second AND3x1 in every group
     - By hand
   * - R4-8
     - Section Placement says that no sampled site lay more than 21.6 um
       from a group's place. Over every one of the 1,319,650 free sites of
       the 1.2 layout the worst is 22.19 um, at (1.08, 44.82), and to the
       farthest standard kind, SDFHx1, 24.14 um, so the 25 um bound holds
       with 0.86 um to spare. Section Connection counts 108 spare clock
       pins, and there are 112 (108 SDFHx1 and 4 DFFASRHQNx1)
     - minor
     - Proposed: give the figure measured over every site with its margin,
       and correct the count. Done for the new grid: the farthest kind is
       22.6 um away, and the spare registers have 174 clock pins
     - Measured on the layout's DEF, from each free site's lower-left
       corner to the nearest cell of each kind, and the same figures read
       in the spare-cell report
   * - R4-9
     - The plan does not say how the timing checks and the equivalence of
       the placed and routed netlists with the RTL treat the 112 spare
       registers, which have no clock and are not in the RTL
     - minor
     - Proposed: state it in section Connection, and see it in the first
       sign-off of release 1.2. Done in the plan. The sign-off's equiv,
       lvs and rtl checks run with the spares in place
     - Found by reasoning. Neither check was run on the layout
   * - R5-1
     - The OA21x2 mapping of R4-3 does not equal the RTL. The netlist builds
       the write term from the no-conflict net ``u_grid_store._0529_`` in
       four gates, not one:

       * the write gate ``_1045_``, which feeds the macros' CE and WE and
         ``grid_wr_done``
       * ``_1043_`` and ``_1674_``, which give the next state of
         ``write_taken``, with ~``bist_select`` from their own inverter
         ``rebuffer2307``
       * the address selects ``_1052_`` and ``_1195_``

       R4-3 gates ``_1045_`` alone. Suppose a ``GRID_WRITE`` is taken
       while ``requested`` is 1 and no test runs, so that ``grid_wr_req``
       is 1 from edge T. At the next edge at which its macro is not read,
       ``_1045_`` is 0, so no word is written and ``grid_wr_done`` stays 0,
       but ``write_taken`` loads 1. From then on ``_1044_``, which takes
       ~``write_taken``, holds the write gate at 0. ``grid_wr_req`` and
       ``write_taken`` keep each other at 1, ``grid_ack`` never rises and
       ``GRID_PENDING`` stays 1. Every later ``GRID_WRITE`` is answered
       ``BUSY`` until a core reset, which sets ``LOST``, and the word is
       never written. No ring reset is needed: a ``BIST_START`` during a
       frame and a ``GRID_WRITE`` before the frame ends are enough. While
       the write is held, the address pins of its macro read 0 instead of
       ``grid_rd_addr``. The macro is disabled then, but an equivalence
       check at the macro pins fails there too
     - serious
     - Done in release 1.3 as proposed: one AND3x1 on the no-conflict term,
       which also carries R5-2's term. ``spare_g44_and3_0`` at (161.30, 107.19) takes A from
       ``u_grid_store._0529_``, B from ``u_mbist._042_`` (QN of
       ``requested``, flop 16.5 um away) and C from ``u_cdc._0578_`` (QN of
       ``bist_start``, flop 16.3 um away). Its Y takes all four loads of
       ``_0529_`` (``_1043_``/A1, ``_1045_``/B, ``_1052_``/A3 and
       ``_1195_``/A2), each within 4 um, and ``net2306`` stays on
       ``_1045_``/C. The AND3x1 has no tied input, and the group's OA21x2
       stays free. With R5-2's RTL it equals the RTL on every target in
       every state, in reset and with ``test_mode`` at 0 and 1. Figures
       from run 009's parasitics, with the gate joined in memory:

       * SS: the worst path through the gate reaches ``addr_in[3]`` of the
         odd macro with +311.9 ps (+340.6 ps before). Each macro pin's
         worst slack moves by 0.1 ps or less, and the D input of
         ``write_taken`` has +524.7 ps.
       * SS: the worst path from ``requested`` goes from +209.8 ps to
         +175.6 ps with 3.5 fF of estimated wire.
       * FF: hold from ``requested`` to the odd macro's address pins is
         +19.6 ps (+21.4 ps before). The scan link from the QN of
         ``bist_start`` to ``u_coef_interp.last_column[4]``/SI has
         +14.5 ps in the func mode.
     - The cone check above, outside the testbench. An RTL run cannot show
       the fault, since the RTL is right. The sign-off proves the laid-out
       netlist equal to release 1.3's RTL (equiv and rtl), and its
       gate-level runs of ``test=resets`` step 28 on that netlist must see
       the first ``GRID_WRITE`` after the ring reset land after the test,
       with ``GRID_PENDING`` falling and the retried words answered ``OK``.
       With R4-3's mapping ``GRID_PENDING`` would never fall. A gate-level
       run of step 28 on a netlist with R4-3's mapping is recorded with
       release 1.3's sign-off run
   * - R5-2
     - The RTL leaves two core edges between the take of a test and
       ``requested``. ``bist_take`` sets ``bist_start`` at edge E0, and
       ``requested`` rises only at E1. Take a grid request at E0 too.
       ``grid_wr_req`` is then 1 from E0 with ``requested`` and
       ``bist_select`` still 0, so with no frame reading, the word is
       written at E1 and the test that starts at E2 clears it.
       ``GRID_PENDING`` falls as usual, so software sees nothing. Both
       requests are taken at one edge when ``BIST_START`` and then
       ``GRID_WRITE`` are made while ``core_clk`` is stopped. Both are
       answered ``OK``, both are raised on the ring side, and both wait in
       the first stage of the same synchronizer. With ``core_clk`` running,
       a ``GRID_WRITE`` made after a ``BIST_START`` is raised at least 21
       ring cycles later. After a reset of either domain, ``GRID_WRITE`` is
       refused until the probes are answered, while a ``BIST_START`` held
       meanwhile is raised as soon as they are. In both cases the test is
       taken first
     - serious
     - Done in release 1.3 as proposed: ``assign bist_requested = requested
       | bist_start;`` in ``kdb_mbist``. ``bist_start`` is 1 from E0 to E1 and ``requested``
       from E1 to the edge at which ``bist_select`` rises, so the hold has
       no gap from the take to the end of the test. In metal, the QN of
       ``u_cdc.bist_start`` is the third input of R5-1's AND3x1, so no
       further cell is needed
     - ``test=resets`` step 33 of the draft makes ``BIST_START`` and then
       ``GRID_WRITE`` with ``core_clk`` stopped and no frame in flight,
       then starts the clock. The next frame must show the word after the
       test. On the working-tree RTL the step fails at output (frame 41,
       y 0, x 0), with tdata 0439 against 0e99 expected, which is the
       model's value with the word cleared. With the change above, all
       twelve runs pass
   * - R5-3
     - A grid write now waits for the end of the frame in flight whenever
       a test is requested. A frame that never ends keeps ``requested`` at
       1 (a source stopped after some lines, or ``m_axis_tready`` held
       low). The first ``GRID_WRITE`` is then taken and held,
       ``GRID_PENDING`` stays 1, and every later one is answered ``BUSY``
       with no bound. Without a ring reset, ``BIST_PENDING`` shows the
       cause. After the ring reset of R3-5 it reads 0. Software that loads
       the grid and waits for ``GRID_PENDING`` before it restarts its
       source then waits for ever. Release 1.2 wrote those words, and the
       test cleared them later. ``COMMIT`` and ``STATUS`` reads are not
       held, and a core reset ends the wait and sets ``LOST``
     - minor
     - Done as proposed in the Kazoo-DBL interface, section Resets. A ``GRID_WRITE`` made while a
       test is requested or runs is written after the test, and the test
       waits for the frame in flight. After a ring reset that may have cut
       a ``BIST_START``, software lets the frame in flight end, or resets
       the core, before it waits on ``GRID_PENDING``. No design change
     - Step 28 holds a frame after its first pixel and then offers the
       rest. It shows the hold but not the unbounded case. No step covers
       it, and a software rule needs none
   * - R5-4
     - After a ring reset, software still cannot tell that a test is still
       to run, which is the second half of R3-5. ``BIST_PENDING`` reads 0
       while ``requested`` is 1, and ``BIST_DONE`` later rises with no
       ``BIST_START`` since the reset. In the same way, ``GRID_PENDING``
       falls with the fence while a write taken before the reset is still
       held in the core (``grid_wr_req`` 1, ring side cleared). This
       breaks the interface's rule that the word is in the macro when
       ``GRID_PENDING`` reads 0 again. In release 1.2 this lasted as long
       as a running test. It now also covers the rest of the frame in
       flight. Writes keep their order, because the next request is taken
       only once ``grid_wr_req`` has fallen
     - minor
     - Done as proposed in the Kazoo-DBL interface, section Resets and
       the ``STATUS`` table, which state that after a ring reset ``GRID_PENDING`` at
       0 means only that a new ``GRID_WRITE`` is accepted, and that a
       ``BIST_DONE`` can come from a test requested before the reset.
       Showing ``requested`` in ``STATUS`` needs a new crossing, which the
       spares cannot take
     - Step 30 (ring reset during the test) checks the held word and
       ``GRID_PENDING`` falling with the fence, and step 28 checks
       ``BIST_DONE`` after the reset. No step holds a taken write across a
       ring reset while the test is still only requested
   * - R5-5
     - The documents still describe release 1.2:

       * The Kazoo-DBL interface keeps the software rule of section Resets,
         stated for both releases and covered by no run. Its table in
         section Requests that meet has only "Grid write during BIST".
       * The Kazoo-DBL specification lists R3-5 among the open cases
         (section Verification) and plans a gate or two for the fix
         (section Spare cells).
       * R3-5 reads "Open". R4-3 gives write_fire as one AND3 and maps the
         fix onto it.
     - minor
     - Done: the interface states the hold of R5-3 and R5-4 in place of
       the software rule, R3-5 is closed by R5-1 and R5-2, and R4-3 notes
       that R5-1 replaces its mapping
     - Nothing to run
   * - R5-6
     - In the testbench's idle rule, a ``GRID_WRITE`` holds the SRAMs busy
       for 128 cycles, and a ``BIST_START`` for 2,816 cycles counted
       outside frames. A write held behind a requested test now lands
       about 2,575 cycles after the frame's last output, about 240 cycles
       inside the BIST hold. Two tests back to back push it, and the
       second test, past the hold. That happens when a ``BIST_START`` made
       after a ring reset meets ``run_start`` or arrives while the first
       test runs (Kazoo-DBL interface, section Memory test). The SRAM idle
       check would then fail on a correct design
     - minor
     - Proposed: a ``BIST_START`` made while the BIST hold runs adds a
       second hold instead of reloading it, and a ``GRID_WRITE`` made then
       holds until the BIST hold ends, plus 128 cycles. Not done in
       release 1.3, and listed as open
     - Found by reading the bench's idle rule. The draft steps do not run
       two tests back to back, so none of them reaches it
   * - R5-7
     - Hand-over and back-to-back requests, with R5-2's term:

       * At ``run_start``, ``requested`` falls and ``bist_select`` rises
         at one edge, so the hold has no gap.
       * Between two tests, ``bist_select`` is 0 for one cycle while
         ``requested`` is 1, so a write waits for the second test (release
         1.2 wrote it there, and the second test cleared it).
       * A write that fires at the edge at which the hold rises is a
         whole one-cycle write.
       * Without a reset, ``BIST_START`` is answered ``BUSY`` while a test
         is requested or runs.
       * After a ring reset, a new ``BIST_START`` merges into a requested
         test, unless its ``bist_start`` pulse meets ``run_start``, since
         that register gives the start priority. In that case a second
         test follows. Either way the writes wait for the last test.
     - none
     - No change. The one-test or two-test outcome after a ring reset is
       the documented case of the Kazoo-DBL interface, section Memory test
     - Steps 29 and 33. No step makes a second ``BIST_START`` while a
       test is requested
   * - R5-8
     - Resets at each phase:

       * A core reset while a test is requested or runs, or at the
         hand-over edge, clears ``requested``, ``bist_start``,
         ``bist_select``, ``grid_wr_req`` and ``write_taken`` together. The held write is dropped, the ring sets ``LOST``,
         ``BIST_PENDING`` falls, and ``COMMIT`` and ``GRID_WRITE`` are
         refused until the probes are answered.
       * A ring reset leaves ``requested`` and a held write in the core.
         The write lands after the test without an acknowledge (see
         R5-4).
       * Take a ``BIST_START`` held in the core's synchronizer by a stopped
         ``core_clk`` when the ring is reset. The core takes it at its
         first edges, since ``bist_take`` does not wait for the ring's
         probe, so ``requested`` is up long before two probe answers can
         lift the fence. No grid write can therefore be accepted ahead of
         it.
     - none
     - No change
     - Step 31 (core reset while requested, with the frame and a write
       held), step 30 (ring reset during the test) and step 28 (ring reset
       while requested). The stopped-clock case has no new step
   * - R5-9
     - Scan and ``test_mode``:

       * write_fire reaches only the D inputs of ``write_taken`` and
         ``grid_wr_done`` and the macro ports. In shift, SE selects SI and
         ``test_mode`` disables the macros.
       * In capture, with ``test_mode`` at 1 and ``scan_en`` at 0, the
         reset comes from the port, and R5-1's AND3x1 equals the RTL in
         those states too.
       * R4-3's OA21x2 would have left A2 tied low, so its stuck-at-0
         fault could not be detected. The AND3x1 uses all three inputs.
       * The new loads sit on the QN nets of ``requested`` (its chain link
         runs through ``hold5149``) and ``bist_start``, which feeds
         ``u_coef_interp.last_column[4]``/SI directly. The extra load can
         only slow these links, and the second has +14.5 ps of hold at FF
         in the func mode.
       * Entering scan with a test requested opens every clock gate, so the
         banks without reset load meanwhile. The resets that follow any
         scan test clear the test and the held write.
     - none
     - No change. The metal stage times the shift mode on the laid-out
       change, and read +21.1 ps of hold at FF on the link from
       ``bist_start``, and the sign-off times every mode
     - Step 32 raises and drops ``test_mode`` and ``scan_en`` with a test
       requested and a frame held, and no shifting is done at RTL. Chain
       hold in shift is not covered
   * - R6-1
     - The working tree gives ``kdb_ring_node`` a ``scan_en`` input for its
       two new gates, ``u_field_gate`` and ``u_out_gate``, but the top does
       not connect it on ``u_ring_node``. The simulator reads the pin as 0,
       and synthesis leaves it undriven. In shift the 32 flops behind these
       gates (``field_address``, ``field_low``, ``field_high`` and
       ``ring_out_data``) are clocked only on frame bytes, so chain 7 does
       not shift through them. The design check runs with lint warnings off,
       so the open pin passes it
     - serious
     - Fixed before layout: ``u_ring_node`` takes ``.scan_en (scan_en)``.
       The review bench ``ring_scan_enable_tb`` (tests/review) holds
       ``scan_en`` high with no ring traffic and counts the edges that both
       gates pass
     - Scratch assertion ``a_ring_gate_scan_enable`` (test enable of the
       ring node equal to ``scan_en``) fails in ``test=resets`` at step 32:
       ``%Error: trunk_checks.sv:30: Assertion failed in
       kazoo_dbl_tb.dut.u_trunk_checks.a_ring_gate_scan_enable`` at
       107,589 ns. ``ring_scan_enable_tb`` fails without the fix with
       ``REVIEW FAIL ring node gates in shift: 0 field and 0 output edges
       for 16 ring_clk edges`` and passes with it. No testbench run can see
       the chain itself, since the chains are stitched by the layout flow.
       The project's scan shift check flushes them at gate level
   * - R6-2
     - A core reset in ``test_mode`` that spans one ``core_clk`` edge while
       ``trunk_open`` is 0. With ``test_mode`` at 1 the port drives
       ``core_rst_sync_n`` directly, so the reset is not stretched to two
       edges. The gate stops that edge, because ``trunk_open`` was 0 in the
       cycle before it, and the next edge, which the gate passes, finds the
       reset already released. The running branch is reset and the trunk is
       not. This is the end of a scan test as section Scan describes it:
       the last shift leaves ``trunk_open`` and every unit behind the gate
       at scan data, ``scan_en`` falls and both ports are pulsed with
       ``test_mode`` still at 1. A ``requested`` left at 1 in ``u_mbist``
       then starts a memory test, and a line timing left mid-frame can issue
       outputs. The same edge-late reset holds in the functional mode, where
       it is harmless only because the synchronizer holds the reset for two
       edges. Before the first reset, ``trunk_open`` holds any value and
       the units behind the gate depend on the same second edge
     - serious
     - Fixed before layout: the trunk gate's enable is
       ``trunk_enable = trunk_open | ~core_rst_sync_n``.
       Every edge with the reset low then reaches the trunk, in both modes
       and before the first reset. In the functional mode the new term is a
       register output, like ``trunk_open``. In ``test_mode`` it is the
       port. In ``shift`` the gate is held open by ``scan_en`` anyway, and
       the sign-off times the port to the gate in every mode. A rule in the
       Kazoo-DBL interface that a reset in ``test_mode`` spans two core
       edges was the other choice, and was not taken
     - Review bench ``trunk_reset_tb`` (tests/review): the trunk stops at idle, the
       state of a scan load is set (``trunk_open`` 0, ``requested`` 1), and
       ``core_rst_n`` is low across one edge with ``test_mode`` at 1. It
       fails with ``ERROR: files/trunk_reset_tb.sv:66: trunk missed the
       reset: requested 0, bist_running 1`` at 65,165 ps, that is a test
       started at the first edge after the reset, and with the fix it
       prints ``REVIEW PASS trunk took the reset``. The twelve
       runs pass with it and with R6-1's line. The scratch
       assertion ``a_trunk_sees_reset`` (a reset that meets a stopped edge is
       still low at the next edge) holds in all twelve testbench runs, which
       make no such reset
   * - R6-3
     - The trunk gate's enable and its D side. At SS in run 011, ``core_clk``
       reaches the root at 0.021 ns (0.059 ns after ``clkbuf_0``) and the
       leaves at 0.20 to 0.24 ns, and ``ICGx2_ASAP7_75t_L`` needs 45 to
       50 ps of setup. A root gate fed from a leaf flop then keeps about
       0.45 ns of setup slack with 0.05 ns of wire, so the enable path is
       not critical. The D side is the risk. ``in_wake`` is
       ``handshake | enter``, and ``enter`` carries the ``s_axis_tuser``
       decode, whose port path was the worst one of run 011 (+33.4 ps from
       ``s_axis_tuser`` to ``u_stream_in.pos_y[12]``). If synthesis keeps
       that cone, the port reaches ``trunk_open`` and ``trunk_drain``
       through two or three more gates
     - minor
     - Taken before layout: ``in_wake = handshake | take_parked |
       take_fill``, which is equal, since ``take_real`` and ``take_start``
       imply ``handshake``. The layout must show the slack of both paths
     - Estimate from run 011's reports, not timed
   * - R6-4
     - The port budgets count from one register, ``u_line_timing.pos_step[24]``,
       at the mean clock arrival of the ``s_axis`` and ``m_axis`` registers.
       The ``s_axis`` registers now sit on the running branch and the
       ``m_axis`` registers behind the trunk gate, so each gated leaf has one
       more cell on its way from the root, about 20 to 30 ps at SS. In run
       011 ``u_stream_in.pos_y[12]`` already had its clock 24 ps ahead of
       the reference, against the rule of 30 ps. The running branch has
       about 190 registers and the trunk about 8,000, so the tree builder
       must delay the small branch to match, and the buffers that do so run
       at idle. Those buffers are not in the plan's 0.80 mW idle saving
     - minor
     - Taken: the power check counts the ungated branch's buffers apart
       (36 buffers, 0.129 mW at idle in run 013), and the sign-off's clocks
       check holds the port registers' spread
     - Run 013: the sign-off reads a port register spread of 43.8 ps at SS
       (``port_skew_ns``), against 21.4 ps in release 1.3. That passes the
       sign-off's limit of 45.45 ps but not the 30 ps of the Kazoo-DBL
       specification, section Clock tree, so this row stays open
   * - R6-5
     - The plan's leakage estimate and rule disagree:

       * The LVT to RVT row gives 0.52 mW, with the basis that 68% of the
         LVT leakage sits in cells above 100 ps. 68% of 0.773 mW is the
         leakage of those cells, and RVT keeps about 15% of it, which
         saves about 0.45 mW. If 0.52 mW is already the saving, as the
         column of the slack table says, it is 80% of the 0.65 mW that a
         full swap saves, not 68%.
       * The measures read "where setup slack stays above 100 ps" and
         "above 60 ps". The Vt recovery stage of the working tree swaps
         down to a floor of 25 ps in every mode. The plan counts by those
         thresholds, but the section does not say which one is the rule.
       * The slacks that the plan counts came from a timing run that read
         11 ps more than sign-off on the worst path, while the stage's own
         timing read within 0.5 ps of sign-off on run 011.

       The leakage and idle targets keep a wide margin either way (about
       0.36 mW against 0.60 mW, and 0.84 mW against 1.70 mW)
     - minor
     - Taken in part: section Threshold-voltage mix now gives the stage's
       floors (25 ps of setup, 9 ps of hold) as the rule, and the 60 and
       100 ps figures stay the estimate's counting thresholds. The plan's
       saving column was not rewritten
     - Arithmetic on the figures of the Kazoo-DBL specification, section
       Threshold-voltage mix. Run 013 measured 0.56 mW of leakage against
       0.95 mW in release 1.3
   * - R6-6
     - The SLVT limit and the spares. Release 1.3 has 1,535 SLVT cells of
       53,402 (2.9%) against 28%, and the recovery only lowers the count.
       Spares stay LVT, which the Vt recovery stage checks on entry. A
       later metal fix that puts an LVT spare in place of an RVT cell is
       faster than the cell that it replaces, so its setup can only gain,
       and its hold must be timed on the layout as any metal fix is
     - none
     - No change
     - Read only
   * - R6-7
     - Trunk gate cases worked cycle by cycle, with no fault found:

       * First pixel after a blank: a handshake in cycle n loads the input
         register and the input side of the line timing at edge n + 1, sets
         ``trunk_open``, and the first trunk edge n + 2 takes ``in_valid``,
         ``in_frame_start`` and ``stage_index``. No frame is open, so the
         issue side has nothing to take at n + 1.
       * A term in the last drain cycle reloads ``trunk_drain`` while
         ``trunk_open`` is still 1, so no edge is lost.
       * ``GRID_WRITE`` and ``BIST_START`` with the trunk stopped: the take
         in cycle n raises ``cdc_busy``, and ``grid_wr_req`` or
         ``bist_start`` from n + 1 is taken at n + 2. ``COMMIT`` loads only
         the running branch. ``grid_wr_done``, ``bist_done`` and
         ``bist_fail`` settle within the 16 drain edges, so the status
         path reads settled values.
       * Zero blank, one valid beat in four and ``m_axis`` backpressure keep
         ``~idle_q`` or ``outputs_pending`` high, so the trunk runs through
         them.
       * The running branch reads ``input_hold``, ``bist_sof_hold`` and the
         last issue of a frame from the trunk. Each comes from a state that
         a busy term covers, so it holds its idle value while stopped.
       * A functional core reset is low at two edges and reaches the trunk
         at the second, and a ring reset reaches only the running branch.
     - none
     - No change
     - Scratch assertion ``a_blocked_edge_idle`` (a stopped edge finds no
       ``in_valid``, ``in_frame_start``, ``bist_start``, ``grid_wr_req``,
       issue, result or ``m_axis`` transfer) and ``a_trunk_sees_reset`` hold
       in all twelve runs
   * - R6-8
     - The working tree's bank gates against release 1.3. The BIST result
       in ``kdb_regs`` and the ring node's byte fields load exactly as
       before. The line buffer's mismatch flags clear at the edge at which
       ``bist_select`` falls, so they read 0 while their gate is closed.
       ``ring_out_data`` now holds the last byte sent between frames,
       where release 1.3 followed ``ring_in_data``. The Kazoo-DBL interface
       defines the data only while ``ring_out_valid`` is 1, so that is
       allowed. The 12 ``core_clk`` flags already sit behind the trunk
       gate, so at idle only the ring part of that measure saves power
     - none
     - No change, apart from R6-1
     - The twelve runs pass on the working tree with ``a_mismatch_closed``
       in place
