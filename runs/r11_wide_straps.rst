.. ----------------------------------------------------------------------------
.. r11_wide_straps.rst : run r11, make signoff with the wide M6 straps
.. ----------------------------------------------------------------------------

====================================================
Run r11: make signoff with the wide M6 straps
====================================================

1 What ran
==========

* Grid trials at global placement, side by side (3 threads each), to find a
  grid that routes over the accumulator column and still meets the drop
  limit (section 2).
* Tree-stage trials on run r10's placed database for the port registers
  (section 3).
* ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a fresh clone, in a
  folder where sign-off compares the locked files, at commit "Grid: M6 in
  0.544 um straps at r08's 2.304 um pitch ..." (``9d2fc0a``), as one command
  with no change while it ran. It started at 03:34 and ended at 06:24 (2 h
  50 min): synthesis to GDS 1 h 50 min, views 14 min, the project's checks
  8 min, the whole sign-off run 38 min.
* ``make feedthrough-timing`` on the run's final database (section 6).
* The ECO hold stage (``eco_hold.tcl``), written while the run went on, on
  run r09's staged database and on this run's routed database (section 7).
  It is not part of the run: it came in at later commits.

2 Grid trials
=============

Each grid was built by ``make floorplan`` on one synthesized netlist and
placed by ``make place-global`` (timing-driven), then analysed by ``make
ir-drop IR_LEGALIZE=1`` (global toggle rate 0.1, fed at the supply pins).
The dome is the highest drop over the middle of the die in 16 um bins,
without the bin of the similarity clock gate, whose unbuilt tree shows as
one hot spot.

.. list-table:: Grids at global placement, flow's analysis
   :header-rows: 1

   * - Grid (every free M7 track unless named)
     - M6 straps
     - VDD dome
     - Relative
     - VSS dome
     - Relative
   * - r08 (a third of the free M7 tracks)
     - 0.288 um at 2.304 um
     - 39 mV
     - 1.00
     - 39 mV
     - 1.00
   * - r10
     - 0.288 um at 1.152 um
     - 21 mV
     - 0.54
     - 22 mV
     - 0.56
   * - r08's M6
     - 0.288 um at 2.304 um
     - 29 mV
     - 0.74
     - 30 mV
     - 0.77
   * - r08's M6, M5 two fifths
     - 0.288 um at 2.304 um
     - 26 mV
     - 0.67
     - not kept
     -
   * - r08's M6, macro grids' M5 two fifths
     - 0.288 um at 2.304 um
     - 28 mV
     - 0.72
     - not kept
     -
   * - 0.416 um straps
     - 0.416 um at 2.304 um
     - 25 mV
     - 0.64
     - not kept
     -
   * - 0.544 um straps (this run)
     - 0.544 um at 2.304 um
     - 22 mV
     - 0.56
     - 23 mV
     - 0.59

