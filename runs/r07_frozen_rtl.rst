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

5 Not done in this run
======================

The views, the project's checks and a whole sign-off run (drc, lvs, ir,
the gate-level runs and the rest) had not run on this layout when this
record was written.
