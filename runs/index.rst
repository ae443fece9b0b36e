Runs
====

One row a run that decided something. Timing is setup at SS and hold at FF in
``func``; area is standard-cell area without fill, decap and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - 000
     - 0bd0ce1
     - Detailed placement
     - -14.1 (ideal clocks)
     - -19.2
     - not timed
     - 1 edge (estimate)
     - 
     - 7,128 with taps
     - 000_trial_netlist.rst
   * - 001
     - a273998
     - GDS
     - +53.4 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 7,733
     - 001_first_route.rst
   * - 002
     - 0bd0ce1
     - Whole sign-off (FAIL: crossings, gatesim, mutants, record)
     - +35.1 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0
     - 7,622
     - 002_first_signoff.rst
   * - 003
     - 0bd0ce1 wiring, new M8/M9
     - Power, IR and grid checks
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 003_ir_bumps.rst
   * - 004
     - c187b1c
     - Whole sign-off (FAIL: mutants, caught at 77cdca9)
     - +30.7 (sign-off)
     - 0
     - +2.6 (sign-off)
     - 0
     - 0
     - 7,578
     - 004_frozen_signoff.rst
   * - 005
     - e1342de
     - Whole sign-off with ECO stage (SIGNOFF PASS)
     - +38.5 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 3 tracks at global route, 0 after detailed route
     - 0
     - 7,528
     - 005_eco_signoff.rst
   * - 006
     - 6be3de2
     - Release 1.0: whole sign-off and --release (SIGNOFF PASS), views
     - +38.5 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 3 tracks at global route, 0 after detailed route
     - 0
     - 7,528
     - 006_release.rst
   * - 007
     - 5144e96
     - Release 1.1 ECO: whole sign-off of 1.0 and the ECO with --record (SIGNOFF PASS both)
     - +38.5 (sign-off)
     - 0
     - +8.5 (sign-off)
     - incremental route of 6 nets
     - 0
     - 7,528
     - 007_eco1_signoff.rst
   * - 008
     - 14123fe
     - Release 1.1: whole sign-off of 1.0 and the ECO, and --release on the ECO (SIGNOFF PASS all), views
     - +38.5 (sign-off)
     - 0
     - +8.5 (sign-off)
     - incremental route of 6 nets
     - 0
     - 7,528
     - 008_release.rst
   * - 009
     - a476861
     - Release 1.2: new base with 928 spare cells; whole sign-off with --record and --release (SIGNOFF PASS), views
     - +33.4 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0 at global route
     - 0
     - 7,651
     - 009_release.rst
   * - 010
     - 6332af3
     - Whole sign-off with --record after the reset-bound and CONFIGURED tests (SIGNOFF PASS), views; layout equal to 009
     - +33.4 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0 at global route
     - 0
     - 7,651
     - 010_signoff.rst
   * - 011
     - 02a9e43
     - Release 1.3: metal-only change of the 1.2 base, whole sign-off with --record and --release (SIGNOFF PASS), views; base equal to 009
     - +33.4 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 5 nets routed again
     - 0
     - 7,651
     - 011_release.rst
   * - 012
     - 6c195b1
     - Power baseline of release 1.3's routed netlist (run 011's layout): the power check by window, group, unit and threshold voltage, the sign-off's power (--only), and the register census
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,651
     - 012_baseline.rst
   * - 013
     - e2b5500, 8dd02c7
     - Release 1.4 candidate: new base with the trunk gate, bank gates and Vt recovery; make signoff --record and views in a clean checkout, signoff --release on the same layout (SIGNOFF FAIL: faults, two planted faults not seen)
     - +21.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 2 tracks at global route, cleared by detailed routing
     - 0
     - 7,682
     - 013_release.rst
   * - 014
     - 5e30637
     - Release 1.5: COMMIT hold at a parked pixel, reset-edge masking, probe assertions, bist_select free; make signoff --record and views in a clean checkout, signoff --release (SIGNOFF PASS both)
     - +21.5 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0
     - 7,829
     - 014_release.rst