M6 carries the current from the east and west edges to the middle of the
die, and only its share moves the dome. The 0.544 um straps (a width of
M6's width table; 0.576 and 0.432 are not) keep about half of M6 in as many
straps as r08's grid, with 0.608 um of signal channel between them where
r10's straps left 0.288 um. Scaled by r08's sign-off figures (5.03% and
5.10%), the estimate was 2.8% on VDD and 3.0% on VSS. Sign-off then read
2.85% and 2.96% (section 5).

3 Clock trees
=============

Clock tree synthesis with ``-balance_levels`` on run r10's placement gave
the same tree (the tool reports the option as obsolete, CTS-0132) and was
not kept.

The worst setup path after the tree, ``u_similarity.moment_vt[2]`` to
``ratio_cden[31]``, was measured on run r10's tree database at SS with
placement parasitics. The similarity gate's 6,116 registers arrive between
455.9 and 487.5 ps; the means of its eight branches at the third level lie
between 463.1 ps (the capture's branch) and 480.3 ps (the launch's branch).
The 70 ps of the earlier records is that 17 ps plus the timing derate on the
120 to 160 ps of clock path that the two registers do not share; the tree is
balanced within its branches, and the path itself is a ripple carry of 25
majority stages.

The port-register buffers of r10 (at most three registers to a buffer,
joined within 10 um) moved 11 of 50 late solver port registers on r10's
placement. Most of the rest had no leaf buffer within 10 ps of the mean
within 50 um. This run lets a register join a port buffer within 30 um, up
to eight a buffer, and gives a late register with no on-time feed a buffer
one level above its own leaf buffer (a feed net takes at most three, none
over 50 um). On r10's placement that moved 20 of 50; in this run's tree
stage, 24 of 39.

4 Stages
========

Timing at SS in ps, from the flow's logs.

.. list-table:: Stages of run r11
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Notes
   * - placement
     - -27.3
     - -134.0
     -
     - 46% utilization after global placement, 49% after the tree
   * - clock trees
     - -42.0
     - -129.3
     - 4.8
     - 5,574 hold buffers; 24 of 39 late port registers moved, 15 with no
       feed within 50 um
   * - global route (resistance-aware)
     - -48.3
     - -462.9 (40 endpoints)
     - 10.0
     - no overflow, 16.99% of the resources (M6 12.73%, M7 0.18%); 171
       hold buffers
   * - detailed route
     -
     -
     -
     - no violation after the 8th pass (26,314, 3,562, 2,506, 135, 14, 4,
       4, 0), 23 min
   * - ECO (flow's extraction)
     - -38.4 to -26.3
     -
     - -7.8
     - 57 cells to SLVT for setup, 1 for slew, 3 leaf clock buffers; 18
       endpoints under the 6 ps hold margin with no swap left
   * - finish
     -
     -
     -
     - 104,281 standard cells, 49.01% utilization, SLVT 10.2%

``make views`` wrote all 19 views from the final database (check-views: 0
of 19 missing), and ``make checks`` passed: layers clean on the DEF, GDS
and LEF, SLVT 10.2%, outline, scan flush of all eight chains, reset.

5 Sign-off
==========

The whole run, the tool's lines shortened:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, equiv, bench,
         coverage, macros, crossings, parasitics, electrical, corners, lvs,
         exceptions, constrained, sdc, power, gatesim, mutants, rtl, goals
   FAIL  slack        29 of 36 items passed
           fail hold/func/SS: -0.009122 ns, scan_in[0] to u_moment.lane_gen[0].u_lane.square[79]$_DFF_P_/SI
           fail hold/func/TT: -0.009876 ns, the same endpoint
           fail hold/shift/SS, hold/shift/TT: the same
           fail setup/func/SS: -0.020603 ns, u_similarity.moment_vt[2]$_DFF_P_/QN to u_similarity.ratio_cden[31]$_DFF_P_/D; 2 of 27988 endpoints miss
           fail hold/func/FF: -0.012151 ns, scan_in[0] to u_moment.lane_gen[0].u_lane.square[79]$_DFF_P_/SI
           fail hold/shift/FF: the same
   FAIL  clocks       15 of 18 items passed
           fail pending/slew/func/TT, pending/slew/shift/TT: nothing fails under the pending row: remove the row
           fail port_skew/func/SS/clk: 0.061213 ns (at most 0.05), u_solver.u_packer.valid[0]$_SDFFE_PP0P_/CLK; 8 of 1079 port registers over
   FAIL  drc          3 of 4 items passed
           fail pending/rule/*: nothing fails under the pending row paq:drc:rule/*: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/rules/*: nothing fails under the pending row paq:routing:rules/*: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/drop/*: nothing fails under the pending row paq:ir:drop/*: remove the row
   figures: die_area_um2=42883 cell_area_um2=13859 wire_length_um=4.001e+05 power_mw=85.83 setup_slack_ns=-0.020603 hold_slack_ns=-0.012151
   SIGNOFF FAIL paq (not signed off): 23 passed; failed: routing, ir, drc, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop analysis (``ir/VDD.log`` and ``ir/VSS.log`` of the run) read
20.0 mV (2.85%) on VDD and 20.7 mV (2.96%) on VSS at 85.83 mW, worst at
``u_moment.acc_gen[1].u_accum.u_ram`` (77.508, 106.512 um), the point of
r08's 35.2 mV. Routing, DRC, the drop and the clock-pin slew pass; their
pending rows are gone. Three misses stand:

* setup, -20.6 ps at two endpoints of the similarity unit's ripple carry
  (section 3);
* hold, -12.2 ps at FF (-9.1 ps at SS, -9.9 ps at TT) in both modes at the
  first register of scan chain 0, fed from ``scan_in[0]``; the ECO hold
  stage of section 7 is the fix;
* port skew, 61.2 ps at ``u_solver.u_packer.valid[0]``, 8 of 1,079 port
  registers over 50 ps, among the 15 that had no feed within the bounds.

6 Timing with the top's feedthroughs
====================================

``make feedthrough-timing`` on the final database, the flow's extraction:

.. code-block:: text

   Feedthrough timing of 6_final.odb, mode func, corner slow
   case      setup WNS    setup TNS   hold WNS     hold TNS      near pF    signal pF
   base          -26.3        -50.2       -8.4         -8.4        0.012       63.107
   feed          -27.0        -51.3       -7.1         -7.1        0.016       63.281
   Feedthrough timing of 6_final.odb, mode func, corner fast
   base          225.4          0.0      -11.5        -11.5        0.012       63.107
   feed          225.5          0.0      -10.6        -10.6        0.016       63.281

The wires cost 0.7 ps of setup at the slow corner. Thirteen signal nets use
M7 next to a reserved track, over 48.3 um in all.

7 ECO hold stage
================

The ECO's flavour swaps can't slow a path that has no data cell, such as a
register pair or a scan input into the first register of a chain. The stage
``eco_hold.tcl`` (``make eco-hold``, between ``make eco`` and ``make
finish``) puts BUFx2 delay buffers in front of each endpoint under the 6 ps
hold margin, legalizes them with every other cell locked, and routes the
changed nets again incrementally. It was written while this run went on and
tried on two databases:

* Run r09's staged database (r08's grid), 3 threads: 39 endpoints under the
  margin, 45 buffers. The detailed router needed five passes (293, 225, 225,
  4, 0 violations). A partial sign-off run (``--only slack,routing,lvs``)
  then read hold at +5.0 ps (it had read -9.6 ps), setup unchanged at
  -17.2 ps, and lvs and routing clean.
* This run's routed database after the ECO, 4 threads: 18 endpoints, 19
  buffers. The first attempt stopped in the router with DRT-1231 (a pin
  without an access point: the scan enable pin of
  ``u_similarity.u_slope_divider.stage_gen[2].carry.divisor_q[11]``, 7 um
  from the nearest new buffer, on a net that was not touched). The stage now takes the wires of
  such a pin's net off too and routes again in the same session (commit
  "ECO hold stage: new buffers a site apart ...", ``e8a0e03``). The second
  attempt, from the same database at that commit, took the wires off that
  pin's net (``net18106``) and ran the router again. It stopped at its 30th
  pass with 90 markers of its own rules, 80 of them metal spacing on M1 and
  M2 between clock nets with the double-spacing rule and the supply rails.
  ``make finish`` and a partial sign-off run (``--only
  slack,clocks,routing,lvs,drc``, 4 threads) followed:

  .. code-block:: text

     PASS  lvs          7 of 7 items passed
     FAIL  slack        35 of 38 items passed
             fail pending/hold/func/FF, pending/hold/shift/FF: nothing fails under the pending row: remove the row
             fail setup/func/SS: -0.020589 ns, u_similarity.moment_vt[2]$_DFF_P_/QN to u_similarity.ratio_cden[31]$_DFF_P_/D; 2 of 27988 endpoints miss
     FAIL  clocks       15 of 18 items passed
             fail port_skew/func/SS/clk: 0.0612 ns (at most 0.05), u_solver.u_packer.valid[0]$_SDFFE_PP0P_/CLK; 8 of 1079 port registers over
     FAIL  routing      6 of 7 items passed
             fail pending/rules/*: nothing fails under the pending row: remove the row
             note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
     FAIL  drc          3 of 4 items passed
             fail pending/rule/*: nothing fails under the pending row: remove the row
             note: the deck ran on 92 of the die's 456 windows; --seed draws others
     figures: setup_slack_ns=-0.020589 hold_slack_ns=0.003136

  (This worktree still had the pending rows of before this run.) Hold met
  at every mode and corner, +3.1 ps at worst; setup and port skew stayed as
  in the run; lvs, routing and the sampled DRC windows were clean. Sign-off's
  routing check holds the clock nets to the LEF's spacing, so the router's 90
  markers of the double-spacing rule are not counted there.

Three more attempts at the DRT-1231 stop, on the same database at 8 threads,
changed nothing: taking the wires off the signal nets of the cells beside
each new buffer (57 nets), removing the fill cells only within 3 um of each
endpoint instead of every fill cell, and computing every pin's access points
again (``pin_access``) before the router. Each stopped on the same pin, in
the first pass. None of them was kept.

8 Next
======

* A whole ``make signoff`` with the ECO hold stage, which ``make flow`` runs
  from the commit after this run. The router's stop on the scan enable pin
  of ``u_similarity.u_slope_divider.stage_gen[2].carry.divisor_q[11]`` may
  come again; a new session for the second router run is the next thing to
  try if its markers are not clean.
* Setup at the similarity unit's ripple carry: the tree is balanced within
  its branches, so the path needs less clock insertion (the derate acts on
  the unshared clock path) or a faster carry.
* The 15 solver port registers that the port buffers can't reach. A trial
  tree stage on this run's placement located them: ``u_solver.ofs_max``,
  ``ofs_min[7]`` and ``marker_valid[5]`` at x = 173 to 200 um and
  ``u_solver.u_packer.valid[0..7]`` at x = 205 to 213 um, y = 99 to 108 um,
  39 to 54 ps late. The nearest on-time leaf buffer is 94 to 128 um away, and
  the tree buffer above their leaves (on ``clknet_4_10_0_clk_regs``) 47 to
  82 um away, with two or three port buffers on it already. The branch of
  the tree over that region is late as a whole.
