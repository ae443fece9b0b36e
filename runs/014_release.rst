Run 014: release 1.5, three RTL fixes and bist_select timed
===========================================================

Release 1.5 is a new base layout, all layers, of release 1.4 with three RTL
fixes (a COMMIT held while a TUSER pixel is parked, ring bytes and core
takes masked at an edge in reset, the probe assertions restated) and
``u_mbist`` ``bist_select`` left free in func and bist. The
unknown-control-output check now runs on the routed netlist.

Runs
----

- ``make signoff SIGNOFF_FLAGS=--record`` and ``make views`` in a clean
  checkout of 5e30637 with an empty build folder: SIGNOFF PASS, 30 passed
  (frozen, antenna, levels and record N/A); ``make signoff`` and ``make
  views`` exit 0, ``runs/signoff.csv`` and ``views/`` unchanged.
- ``signoff run signoff/kazoo_dbl.toml --release`` on a checkout of
  5e30637 whose build held the same layout: SIGNOFF PASS, 31 passed,
  ``record`` 23 of 23, ``faults`` 8 of 8.
- Routed DEF SHA-256 prefix fd5f5172 in both. CI in a fresh clone with an
  empty HOME at 5e30637: 9 passed, 0 failed.
- ``signoff run --only faults`` on release 1.4's layout (c273204) before
  the change: 8 of 8, so the faults planted anew in 56025ed and 3be6de2
  are seen.

Failing cases before the fix (RTL of c273204, ``make review-sims``)::

    REVIEW FAIL frame B (0, 127): tdata 04d5 tuser 0 tlast 0, expected 4d5 0 1
    REVIEW FAIL REG_WRITE of NOISE_OFFSET with the port falling before byte 4: NOISE_OFFSET reads a5c4 (answer 01), expected the old value 1234
    ERROR: rtl/kdb_cdc.sv:734: [ProcAssertFail] concurrent assertion failed   (reset_pair_probe_tb, a_ring_probe_four_phase)

All three pass on 5e30637, with the earlier review benches.

Paths from bist_select in func
------------------------------

Timed with the select free, OpenROAD on the routed, extracted layout, one
session a mode and corner (script outside the repository):

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup at SS from the select
     - Worst hold at FF from the select
   * - Release 1.4 (9826c656)
     - +21.9 ps, ``u_line_buffer.g_bank[3].g_slice[0].u_ram.u_macro/wd_in[44]``
     - +20.0 ps, ``u_line_buffer.compare_q1/SI``
   * - Release 1.5 (fd5f5172)
     - +38.1 ps, ``u_grid_store.u_ram_odd.u_macro/wd_in[11]``
     - +30.6 ps

On release 1.4 the Vt recovery had slowed the select's paths from +181.5 ps
to +21.9 ps while no mode timed them. 1,183 endpoints each way, none failing.

Figures
-------

Setup +21.5 ps at SS (func, bist), +5,688 ps (shift); hold +9.4 ps at FF in
every mode; power_mw 63.75; IR 2.03% (VSS); port skew 31.6 ps; placed cells
52,473, utilization 54.03%, SLVT 2.08%; coverage 99.6% lines, 98.7%
branches; mutants 27 of 30 and 17 of 20 (control one lower than run 013,
survivors 16, 23, 24, 102, 107, 108 listed by the sign-off, not traced).
Power check at SS: full 16.599 mW, idle 0.975 mW, partial 5.992 mW (target
6.00 mW, now met, pending row removed), leakage 0.525 to 0.529 mW.
Unknown control outputs on the routed netlist: 0 unknown on the five
handshake outputs; ``scan_out`` PENDING (``signoff/pending``).

Not checked: the rise of 1,766 placed cells over run 013 was not traced;
the new control mutant survivor was not traced or given a better test.
Pictures: ``014_route.png``, ``014_vt_map.png``, ``014_ir_map.png``.
