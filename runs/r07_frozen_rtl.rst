.. ----------------------------------------------------------------------------
.. r07_frozen_rtl.rst : first run on the frozen RTL
.. ----------------------------------------------------------------------------

======================================
Run r07: First Run on the Frozen RTL
======================================

Run r07 ran ``make flow`` on 8 threads in a clean clone at the commit "RTL:
carry-select halves for the moment differences and the sum of squares",
with the clock-tree change of the next commit (each macro buffer on the feed
net whose driver is nearest the macro pin) pulled in before the tree was
built. Slack is at the SS corner in ps with the flow's own parasitics.

1 Flow
======

.. list-table:: Stages of run r07
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - synthesis
     - not timed
     -
     -
     - 86,648 cells (86,886 before the RTL change)
   * - placement
     - see the log
     -
     - ideal clocks
     - 19,138 um2 of cells and macros, 45.60% of the core
   * - clock trees
     - -11.8
     - -57.5
     - 6.4
     - 5,265 hold buffers; 36 port registers moved
   * - global route
     - -38.4
     - -294.8 (endpoints)
     - 10.0
     - no overflow, 14.54% of the resources; worst endpoint
       ``u_solver.lane_gen[4].u_lane.product_high_3[28]``; 1,665 hold buffers
   * - detailed route
     - -8.1
     - -14.4
     - -1.9
     - flow's extraction at both corners (the ECO's first report); 0
       violations after 8 passes (25672, 3806, 2691, 159, 16, 4, 4, 0), 0
       antenna violations, 55 minutes

The covariance difference, which held run r06's global-route repair at
-51.3 ps, is no longer among the worst endpoints.

2 Timing ECO
============

``make eco`` resized 45 cells and added one hold buffer, touched 236 nets
and took the wires off 89. Its detailed route counted 2,044,740 violations
in the first pass and stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin u_similarity.weight_index\[9\]$_DFF_P_/SE does not have access point

The ECO wrote nothing, and the finish ran on the router's own database.

3 Layout picture
================

``runs/paq_routed.png`` is ``make image`` on this run's final database.

4 Sign-off timing
=================

