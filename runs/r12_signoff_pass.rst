.. ----------------------------------------------------------------------------
.. r12_signoff_pass.rst : run r12, make signoff to SIGNOFF PASS
.. ----------------------------------------------------------------------------

============================================================
Run r12: carry-save contrast denominator and SIGNOFF PASS
============================================================

1 What ran
==========

* Tree-stage trials of the port balance on run r11's placed database, each in
  its own build folder, with the port probe (``flow/scripts/port_probe.tcl``)
  on the result (section 3).
* ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a fresh clone, in a
  folder where sign-off compares the locked files, at commit "Port balance:
  the registers furthest from the mean first ..." (``c2be69d``), as one
  command with no change while it ran. It started at 08:07 and ended at
  10:54 (2 h 47 min): synthesis to GDS 1 h 51 min, views 14 min, the
  project's checks 8 min, the whole sign-off run 34 min. The sign-off
  verdict was ``SIGNOFF FAIL`` on the pending rows alone (section 5).
* ``make feedthrough-timing`` on the run's final database (section 6).
* After the pending rows were removed, at commit "Run r12 record figures
  ..." (``d864b46``), the sign-off step of ``make signoff`` alone, twice,
  on the same clone's results: ``signoff run signoff/paq.toml -j 7 --out
  build/signoff/paq`` and the same with ``--release`` into
  ``build/signoff/paq-release``, side by side. Between ``c2be69d`` and
  ``d864b46`` no input of the flow, the views or the checks changed: only
  ``signoff/pending`` (removed), ``runs/signoff.csv``, the documents, the
  probe script and the proof of section 2 (``tests/``). Both gave ``SIGNOFF
  PASS`` (section 5).

2 The RTL change
================

Run r11's sign-off missed setup by 20.6 ps at two endpoints,
``u_similarity.moment_vt[2]`` to ``u_similarity.ratio_cden[31]``. Run r11's
record showed that the similarity tree is balanced within its branches and
that the path is a ripple carry of 25 majority stages, the sum
``((moment_vs + moment_vt) << 1) + c2`` of three operands. The RTL is frozen
for closure, and this report is the change's reason.

Commit "Contrast denominator by carry-save and carry-select ..."
(``3fe85dc``) reduces the three operands to two by a carry-save stage
(``cden_save`` and ``cden_carry``) and adds the two with the project's
carry-select adder (``paq_select_add``), which halves the carry chain. The
register ``ratio_cden`` and every other signal keep their names, widths and
timing in cycles.

* ``make test-equiv`` proves the block, cut from the RTL, equal to the
  one-line expression for every input (Yosys miter and SAT), and rejects a
  seeded fault (``tests/cases/cden_bad.v``) (Hasselt-PAQ Verification Plan,
  section 8).
* ``signoff run --only lock,design,bench,mutants,coverage`` on the changed
  RTL passed: bench 15 of 15, mutants 30 of 30 over all modules and 17 of 20
  in the control set, with the same three survivors as before (95, 99, 105).
* In this run's sign-off, ``equiv`` (the netlist against the RTL) and
  ``rtl`` passed, and the similarity unit is no longer among the worst
  setup paths: the worst is now ``u_solver.lane_gen[4].u_lane.diff_2[6]`` to
  ``product_high_3[29]`` at +13.9 ps.

3 Port balance
==============

Run r11's tree stage left 15 of its 39 late solver port registers where they
were, since no on-time feed lay within 50 um, and sign-off read the eight
``u_solver.u_packer.valid`` registers 61.2 ps after the clk mean. The nearest
tree buffer above their leaves, on ``clknet_4_10_0_clk_regs``, lay 47 to
82 um away. Two trials of the tree stage on run r11's placed database (8
threads each, side by side):

.. list-table:: Port balance trials on run r11's placement
   :header-rows: 1

   * - Trial
     - Rule
     - Moved of 39
     - Beside buffers
     - WNS after the tree
   * - r11's tree stage
     - feed nets within 50 um
     - 24
     - none
     - -42.0 ps
   * - c2 (``3fe85dc``)
     - a BUFx8 beside the upper tree buffer when it lies 50 to 100 um from
       the register, two to an upper net
     - 31
     - 2
     - -42.0 ps
   * - c3 (``c2be69d``)
     - the same up to 120 um and four to an upper net, the registers
       furthest from the mean first
     - 39
     - 3
     - -42.2 ps

