.. ----------------------------------------------------------------------------
.. r08_clean_checkout.rst : run r08, make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==========================================
Run r08: make signoff from a clean checkout
==========================================

1 What ran
==========

A fresh clone of the repository at commit "Port registers keep their clock
gate; the ECO swaps threshold-voltage flavours in place and joins make flow"
(the frozen RTL, the port balance kept under each register's own clock root,
and the ECO stage in ``make flow``) ran

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record

with an empty ``build/``. During global routing, before the ECO stage, the
clone was pulled to the commit "Run r07 with the ECO: every timing item
passes in sign-off, the slack rows go". The commits pulled changed only
``flow/scripts/eco.tcl`` (the leaf clock buffer trials), documents and
``signoff/pending``; no stage that had run read any of them. The whole run
took 3 hours 20 minutes for the flow, views and checks, and 54 minutes for
the sign-off run (-j 8).

2 Flow
======

Figures from the flow's logs; timing at SS with the stage's parasitics, in
ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Notes
   * - synthesis
     - not timed
     -
     -
     - 86,648 cells
   * - placement
     -
     -
     -
     - 19,295 um2 of cells and macros, 46% of the core
   * - clock trees
     - -17.3
     - -67.2
     - 6.4
     - 5,360 hold buffers; 36 port registers moved, each under its own
       clock root (for example ``u_solver.base[0]`` between two leaf nets of
       the free clock, 70.8 um apart)
   * - global route
     - -38.7
     - -361.1 (28 endpoints)
     - 10.0
     - no overflow, 14.45% of the resources; worst endpoint
       ``u_solver.lane_gen[1].u_lane.product_high_3[27]``; 369 hold buffers;
       37 minutes
   * - detailed route
     - -20.2
     - -60.8
     - -7.1
     - the ECO's first report (flow's extraction at both corners); 0
       violations after 8 passes (25456, 3786, 2521, 126, 11, 5, 5, 0), 0
       antenna violations, 52 minutes
   * - ECO
     - -0.36
     - -0.36
     - -5.69
     - 4 drivers to SLVT for slew, 55 cells to SLVT for setup, 7 leaf clock
       buffers swapped, 3 cells to LVT for hold

The ECO's lines:

.. code-block:: text

   eco: 4 drivers of pins over 300 ps, 4 cells to SLVT
   eco: setup round 8, 2 endpoints under 2 ps, 1 cells to SLVT
   eco: leaf clkbuf_leaf_199_u_solver.lane_clk kept, setup -5.99 to -5.65 ps, hold -7.10 to -7.10 ps
   eco: leaf clkbuf_leaf_195_u_solver.lane_clk kept, setup -5.65 to -2.93 ps, hold -7.10 to -7.10 ps
   eco: leaf clkbuf_leaf_25_u_solver.lane_clk kept, setup -0.52 to -0.36 ps, hold -7.10 to -7.10 ps
   eco: hold round 3, 42 endpoints under 6 ps, 0 cells to LVT
   [WARNING FLW-0972] eco: hold misses left with no SLVT cell that setup can pay for
   [INFO FLW-0970] eco: 4 cells to SLVT for slew, 55 cells to SLVT for setup, 7 leaf clock buffers swapped, 3 cells to LVT for hold
   eco: after   worst slack max -0.36  min -5.69

The hold miss left is at the inputs of map bank 2
(``u_map.bank_gen[2].u_bank.u_ram/addr_in[7]`` at -5.69 ps).

3 Views and the project's checks
================================

``make views`` wrote the six timing models, the abstract, the netlist, the
SPEF and the two SDC files. ``make checks``:

.. code-block:: text

   layer_check: PASS, 3 files clean   (6_final.def 4552994 shapes, 6_final.gds 782184, views/paq.lef 3156)
   vt_share: PASS, SLVT 10.2% is within 32.0%
   outline: PASS   (std-cell area 13973.49 um2, 103573 cells, utilization 48.91 %)
   flush: 8 passed, 0 failed   (chains of 1905 x 6, 1906 and 283)
   RESET PASS

4 Sign-off
==========

