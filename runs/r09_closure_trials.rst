.. ----------------------------------------------------------------------------
.. r09_closure_trials.rst : run r09, grid trials and a staged closure trial
.. ----------------------------------------------------------------------------

=================================================
Run r09: grid trials and a staged closure trial
=================================================

1 What ran
==========

Run r09 tried the fixes for run r08's sign-off misses before the whole run
r10. It has two parts, both in the main build folder at 8 threads unless
noted.

* Grid trials at placement: four power grids, each built by ``make
  floorplan`` and a global placement without the timing-driven passes, then
  legalized and analysed by ``make ir-drop`` (3 threads each, side by side).
* A staged trial of the tree, hold, fanout and ECO fixes on run r08's grid:
  synthesis, floorplan, placement, clock trees, route, ECO and finish, one
  stage at a time, then a partial sign-off run.

The staged trial is not a clean run. Its floorplan and placement used
r08's grid, and ``set_max_fanout 32`` was appended by hand to the
synthesized constraints, as the committed ``func.sdc`` now does. Its tree
stage ran the first version of the port-register leaf buffers, without the
feed bounds, and ``macro_hold.tcl`` then matched no pin, so the extra macro
hold margin applied from global route on only.

2 Grid trials
=============

The flow's drop analysis (``flow/scripts/ir_drop.tcl``) feeds each rail at
its block pins, the strap ends on the four die edges that sign-off names as
``power.sources``. Every cell toggles at a global rate of 0.1, and each
macro takes the specification's power. At placement that gave 205 mW at the
typical corner, 2.4 times the 85.8 mW of r08's sign-off, because the clock
pins of every register load the unbuilt tree's nets. The highest drop of the
broad dome over the middle of the die is compared below. One clock gate
(``u_similarity.u_clock_gate.u_icg``) drove its whole unbuilt tree and
showed as a single hot spot, which is left out.