In c2 the two places on the upper net went to registers found first, and
the eight packer registers, the latest, were left (``FLW-0947``). Serving
the furthest first moved all 39 in c3. The port probe on c3's database read
the packer registers at under 20 ps from the mean, where they had been at
about 90 ps before the balance, and every port register within 35 ps. This
run used c3's rules.

4 Stages
========

Timing at SS in ps, from the flow's logs.

.. list-table:: Stages of run r12
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Notes
   * - placement
     - -4.9
     - -38.0
     -
     - ideal clocks; 91,500 instances in global placement
   * - clock trees
     - -7.4
     - -8.4
     - 7.5
     - 11 min 40 s; 6,009 hold buffers; 12 late port registers, all
       moved, two port buffers beside the upper tree buffer (76.0 and
       83.7 um to their registers); port probe after the tree: latest
       +37.1 ps, earliest -39.1 ps from the clk mean
   * - global route (resistance-aware)
     - -28.8 before repair, -12.2 after (29 endpoints)
     -
     -
     - 33 min 48 s; no overflow, 17.20% of the resources (M6 12.37%, M7
       0.18%); 714 repair buffers, 258 hold buffers
   * - detailed route
     -
     -
     -
     - 22 min 12 s; no violation after the 8th pass (25,591, 3,832,
       2,605, 140, 7, 1, 1, 0)
   * - ECO (flow's extraction)
     - +11.67
     - 0
     - +4.51 (FF)
     - no swap needed (0 instances)
   * - ECO hold stage
     -
     -
     -
     - 21 endpoints under the 6 ps margin, 21 delay buffers; the router
       needed four passes (234, 210, 210, 0 violations) and did not stop
       on a pin without access (no DRT-1231)
   * - finish
     -
     -
     -
     - 104,167 standard cells, 49.06% utilization, SLVT 9.9%

``make views`` wrote all 19 views from the final database (check-views: 0
of 19 missing); the feedthrough wires added 0.183 pF to 64.116 pF. ``make
checks`` passed: layers clean on the DEF, GDS and LEF (nothing on V7 to
M9, no shape on a reserved track), SLVT 9.9%, outline (die 42,883.06 um2,
utilization 49.06%), the scan flush of all eight chains (1,905 x 6, 1,906,
283, no mismatch) and the four-state reset simulation.

5 Sign-off
==========

The whole run at ``c2be69d``, the tool's lines shortened:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, bench, equiv,
         coverage, parasitics, electrical, corners, crossings, macros, lvs,
         constrained, exceptions, sdc, gatesim, power, drc, mutants,
         routing, rtl, ir, goals
   FAIL  slack        36 of 38 items passed
           fail pending/setup/func/SS: nothing fails under the pending row paq:slack:setup/func/SS: remove the row
           fail pending/hold/*: nothing fails under the pending row paq:slack:hold/*: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/port_skew/func/*/clk: nothing fails under the pending row paq:clocks:port_skew/func/*/clk: remove the row
   SIGNOFF FAIL paq (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every real item passed; the only failures were the pending rows of setup,
hold and port skew, which had nothing left under them. The rows were
removed (with the fourth, the project's own ``m7_feedthrough_timing``, see
section 6), and the sign-off step ran again on the same results at
``d864b46``. Both runs, with and without ``--release``, ended alike:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, equiv, crossings,
         lvs, bench, coverage, electrical, parasitics, corners, slack,
         macros, power, constrained, exceptions, clocks, sdc, routing,
         gatesim, drc, mutants, ir, rtl, goals, record
   figures: synth_cells=87493 die_area_um2=42883 core_area_um2=41973 cell_area_um2=13881
            wire_length_um=4.0625e+05 power_mw=85.773 period_ns=1 setup_slack_ns=0.013912
            hold_slack_ns=0.003924 timed_endpoints=56211 exceptions=14 die_aspect=1.25
   SIGNOFF PASS paq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 44 min at 7 threads; its ``report.json`` has
``"release": true``.

.. list-table:: Sign-off figures of run r12
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - setup, func
     - +13.9 ps at SS, +170.8 ps at TT, +236.5 ps at FF
     - SS: ``u_solver.lane_gen[4].u_lane.diff_2[6]`` to ``product_high_3[29]``
   * - hold, both modes
     - +3.9 ps at FF, +9.3 ps at TT, +16.8 ps at SS
     - FF: ``u_solver.u_lane_sum.tree_sum[5]`` to a scan input of the
       slope divider
   * - port skew, clk
     - 36.4 ps at SS (limit 50), 25.3 ps at TT, 20.1 ps at FF; 0 of 1,079
       over
     - ``u_solver.lane_gen[4].u_lane.slope_1[0]`` (early)
   * - port skew, hclk
     - 6.0 ps at SS (limit 125); 0 of 197 over
     - ``u_host.target_hi_q[11]``
   * - clock-pin slew at TT
     - 49.2 ps (limit 60); 0 of 13,619 pins over
     - ``u_solver.u_packer.valid[4]``
   * - data slew
     - 259 ps at SS (limit 320)
     -
   * - supply drop
     - 2.85% on VDD (20.0 mV), 2.96% on VSS (20.7 mV), limit 3%
     - ``u_moment.acc_gen[1].u_accum.u_ram`` (77.508, 106.512 um)
   * - power at TT
     - 85.77 mW, of which the twelve macros 66.3 mW: 44.3 mW from their
       typical Liberty and 22.0 mW of the locked power per macro
     - workload ``test=workload``
   * - routing
     - 406,252 um of wire, 879,460 vias, 0 opens, 0 shorts, nothing
       above M7
     -
   * - DRC
     - 0 violations on 92 of 456 windows; 142,659 markers in 13 rules that
       stock blocks break too, not judged
     -

The rtl check noted that 63 of its 43,910 compare points rest on 20,000
random cycles instead of a proof, and that both equivalence checks compare
only with ``scan_en`` and ``test_mode`` at 0. The DRC deck runs on a sample
of windows (92 of 456).

6 Timing with the top's feedthroughs
====================================

``make feedthrough-timing`` on the final database, the flow's extraction:

.. code-block:: text

   Feedthrough timing of 6_final.odb, mode func, corner slow
   signal nets on M7 24, next to a reserved track 24, M7 length next to one 80.4 um
   case      setup WNS    setup TNS   hold WNS     hold TNS      near pF    signal pF
   base           11.7          0.0       18.4          0.0        0.018       64.116
   feed           11.6          0.0       18.1          0.0        0.025       64.299
   Feedthrough timing of 6_final.odb, mode func, corner fast
   base          231.4          0.0        5.8          0.0        0.018       64.116
   feed          231.1          0.0        6.0          0.0        0.025       64.299

With a wire on every reserved M7 track, setup and hold stay at least 0 at
both corners: setup +11.6 ps at the slow corner and hold +6.0 ps at the
fast corner. The wires cost 0.1 ps of setup, against the 13.9 ps of
sign-off's setup slack, so the project's ``m7_feedthrough_timing`` row has
nothing under it and was removed.

``make compare-models`` (added after the run) read the run's views: with
the wires, the largest clock-to-output entry of the models grew by 3.2 ps
at the slow corner, 2.2 ps at the typical and 1.6 ps at the fast one, the
largest input hold constraint by 1.7, 1.2 and 1.0 ps, and the largest input
setup constraint fell by 0.2 to 0.3 ps, the same in both modes.

7 Correlation
=============

The flow's extraction on the final database read setup at +11.7 ps at SS
and hold at +5.8 ps at FF; sign-off read +13.9 ps and +3.9 ps. The flow is
2.2 ps pessimistic on setup and 1.9 ps optimistic on hold, within the range
of runs r07 to r09 that set the ECO's margins (2 ps of setup, 6 ps of hold;
Hasselt-PAQ Quality Lookahead Engine, section 9.5).

8 Next
======

* A second whole ``make signoff`` from a clean checkout at ``d864b46``, to
  show that the result repeats at the pinned thread count (run r13).
* The three surviving control mutants and the rtl check's 63 compare points
  on random cycles are listed in the Hasselt-PAQ Verification Plan.