``signoff run signoff/paq.toml -j 8 --record --out build/signoff/paq``, the
tool's lines shortened:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  grid         7 of 7 items passed, 378 s
   PASS  bench        15 of 15 items passed, 379 s
   PASS  crossings    11 of 11 items passed, 440 s
   PASS  parasitics   3 of 3 items passed, 532 s
   FAIL  electrical   11 of 13 items passed, 533 s
           fail slew/func/FF: 18 pins over; worst _150744_/A 0.3316 ns (at most 0.32), _150742_/A1 0.3316 ns (at most 0.32)
           fail slew/shift/FF: 18 pins over; worst _150744_/A 0.3316 ns (at most 0.32), _150742_/A1 0.3316 ns (at most 0.32)
   PASS  coverage     3 of 3 items passed, 535 s
   FAIL  slack        34 of 36 items passed, 538 s
           fail hold/func/FF: -0.00563 ns (at least 0), u_similarity.rec_addr[7]$_DFF_P_/QN to u_map.bank_gen[2].u_bank.u_ram/addr_in[7]; 3 of 27967 endpoints miss, by 0.007381 ns in all
           fail hold/shift/FF: -0.00563 ns (at least 0), u_similarity.rec_addr[7]$_DFF_P_/QN to u_map.bank_gen[2].u_bank.u_ram/addr_in[7]; 3 of 27962 endpoints miss, by 0.007381 ns in all
   PASS  corners      11 of 11 items passed, 538 s
   FAIL  lvs          6 of 7 items passed, 633 s
           fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at 156.756 55.737 um, on M2 at 128.814 60.975 um, on M2 at 84.936 68.463 um, on M2 at 56.994 87.903 um, on M2 at 152.754 88.677 um and 7 more
   PASS  macros       11 of 11 items passed, 1482 s
   PASS  exceptions   3 of 3 items passed, 1612 s
   PASS  constrained  19 of 19 items passed, 1612 s
   FAIL  clocks       11 of 16 items passed, 1612 s
           fail port_skew/func/SS/clk: 0.062026 ns (at most 0.05), u_solver.u_packer.valid[0]$_SDFFE_PP0P_/CLK at 0.4283, mean 0.3663; 2 of 1079 port registers over
           fail slew/func/TT: 141.36 ps (at most 60), u_solver.u_packer.valid[0]$_SDFFE_PP0P_/CLK; 30 of 13619 pins over
           fail port_skew/func/TT/clk: 0.054721 ns (at most 0.05), u_solver.u_packer.valid[0]$_SDFFE_PP0P_/CLK at 0.3269, mean 0.2722; 2 of 1079 port registers over
           fail port_skew/func/FF/clk: 0.050696 ns (at most 0.05), u_solver.u_packer.valid[0]$_SDFFE_PP0P_/CLK at 0.2697, mean 0.219; 2 of 1079 port registers over
           fail slew/shift/TT: 141.36 ps (at most 60), u_solver.u_packer.valid[0]$_SDFFE_PP0P_/CLK; 30 of 13619 pins over
   PASS  sdc          21 of 21 items passed, 1613 s
   PASS  power        4 of 4 items passed, 1764 s
   PASS  gatesim      22 of 22 items passed, 1805 s
   FAIL  drc          2 of 6 items passed, 2326 s
           fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at 156.756 55.737 um, on M2 at 128.814 60.975 um, on M2 at 84.936 68.463 um, on M2 at 56.994 87.903 um, on M2 at 152.754 88.677 um and 7 more
           fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (15.22, 59.27) in paq, (49.78, 98.42) in paq, (192.34, 131.39) in paq and 2 more; stock blocks have none
           fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (3.23, 81.10) in paq, (105.18, 169.09) in paq, (99.06, 16.30) in paq and 14 more; stock blocks have none
           fail rule/V1.M2.EN.2: 24571 of 'enclosure of V1 by M2 on one side : 5nm' at (5.80, 73.09) in paq, (8.72, 75.79) in paq, (8.00, 75.28) in paq and 24568 more; stock blocks have none
   FAIL  ir           0 of 2 items passed, 2424 s
           fail drop/VDD: 5.025 % (at most 3), 35.2 mV at u_moment.acc_gen[1].u_accum.u_ram (77.508, 106.512)
           fail drop/VSS: 5.09 % (at most 3), 35.6 mV at u_moment.acc_gen[1].u_accum.u_ram (77.508, 106.512)
   PASS  mutants      2 of 2 items passed, 2512 s
   FAIL  routing      5 of 14 items passed, 2786 s
           fail rules/Corner_Spacing/M2: 26 in build/signoff/paq/routing/violations.txt: _002889_ and net16845 at 106.659 120.591 um, _004257_ and net13628 at 210.447 101.655 um, _005030_ and u_moment.segment_square[93] at 36.459 42.831 um and 23 more
           fail rules/Corner_Spacing/M3: 46 in build/signoff/paq/routing/violations.txt: _000634_ and _058028_ at 94.455 80.094 um, _001402_ and _001423_ at 74.511 31.722 um, _003863_ and _075275_ at 106.731 157.578 um and 43 more
           fail rules/Corner_Spacing/M4: 10 in build/signoff/paq/routing/violations.txt: _009576_ and u_moment.read_linear[31] at 86.448 57.780 um, _010024_ and net16715 at 10.890 90.708 um, _067626_ and net13407 at 113.316 140.724 um and 7 more
           fail rules/Corner_Spacing/M5: 1 in build/signoff/paq/routing/violations.txt: _008143_ and _010888_ at 71.268 100.336 um
           fail rules/Min_Area/M2: 31429 in build/signoff/paq/routing/violations.txt: HADDR[10] at 54.081 183.789 um, HADDR[11] at 54.189 183.519 um, HADDR[2] at 55.773 184.059 um and 31426 more
           fail rules/Min_Area/M3: 1518 in build/signoff/paq/routing/violations.txt: HADDR[11] at 54.189 183.516 um, HADDR[1] at 56.421 183.516 um, HADDR[9] at 54.765 184.092 um and 1515 more
           fail rules/Min_Area/M4: 692 in build/signoff/paq/routing/violations.txt: HADDR[9] at 54.774 184.092 um, HCLK at 58.476 174.924 um, HRESETn at 53.418 184.140 um and 689 more
           fail rules/Min_Area/M5: 198 in build/signoff/paq/routing/violations.txt: _000272_ at 69.516 82.900 um, _000278_ at 71.244 84.244 um, _000281_ at 70.668 82.440 um and 195 more
           fail rules/Min_Area/M6: 1 in build/signoff/paq/routing/violations.txt: net18710 at 171.604 45.072 um
   PASS  rtl          7 of 7 items passed, 3293 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_ingest_cycles=1.296e+05 bench_solve_cycles=3476 bench_lanes=4 bench_frame_cycles=1.296e+05 bench_cycles=2.633e+05 synth_cells=86636 die_area_um2=42883 core_area_um2=41973 cell_area_um2=13817 wire_length_um=3.876e+05 power_mw=85.843 period_ns=1 setup_slack_ns=0.001698 hold_slack_ns=-0.00563 timed_endpoints=56211 exceptions=14 excepted_endpoints=3994 max_delays_ns=1 ingest_lane_cycles=5.184e+05 sustained_extra_cycles=1
   SIGNOFF FAIL paq (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Twenty checks passed: size, placement, structure, design, equiv, grid,
bench, crossings, parasitics, coverage, corners, macros, exceptions,
constrained, sdc, power (85.8 mW), gatesim, mutants, rtl and goals. The run
wrote runs/signoff.csv (--record). The port-balance fault of run
r07 is gone: equiv, the gate-level runs, power and rtl pass.

Worst paths in sign-off timing (func; from timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt of the run, slack in ns):

.. code-block:: text

   setup SS  0.0017  u_solver.lane_gen[4].u_lane.slope_2[17] -> u_solver.lane_gen[4].u_lane.product_high_3[28]
   setup SS  0.0052  u_solver.lane_gen[1].u_lane.slope_2[17] -> u_solver.lane_gen[1].u_lane.product_high_3[27]
   setup SS  0.0054  u_solver.lane_gen[6].u_lane.slope_2[2]  -> u_solver.lane_gen[6].u_lane.product_low_3[29]
   hold FF  -0.0056  u_similarity.rec_addr[7] -> u_map.bank_gen[2].u_bank.u_ram (addr_in[7])
   hold FF  -0.0013  u_similarity.rec_bank[0] -> u_map.bank_gen[1].u_bank.u_ram
   hold FF  -0.0004  u_similarity.rec_bank[2] -> u_map.bank_gen[2].u_bank.u_ram

5 Misses and their causes
=========================

Each stands in ``signoff/pending`` with its figure.

- **lvs gds/wires and drc (gds/wires, M2.S.6, M3.S.6, V1.M2.EN.2)**: the
  ECO stage wrote the database of its own session, whose extraction had
  rewritten the routed wires. The router's patch rectangles were lost (for
  net ``_014779_`` the router's ``RECT ( -23 -9 0 9 )`` at 148.149 55.197 um
  on M2 is in ``5_route_pre_eco.odb`` and not in ``5_route.odb``); run r07,
  finished without the ECO, had no lvs or drc miss. The ECO now only lists
  its swaps, and ``flow/scripts/eco_apply.tcl`` makes them on the router's
  own database (section 6).