``make finish`` wrote the final database, and ``signoff run signoff/paq.toml
-j 12 --only slack,clocks,routing,placement`` ran on it in the clone:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 50 s
   OPEN  slack        33 of 36 items passed, 264 s
         fail setup/func/SS: -0.006473 ns (at least 0), u_solver.lane_gen[4].u_lane.diff_2[3]$_DFF_P_/QN to u_solver.lane_gen[4].u_lane.product_high_3[28]$_DFF_P_/D; 1 of 27988 endpoints miss
         fail hold/func/FF: -0.003872 ns (at least 0), u_similarity.rec_bank[0]$_DFF_P_/QN to u_map.bank_gen[1].u_bank.u_ram/we_in; 1 of 27967 endpoints miss
         fail hold/shift/FF: -0.003872 ns (at least 0), the same path; 1 of 27962 endpoints miss

   FAIL  clocks       16 of 17 items passed, 836 s
         fail pending/port_skew/func/*/clk: nothing fails under the pending row paq:clocks:port_skew/func/*/clk: remove the row
   FAIL  routing      6 of 7 items passed, 966 s
         fail pending/*: nothing fails under the pending row paq:routing: remove the row
   figures: die_area_um2=42883 core_area_um2=41973 cell_area_um2=13917 wire_length_um=3.8978e+05 period_ns=1 setup_slack_ns=-0.006473 hold_slack_ns=-0.003872

The setup path arrives at 1.3279 ns against 1.3215 required. The covariance
difference is met. The clocks and routing checks fail only on their pending
rows, under which nothing fails any more (port skew within the bound,
routing clean), so both rows are removed.

5 Views, the project's checks and the whole sign-off
====================================================

In the clone, at commit "Run r07: port skew and routing pass in sign-off",
``make views`` (ten minutes), ``make -k checks`` (eleven minutes) and
``signoff run signoff/paq.toml -j 6`` (54 minutes) ran on the final database.
The checks all passed:

.. code-block:: text

   layer_check: PASS, 3 files clean
   vt_share: PASS, SLVT 10.3% is within 32.0%
   outline: PASS  (utilization 49.15 %, std-cell area 14074.31 um2, 104864 cells)
   flush: 8 passed, 0 failed  (chains of 1905 x 6, 1906 and 283, 3842 bits each)
   RESET PASS

The tool's lines, shortened:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 532 s
         fail slew/func/SS: 3 pins over; worst _120135_/A1 0.3214 ns (at most 0.32), _120133_/A1 0.3214 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 538 s   (as in section 4)
   FAIL  lvs          7 of 8 items passed, 581 s
         fail pending/shorts: nothing fails under the pending row paq:lvs:shorts: remove the row
   FAIL  equiv        5 of 6 items passed, 743 s
         fail registers: 36 of 13620 registers' next states differ from the synthesised netlist: u_solver.base[0], u_solver.base[1], u_solver.base[2], u_solver.base[4], u_solver.base[7] and 31 more
   ERROR power        0 of 1 items passed, 1691 s
         error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: 133027.250 ns  ERROR: offset frame 0 (list id 0), beat 0 of 255
   ERROR ir           0 of 1 items passed, 1691 s   (the same workload)
   FAIL  gatesim      11 of 22 items passed, 2175 s   (every final-netlist run fails at its first offset beat)
   FAIL  drc          3 of 4 items passed, 2773 s
         fail pending/*: nothing fails under the pending row paq:drc: remove the row
         note: the deck ran on 92 of the die's 456 windows; --seed draws others
   FAIL  rtl          5 of 6 items passed, 3250 s
         fail registers: 37 of 14865 registers' next states differ from the RTL: u_solver.base[0], ...
   ERROR record       0 of 1 items passed, 0 s   (no row in runs/signoff.csv yet)
   SIGNOFF FAIL paq (not signed off): 18 passed; failed: gatesim, equiv, rtl, power, ir, drc, lvs, electrical, record; open: slack

Passed: size, placement, structure, grid, design, crossings, parasitics,
corners, exceptions, constrained, clocks, sdc, macros, bench, coverage,
routing, mutants, goals.

Causes, as read from the reports:

- equiv, rtl, gatesim, power, ir: the 36 registers (``u_solver.base``,
  ``marker_valid``, ``ofs_max``, ``ofs_min``, ``u_packer.valid``) are port
  registers that the tree's port balance had moved to leaf nets under another
  clock gate (for example ``u_solver.base[0]`` from the free clock to the
  solver's gated lane clock), so their enables changed. The balance now
  keeps each register under its own clock root (run r08). The gate-level
  runs fail at the first offset beat, which those registers feed; power and
  ir need the workload run, so they could not measure.
- electrical: all three pins are loads of one net, ``_026495_``, driven by
  a NAND2x1 in LVT; the ECO stage now makes such drivers SLVT.
- drc and lvs: clean; their pending rows, left from run r05's unfinished
  route, go.

6 Threshold-voltage ECO on this route
=====================================

The ECO stage in its new form (flow/scripts/eco.tcl, commit "Port registers
keep their clock gate; the ECO swaps threshold-voltage flavours in place")
ran on a copy of this run's routed database (``make eco THREADS=4``). Its
log:

.. code-block:: text

   eco: before   worst slack max -8.10  min -1.93  tns max -14.42
   eco: 3 drivers of pins over 300 ps, 3 cells to SLVT
   eco: setup round 1, 2 endpoints under 2 ps, 15 cells to SLVT
   eco: setup round 5, 1 endpoints under 2 ps, 0 cells to SLVT
   [WARNING FLW-0971] eco: setup misses left with no LVT cell on their paths
   eco: hold round 1, 28 endpoints under 6 ps, 1 cells to LVT
   [WARNING FLW-0972] eco: hold misses left with no SLVT cell that setup can pay for
   [INFO FLW-0970] eco: 3 cells to SLVT for slew, 20 cells to SLVT for setup, 2 cells to LVT for hold
   eco: after    worst slack max -1.66  min 2.70  tns max -1.66

The bank input's hold miss is mended (the OR4 and inverter in front of
``we_in`` became LVT). Setup rests on one path, ``slope_2[19]`` to
``product_high_3[28]`` in solver lane 4, whose cells are now all SLVT.

With the leaf-buffer trials added (commit "ECO: leaf clock buffers swapped
where a missing path has no LVT cell left"), the stage ran again on the
router's database:

.. code-block:: text

   eco: leaf clkbuf_leaf_199_u_solver.lane_clk kept, setup -1.66 to -0.31 ps, hold -1.93 to -1.93 ps
   eco: leaf clkbuf_leaf_195_u_solver.lane_clk kept, setup -0.31 to 0.52 ps, hold -1.93 to -1.93 ps
   eco: leaf clkbuf_leaf_200_u_solver.lane_clk kept, setup 0.52 to 0.81 ps, hold -1.93 to -1.93 ps
   eco: leaf clkbuf_leaf_196_u_solver.lane_clk kept, setup 0.81 to 2.18 ps, hold -1.93 to -1.93 ps
   [INFO FLW-0970] eco: 3 cells to SLVT for slew, 20 cells to SLVT for setup, 4 leaf clock buffers swapped, 2 cells to LVT for hold
   eco: after    worst slack max 2.18  min 2.70  tns max 0.00

``make finish`` and ``signoff run signoff/paq.toml -j 4 --only
slack,electrical,clocks`` on that database (19 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 332 s
   FAIL  slack        36 of 39 items passed, 333 s
         fail pending/setup/func/SS: nothing fails under the pending row paq:slack:setup/func/SS: remove the row
         fail pending/hold/func/FF: nothing fails under the pending row paq:slack:hold/func/FF: remove the row
         fail pending/hold/shift/FF: nothing fails under the pending row paq:slack:hold/shift/FF: remove the row
   PASS  clocks       16 of 16 items passed, 958 s
   figures: period_ns=1 setup_slack_ns=0.005055 hold_slack_ns=0.001548

Every timing item passes: setup +5.1 ps, hold +1.5 ps, no slew miss, port
skew and clock slew within their bounds. The three slack rows go. This
database still has the port-balance fault, so equiv and the gate-level runs
were not run on it.

7 Timing with feedthroughs on the reserved M7 tracks
====================================================

``make feedthrough-timing`` on this run's final database (before the ECO),
from ``feedthrough_timing_slow.rpt`` and ``feedthrough_timing_fast.rpt``:

.. code-block:: text

   corner slow: 17 signal nets on M7, all next to a reserved track, 202.0 um of M7 beside one
   case      setup WNS    setup TNS   hold WNS     hold TNS      near pF    signal pF
   base           -8.1        -14.4       14.1          0.0        0.153       60.655
   feed           -8.2        -15.3       14.4          0.0        0.171       60.814
   corner fast
   base          188.0          0.0       -1.9         -1.9        0.153       60.655
   feed          187.0          0.0       -1.1         -1.1        0.171       60.814

A wire on every reserved track costs 0.1 ps of setup at the slow corner and
1.0 ps of setup at the fast one, and moves hold by +0.3 and +0.8 ps.
