.. ----------------------------------------------------------------------------
.. README.rst : table of runs
.. ----------------------------------------------------------------------------

==================
Hasselt-PAQ Runs
==================

Every run that decided something is listed below, with its record. Timing is
at the SS corner with placement parasitics and ideal clocks unless the stage
says otherwise. WNS, TNS and hold are in ps. Area is the standard-cell area in
um2 without macros.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01 LANES = 8
     - synthesis
     - not timed
     -
     -
     -
     -
     - 12,456
     - r01_first_synthesis.rst
   * - r01 LANES = 4
     - synthesis
     - not timed
     -
     -
     -
     -
     - 11,424
     - r01_first_synthesis.rst
   * - r02 round 1
     - detailed placement
     - -164.9
     - -11,227
     - -13.0
     - not routed
     - not routed
     - 12,970
     - r02_placement.rst
   * - r02 round 2
     - detailed placement
     - -85.6
     - -9,645
     - -12.4
     - not routed
     - not routed
     - not kept
     - r02_placement.rst
   * - r02 round 3
     - detailed placement with setup repair
     - -5.1
     - -38.6
     - -12.5
     - not routed
     - not routed
     - 12,838
     - r02_placement.rst

   * - r04 first tree
     - clock tree
     - 3.1
     - 0.0
     - -60.7
     - not routed
     - not routed
     - not kept
     - r04_clock_tree_and_routing.rst
   * - r04 second tree
     - global route with repair
     - -56.7
     - not kept
     - 10.0
     - 0
     - 3,523 after ten passes
     - not kept
     - r04_clock_tree_and_routing.rst

   * - r05 first full pass
     - GDS, views and sign-off
     - -0.98 (sign-off)
     - -0.98 (sign-off)
     - -6.0 at FF (sign-off)
     - 0
     - 7,888 router violations, 183 shorts
     - 13,957 routed
     - r05_first_full_pass.rst
   * - r06
     - detailed route (ECO stopped)
     - -51.3 at global route
     - -222 (endpoints)
     - 7.8
     - 0
     - 0 router violations
     - see the log
     - r06_column_on_track.rst
   * - r07
     - final database; sign-off slack, clocks, routing, placement
     - -6.47 (sign-off timing)
     - -6.47 (one endpoint)
     - -3.87 (FF)
     - 0
     - 0 router violations
     - see the log
     - r07_frozen_rtl.rst
   * - r07 with the ECO (copy of its route)
     - final database; sign-off slack, electrical, clocks
     - +5.1 (sign-off timing)
     - 0
     - +1.5 (FF)
     - 0
     - not judged
     - see the log
     - r07_frozen_rtl.rst
   * - r08 make signoff, clean checkout
     - GDS, views, checks and the whole sign-off
     - +1.7 (sign-off timing)
     - 0
     - -5.63 (FF, sign-off)
     - 0
     - 0 router violations; drc and lvs misses from the ECO's wires
     - 13,973 routed
     - r08_clean_checkout.rst
   * - r08 with the current ECO (copy of its route)
     - final database; sign-off slack, electrical, lvs
     - +1.7 (sign-off timing)
     - 0
     - -0.54 (FF, sign-off)
     - 0
     - see the record
     - see the log
     - r08_clean_checkout.rst
   * - r09 grid trials (four grids)
     - global placement, flow's drop analysis
     - not timed
     -
     -
     -
     -
     -
     - r09_closure_trials.rst
   * - r09 staged trial, r08's grid
     - final database; sign-off slack, clocks, electrical, lvs, routing,
       drc, power and drop
     - -17.2 (sign-off timing)
     - -40.3
     - -9.6 (FF, sign-off)
     - 0
     - 0 router violations; drc, lvs and routing clean in sign-off
     - see the log
     - r09_closure_trials.rst
   * - r10 make signoff, clean clone, denser grid
     - detailed route (not converged)
     - -68.2 (global route)
     - -569.4
     - 10.0 (global route)
     - 0
     - 374 router violations after 65 passes
     - see the log
     - r10_new_grid.rst
   * - r11 make signoff, clean clone, wide M6 straps
     - sign-off (SIGNOFF FAIL, 23 passed)
     - -20.6 (sign-off)
     - -36.4 (sign-off)
     - -12.2 (sign-off, FF)
     - 0
     - 0 (router after 8 passes; sign-off drc and routing clean)
     - 13,859 (sign-off)
     - r11_wide_straps.rst
   * - r12 port balance trials (two), r11's placement
     - clock tree
     - -42.0 and -42.2
     - -129.3 and -121.1
     - 4.8
     - not routed
     - not routed
     - not kept
     - r12_signoff_pass.rst
   * - r12 make signoff, clean clone, carry-save denominator
     - sign-off (SIGNOFF PASS, 29 passed, after the pending rows went)
     - +13.9 (sign-off)
     - 0
     - +3.9 (sign-off, FF)
     - 0
     - 0 (router; sign-off drc and routing clean)
     - 13,881 (sign-off)
     - r12_signoff_pass.rst
   * - r13 make flow, views and checks, clean clone at d864b46; release
       sign-off
     - sign-off with --release (SIGNOFF PASS, 29 passed)
     - +13.9 (sign-off)
     - 0
     - +3.9 (sign-off, FF)
     - 0
     - 0 (as r12, same final DEF)
     - 13,881 (sign-off)
     - r13_clean_repeat.rst
   * - r14 whole sign-off at 0ba150c on r13's results, new bench figures;
       bench at eight lanes (trial)
     - sign-off (record failed on the two new figures, then --record)
     - +13.9 (sign-off)
     - 0
     - +3.9 (sign-off, FF)
     - 0
     - 0 (r13's layout)
     - 13,881 (sign-off)
     - r14_bench_figures.rst
   * - r15 release sign-off at 862e58e on r13's results (release 1.0.1)
     - sign-off with --release (SIGNOFF PASS, 29 passed)
     - +13.9 (sign-off)
     - 0
     - +3.9 (sign-off, FF)
     - 0
     - 0 (r13's layout)
     - 13,881 (sign-off)
     - r14_bench_figures.rst, section 8
   * - r17 make flow at b06eb81 (join mended), views, checks and sign-off
       with --record
     - sign-off (rtl check undecided, every other check passed; with the
       pending row, SIGNOFF OPEN, 28 passed)
     - +7.8 (sign-off)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing clean; 217 markers of the clock nets'
       double-spacing rule left by the ECO hold stage's router)
     - 13,932 (sign-off)
     - r17_join_mend.rst
   * - r18 bench with two seeded RTL faults (make test-bench and the bench
       at eight lanes; no layout)
     - bench, coverage, mutants and faults (both faults rejected)
     - not timed
     -
     -
     -
     -
     -
     - r18_seeded_faults.rst

The checks that CI runs are recorded in r03_ci_checks.rst. The routed picture
is that of run r17 (runs/paq_routed.png, from make image on its final
database).

Hold figures before the clock tree are with ideal clocks and are not repaired
at this stage. The placed design of round 3 is the picture in the README.
