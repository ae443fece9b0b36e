ECO 1: reset fence on the ring-to-core requests
===============================================

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
signed-off 1.0 database. The 1.0 RTL, testbench, model, constraints and flow
are unchanged, so ``make`` still builds the 1.0 database byte for byte. The
change is kept here as patches and a layout script, and ``make`` applies the
patches to a copy under ``build/kazoo_dbl_eco1/src``.

Cause
-----

A reset of either domain clears the ring side of a ``COMMIT`` or
``GRID_WRITE`` request, and with it ``COMMIT_PENDING`` or ``GRID_PENDING``.
The core's request synchronizer can still hold the old request, and while
``core_clk`` is stopped it holds it for as long as the clock stays stopped.
In 1.0 the next ``GRID_WRITE`` was then staged at once. When ``core_clk``
started again in the middle of that frame's data bytes, the core took the
old request and copied a staged word that the new frame had half
overwritten, to the old address. The committed set had the same shape: a
new ``COMMIT`` could replace it while the old commit request still waited at
the core, so the qualified crossing of ``u_regs.committed_*`` could see its
data change while the core could take it. Release 1.0 guarded this only by a
software rule (keep ``core_clk`` running across a ring reset before writing
the grid).

Fix
---

The ring side already counts the probes that the core must answer after a
reset of either domain (``u_cdc.core_probes_due``), and the core answers
only with ``core_clk`` running and out of reset, after its synchronizer has
seen the ring side's withdrawn request low. Until the count reaches zero,
``commit_pending`` and ``grid_pending`` now read 1. A ``COMMIT`` or
``GRID_WRITE`` made meanwhile is answered ``BUSY`` and leaves the committed
copy and the staged word alone, and ``STATUS`` shows both pending bits. The
software rule is withdrawn. ``BIST_START`` carries no data and is unchanged.

In the netlist the change is two AND3 gates. Each takes the inverted
pending term of 1.0 and both inverted probe-count bits, and drives the loads
that the old term drove. No register is added, so the scan chains are those
of 1.0.

Tests
-----

``tb.patch`` and ``model.patch`` change the testbench and the model, and the
copy's cases are generated from the patched model.

* The model answers ``COMMIT`` and ``GRID_WRITE`` with ``BUSY`` and shows both
  pending bits while the fence is up. The case generator expects the fence in
  the first frame after a ring reset and while ``core_clk`` is stopped after a
  reset. It takes the fence as gone after a ``STATUS`` poll, or after 40 ring
  cycles (220 core cycles) with both clocks running, and refuses to write any
  other expectation that the fence would change.
* The grid SRAM model checks every word written after the power-on reset
  against the words that ``GRID_WRITE`` frames carried to that word of either
  macro, and the memory test's all-0 and all-1 words.
* The bench can stop ``core_clk`` a set number of core edges after a ring byte
  and start it at one, accept ``OK`` or ``BUSY``, and drop the frame that
  belongs to the other answer.

===== ============================================================ ======================
Step  ``test=resets``                                              Release 1.0
===== ============================================================ ======================
21    A grid request stopped before, in and just after the core's  Torn word written to
      synchronizer, a ring reset, and a write of another word      the old address
      with the clock started at its data bytes, its RESP or later
22    The same with a core reset                                   Passes, assertion fails
23-24 ``COMMIT`` of two sets that differ in every field            Passes, assertion fails
25    ``COMMIT``, ``GRID_WRITE`` and a ``STATUS`` read in the      ``OK`` where ``BUSY``
      first ring cycle after a ring reset and after a core reset   is expected
===== ============================================================ ======================

Release 1.0 passes steps 22 to 24 because a zero-delay simulation never shows
a set torn, and the core reset drops the torn copy. Only
``a_grid_data_held_for_core`` and ``a_commit_data_held_for_core`` catch it.

Files
-----

============================================ ==========================================================
File                                         Content
============================================ ==========================================================
``rtl_1_crossing_assertion.patch``           Assertions in ``kdb_cdc``: while the core can still take
                                             a request (receiver armed, request in either stage of its
                                             synchronizer), the ring registers that it copies hold
``rtl_2_reset_fence.patch``                  The fix in ``kdb_cdc``
``tb.patch``, ``model.patch``                New testbench steps and the model's ``BUSY`` after a reset
``tb_case_folder.patch``                     The testbench reads the copy's own cases
``make_copy.py``                             Builds the patched copy and its ``design.json``
``eco.mk``                                   Copy, synthesis for equivalence, layout, checks, views
``../flow/eco1.tcl``                         The layout ECO on the 1.0 final database
``../signoff/kazoo_dbl_eco1.toml``           Sign-off of the ECO, with ``[frozen]`` and its goals
============================================ ==========================================================