.. list-table:: Grids at placement, VDD, flow's analysis
   :header-rows: 1

   * - Trial
     - M5 share
     - M6 share
     - M7 free tracks
     - Dome
     - Relative
   * - v0 (r08's grid)
     - 1/5
     - 1/4
     - 1/3
     - 98 mV
     - 1.00
   * - v1
     - 1/5
     - 1/2
     - all
     - 51 mV
     - 0.52
   * - v2
     - 2/5
     - 1/2
     - all
     - 46 mV
     - 0.47
   * - v3
     - 1/5
     - 3/5
     - all
     - 49 mV
     - 0.50

The flow's analysis read r08's grid 2.76 times as high as sign-off's 35.2 mV
at 2.4 times the power, so per unit of power it reads about 15% more drop.
Scaled to sign-off, v1 should drop about 18 mV (2.6%). Doubling M5 (v2)
gained a tenth for two fifths of the vertical signal layer, and more M6 (v3)
gained 4%, so v1 went into run r10. Its sign-off figure is in run r10's
record.

3 Staged trial
==============

Timing at SS in ps, from the flow's logs.

.. list-table:: Stages of the staged trial
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Notes
   * - placement
     - -17.2
     - -108.7
     -
     - 2,306 buffers in 646 nets at the resize step, with the fanout limit
   * - clock trees
     - -28.3
     - -134.1
     - 9.6
     - 5,474 hold buffers; 41 port registers on 15 own leaf buffers, all fed
       from one net (``clknet_5_16__leaf_clk_regs``) with wires of 66 to
       105 um
   * - global route
     - -61.7
     - -530.0 (37 endpoints)
     - 10.0
     - 1,956 hold buffers with the macro margin; no overflow, 14.43% of the
       resources
   * - detailed route
     - -34.3
     - -139.8
     - -10.4
     - 0 violations after 9 passes, 36 minutes
   * - ECO
     - -20.9
     - -63.9
     - -10.4
     - 0 slew drivers over 300 ps, 88 cells to SLVT, 2 leaf buffers, 2
       cells to LVT

The worst setup path at every stage after the tree runs from
``u_similarity.moment_vt[2]`` to ``u_similarity.ratio_cden[31]``, a ripple
chain of 30 majority cells already in SLVT. Its launch clock arrives 70 ps
after its capture clock (477 against 407 ps after the tree, placement
parasitics). Both registers hang under the similarity clock gate's tree of
6,116 sinks, and the two branches part at the second level of it. This skew
sets the block's worst setup, and no flavour swap can pay for it.

The first version of the port leaf buffers hung 15 buffers on one feed net
with wires up to 105 um. The feed bounds (at most three buffers a feed, none
further than 50 um) came from this trial.

4 Partial sign-off
==================

``signoff run signoff/paq.toml -j 4 --only
slack,clocks,electrical,lvs,routing,drc,parasitics,corners`` on the staged
trial's final database, the tool's lines shortened:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed
           fail pending/gds/wires: nothing fails under the pending row paq:lvs:gds/wires: remove the row
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   13 of 15 items passed
           fail pending/slew/func/FF: nothing fails under the pending row paq:electrical:slew/func/FF: remove the row
           fail pending/slew/shift/FF: nothing fails under the pending row paq:electrical:slew/shift/FF: remove the row
   PASS  corners      11 of 11 items passed
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.017212 ns (at least 0), u_solver.lane_gen[4].u_lane.slope_2[13]$_DFF_P_/QN to u_solver.lane_gen[4].u_lane.product_high_3[28]$_DFF_P_/D; 5 of 27988 endpoints miss
           fail hold/func/FF: -0.009614 ns (at least 0), u_moment.read_square[40]$_DFF_P_/QN to u_moment.fetch_square[40]$_DFF_P_/D; 2 of 27967 endpoints miss
           fail hold/shift/FF: the same endpoint
           fail port_skew/func/SS/clk: 0.10392 ns (at most 0.05), u_solver.u_packer.valid[4]$_SDFFE_PP0P_/CLK at 0.4764, mean 0.3725; 8 of 1079 port registers over
           fail slew/func/TT: 76.516 ps (at most 60), u_frame_queue.ctx_mem[9][87]$_DFFE_PP_/CLK; 1 of 13619 pins over
   FAIL  routing      6 of 7 items passed
           fail pending/rules/*: nothing fails under the pending row paq:routing:rules/*: remove the row
   FAIL  drc          3 of 7 items passed
           fail pending/gds/wires, pending/rule/M2.S.6, pending/rule/M3.S.6, pending/rule/V1.M2.EN.2: nothing fails under the pending row: remove the row

The figures before and after, against run r08's sign-off:

.. list-table:: Sign-off items, r08 and the staged trial of r09
   :header-rows: 1

   * - Item
     - r08
     - r09 staged trial
   * - lvs, drc and routing
     - 12 missing wire ends, 24,571 V1 enclosure, 31,429 M2 minimum-area
       markers
     - clean (the swaps made on the router's database)
   * - data slew at FF
     - 18 pins up to 331.6 ps
     - none over the limit; the ECO found no driver over 300 ps
   * - hold at the map banks
     - -5.63 ps at bank 2
     - no bank input misses
   * - hold elsewhere
     - none
     - -9.6 ps at ``u_moment.fetch_square[40]`` (FF, 2 endpoints)
   * - setup
     - +1.7 ps
     - -17.2 ps at the solver's multiplier (5 endpoints)
   * - port skew
     - 62.0 ps, 2 registers
     - 103.9 ps, 8 registers
   * - clock-pin slew at TT
     - 141.4 ps, 30 pins
     - 76.5 ps, 1 pin

The physical misses of r08 are gone, and so are the bank hold and the data
slew. The unbounded port leaf buffers made port skew worse: the 15 buffers'
wires slowed their shared feed net, which made the solver's port registers
late, and the one register that hangs on that feed net directly
(``u_frame_queue.ctx_mem[9][87]``) saw 76.5 ps of clock slew. The hold miss
in the moment unit is between two registers and appeared after detailed
routing (the flow read -10.4 ps there after routing and met hold with 10 ps of
margin at global route). Drop, power and the functional checks were not
run on this trial, because its grid is r08's.