- **slack hold/func/FF and hold/shift/FF**: -5.63 ps at map bank 2
  (``rec_addr[7]`` to ``addr_in[7]``), 3 endpoints; no SLVT cell on those
  paths could be slowed with setup to spare. The ECO's new macro clock
  phase mends most of it (section 6).
- **electrical slew/func/FF and slew/shift/FF**: 18 pins up to 331.6 ps
  (limit 320 ps) at FF, all loads of ``net16797``, which the BUFx6f
  ``place16798`` drives into 84 loads. The ECO's slew phase had made that
  driver SLVT (the flow read 307.2 ps before the swap); sign-off reads the
  miss at FF only. A split of the net (a buffer, so placement and routing)
  is the fix; the ECO's flavour swaps cannot make it.
- **clocks port_skew/func/SS, TT, FF on clk and slew/func/TT, slew/shift/TT**:
  ``u_solver.u_packer.valid[0]`` is 62.0 ps after the mean at SS (limit
  50 ps), and 30 clock pins of its leaf net reach 141.4 ps of slew at TT
  (limit 60 ps). The port balance, now held to the register's own clock
  root, moved registers up to 70 um to an on-time leaf net of the solver's
  gated clock, and the leaf's wire grew with them. A bound on the distance
  of a move, or a buffer for the moved registers, is the fix (clock tree
  stage).
