.. ----------------------------------------------------------------------------
.. r05_first_full_pass.rst : first full pass to GDS and sign-off
.. ----------------------------------------------------------------------------

======================================
Run r05: First Full Pass
======================================

A clean clone of the repository was built with the steps of ``make signoff``
on 8 threads: ``make flow`` from synthesis to GDS, then ``make views``,
``make checks`` and ``signoff run signoff/paq.toml --record``. The detailed
router was stopped after its second pass by the setting of that commit
(``DETAILED_ROUTE_END_ITERATION``), and was started again for that from the
globally routed database of the same run. Figures are from the flow's logs
and from the sign-off report of the run.

1 Flow
======

The table gives each stage's result. Slack is at the SS corner in ps with the
flow's own parasitics.

.. list-table:: Stages of run r05
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - placement
     - -6.1
     - -41.7
     - ideal clocks
     - 93,175 instances, 46.32% utilization
   * - clock trees
     - -3.6
     - -13.2
     - 9.0
     - 4,632 hold buffers
   * - global route
     - -30.7
     - -2,183
     - 10.0
     - no overflow, 14.50% of the resources; 1,606 hold buffers
   * - detailed route
     - from sign-off
     -
     -
     - 7,888 violations after two passes

The detailed router's violations after its two passes are almost all at the
accumulator column's pins, as in run r04:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31066.
   [INFO DRT-0199]   Number of violations = 7888.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   Rect Only            0      0      0      0      0    752      0      0      0
   Short                0     84      1     73      0     15    200    114      0
   eolKeepOut           0   1116      0    148      0    592      0   1055      0

2 Sign-off
==========

The sign-off run read the final database, GDS and netlist of the clean
clone. The lines below are the tool's own, for the checks that had ended when
this record was written.

.. code-block:: text

   PASS  size         2 of 2 items passed, 79 s
   PASS  placement    4 of 4 items passed, 85 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  bench        15 of 15 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  macros       11 of 11 items passed, 319 s
   PASS  crossings    11 of 11 items passed, 362 s
   PASS  electrical   13 of 13 items passed, 496 s
   PASS  parasitics   3 of 3 items passed, 504 s
   FAIL  slack        33 of 36 items passed, 510 s
           fail setup/func/SS: -0.000983 ns (at least 0), u_similarity.product_st[1]$_DFF_P_/QN to u_similarity.moment_cov[31]$_DFF_P_/D; 1 of 27988 endpoints miss
           fail hold/func/FF: -0.005997 ns (at least 0), u_similarity.u_slope_divider.stage_gen[0].tag_q[36]$_DFF_P_/QN to u_moment.fetch_entry[66]$_DFF_P_/SI; 1 of 27967 endpoints miss
           fail hold/shift/FF: -0.005997 ns (at least 0), the same path; 1 of 27962 endpoints miss
   PASS  corners      11 of 11 items passed, 510 s
   FAIL  lvs          6 of 7 items passed, 742 s
           fail shorts: 183 shorts: VDD to _009697_ to _010449_ to _019118_, VSS to _000759_ ...
   PASS  gatesim      22 of 22 items passed, 1552 s
   PASS  power        4 of 4 items passed, 1620 s
   PASS  exceptions   3 of 3 items passed, 1632 s
   PASS  constrained  19 of 19 items passed, 1632 s
   FAIL  clocks       13 of 16 items passed, 1633 s
           fail port_skew/func/SS/clk: 0.074003 ns (at most 0.05), u_solver.u_packer.valid[1]$_SDFFE_PP0P_/CLK at 0.4283, mean 0.3543; 8 of 1079 port registers over
   PASS  sdc          21 of 21 items passed, 1634 s
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules

With the sign-off's own extraction, setup misses at one endpoint by less than
1 ps, the path that the flow read at -30.7 ps after global routing. Hold
misses at one scan path by 6 ps in both modes. The 183 shorts come from the
router's unfinished passes. The offset packer's output registers sit on the
late clk branch between the bank rows, 74 ps after the mean at SS, over the
port-register bound of 50 ps.

3 Project checks
================

``make checks`` on the final database gave the results below.

.. list-table:: Project checks of run r05
   :header-rows: 1

   * - Check
     - Result
   * - layer check, routed DEF and GDS
     - pass, no shape on a reserved M7 track (65,760 M7 shapes in the DEF) and
       none above M7
   * - layer check, LEF abstract
     - failed on 28 M7 obstructions: signal wires beside a reserved track,
       widened across it by the abstract's bloat. The abstract now takes M7
       without bloat. The func slow views session was run again with that
       change, and the check then passed the DEF, the GDS and the new abstract
   * - SLVT share
     - pass, 10.6%
   * - outline and utilization
     - failed at 93.06%, because the check counted the decaps that the flow
       places as filler. Without them it reads 48.87% and passes
   * - scan flush, final netlist
     - pass, all eight chains (1,905 to 1,906 flip-flops on clk, 283 on hclk) with no mismatch in 3,842 checked cycles each
   * - four-state reset simulation
     - pass, every control output known after both resets

4 Not checked
=============

The sign-off checks drc, ir, routing, rtl, mutants, goals and record were
still running
(klayout DRC, the gate-level runs and the workload for the activity) when
this record was written, so their verdicts and the run's final verdict are
not in it. The same checks ran on the clock-tree database of run r04, where
equiv (6 of 6), gatesim (22 of 22) and rtl (7 of 7, with the two constant
mask bits listed) passed. Routing was stopped after two passes, so the
routed figures are those of an unfinished route.

5 Timing with the top's feedthroughs
====================================

``make feedthrough-timing`` ran on this layout after the sign-off run had
started. The slow corner finished; the fast corner was stopped by the end of
the session after its first extraction, so it has no figure.

.. code-block:: text

   Feedthrough timing of 6_final.odb, mode func, corner slow
   reserved M7 tracks               1206
   signal nets on M7                  25
   next to a reserved track           25
   M7 length next to one (um)      336.7

   case      setup WNS    setup TNS   hold WNS     hold TNS      near pF    signal pF
   base           -7.5         -8.1        4.8          0.0        0.271       61.457
   feed           -7.8         -8.4        5.3          0.0        0.300       61.617
   change         -0.3         -0.2        0.4          0.0        0.030        0.160

The base case is the script's own extraction and timing, which reads setup
6.5 ps worse than the sign-off's on the same layout; the change from the
feedthroughs is 0.3 ps of setup.