- **routing rules**: 31,429 M2, 1,518 M3, 692 M4, 198 M5 and 1 M6
  minimum-area markers and 83 corner-spacing markers; the tool notes that no
  wire has a patch, the same cause as lvs and drc.
- **ir drop/VDD and drop/VSS**: 5.03% and 5.09% (limit 3%), 35.2 mV at the
  accumulator macro ``u_moment.acc_gen[1].u_accum.u_ram`` (77.508,
  106.512 um), with the 954 and 956 feed points of ``power.sources`` at the
  die-edge strap ends. The grid (M6 and M7 straps) is too sparse over the
  accumulator column; a denser grid there is a floorplan change.

6 The ECO as committed now, on this run's route
===============================================

A copy of this run's router database (``5_route_pre_eco.odb``) took the ECO
with the macro clock phase (commit "ECO: macro clock buffers for hold at
macro inputs; the swaps are made on the router's own database"):

.. code-block:: text

   eco: macro clock clkbuf_macro_2 for u_map.bank_gen[2].u_bank.u_ram/addr_in[7], input hold -5.69 to -0.55 ps, worst hold -5.69 to -0.55 ps, setup -0.36 to -0.36 ps kept
   [INFO FLW-0970] eco: 4 cells to SLVT for slew, 55 cells to SLVT for setup, 7 leaf clock buffers swapped, 3 cells to LVT for hold, 4 macro clock buffers to SLVT
   eco: after   worst slack max -0.36  min -0.55

After ``make finish``, ``signoff run --only slack,electrical`` on it:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 480 s   (the same 18 pins at FF)
   FAIL  slack        34 of 36 items passed, 481 s
         fail hold/func/FF: -0.000538 ns (at least 0), u_similarity.rec_addr[7]$_DFF_P_/QN to u_map.bank_gen[2].u_bank.u_ram/addr_in[7]; 1 of 27967 endpoints miss
         fail hold/shift/FF: -0.000538 ns, the same path
   figures: period_ns=1 setup_slack_ns=0.001698 hold_slack_ns=-0.000538

The same 73 swaps, made by ``eco_apply.tcl`` on the router's database and
finished again, were judged by ``signoff run --only lvs,slack``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 280 s
   FAIL  slack        34 of 36 items passed   (hold -0.000538 ns at the same bank input, func and shift FF)
   figures: period_ns=1 setup_slack_ns=0.001698 hold_slack_ns=-0.000538

and ``signoff run --only routing`` on the same database:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1045 s

So lvs and routing pass once the swaps are made on the router's database.
drc was not run on it (39 minutes in the whole run); its misses in r08 have
the same cause. The hold miss of -0.54 ps and the slew, clock and drop misses
remain.

7 Timing with feedthroughs on the reserved M7 tracks
====================================================

``make feedthrough-timing`` on r08's final database (flow's extraction):

.. code-block:: text

   corner slow: 14 signal nets on M7, all next to a reserved track, 234.2 um of M7 beside one
   case      setup WNS    setup TNS   hold WNS     hold TNS
   base           -0.4         -0.4        8.0          0.0
   feed           -0.8         -0.9        9.1          0.0
   corner fast
   base          215.9          0.0       -5.7         -6.1
   feed          216.0          0.0       -6.0         -7.6

A wire on every reserved track costs 0.4 ps of setup at the slow corner and
0.3 ps of hold at the fast one.

