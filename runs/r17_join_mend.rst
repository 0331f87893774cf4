.. ----------------------------------------------------------------------------
.. r17_join_mend.rst : run r17, new layout with the join mended
.. ----------------------------------------------------------------------------

===========================================================
Run r17: the join mended, a new layout and its sign-off
===========================================================

1 Cause
=======

Three faults called for one new layout.

* A frame broken on its first beat (``tlast`` on that beat, or a stray start
  of frame on the last beat of a line that became a frame's first) sent the
  join back to hunt with the three start-of-frame beats still at the stream
  heads. The hunt found the same frame again, and the error frame for it
  repeated until a core reset.
* The join spent two cycles (states hunt and start) at every frame start
  without taking a pixel group. At four lanes the skid buffers hid them only
  for a frame that started from an idle join, so back-to-back frames took
  129,601 cycles each (frames every 129,602). At eight lanes ingest took
  64,802 cycles.
* The feedthrough timing script stopped only when the wires added no
  capacitance, so a negative slack with the wires exited 0, and no target of
  the sign-off step ran it.

2 Changes
=========

===========  ==================================================================
Commit       Change
===========  ==================================================================
``b06eb81``  join: the three heads are popped on a break at the first beat; a
             frame that needs no error frame ahead of it, has QP_b above QP_a,
             no ``tlast`` on its first beat and more than one line takes that
             beat in the hunt cycle; the position returns to zero at the end
             of a frame; the first group takes its line count from the
             settings; the context reaches the similarity unit one cycle
             after the join loads it
``2c87de7``  four-state reset simulation at exactly 32 clk and 16 HCLK cycles
``bbafaa2``  from X, in three orders, and ``make test-reset`` with two seeded
             faults that it must reject
``f3a6aa2``  bench: the framing run breaks a 4x4 frame on its first beat, two
             ways, between intact frames sent back to back
``f8b3e16``  bench: the workload run fails when a free-map frame's ingest
             exceeds 64,800 * 8 / ``LANES`` cycles (both frames at four lanes)
``6e09cf7``  bench: the power-up holds each reset for exactly its minimum, in
             three orders
``3da0f68``  the feedthrough timing fails on a negative setup or hold slack
``b87cae2``  with the wires at either corner, ``make checks`` runs it, and
             ``make test-feedthrough`` runs it with a 900 ps clock
``0be86b0``  after the run: ``make test-retimed`` and the pending row of the
             rtl check (section 6)
===========  ==================================================================

The context copy was added because the fast start loads the join's context
one cycle earlier. The similarity unit takes the frame fields with block 0,
which for a one-row frame of four columns at eight lanes leaves the moment
unit two cycles after the frame's last beat, so without the copy it would
take the next frame's fields.

Each new bench test failed on the RTL before ``b06eb81``, at both lane
counts:

.. code-block:: text

   framing:  ERROR: frame 0 answered again by an error frame (tuser 000011), expected offset frame 1 (list id 40) next
   workload: ERROR: ingest of the second frame took 129601 cycles at 4 lanes, limit 129600 with all sources valid and the map free
   workload: ERROR: ingest of the first frame took 64802 cycles at 8 lanes, limit 64800 ...

3 Runs
======

In ``/work/main`` at ``b06eb81`` with an empty build folder, ``make flow
THREADS=12`` (10:00 to 12:13, 2 h 13 min). Then, on its results at
``b87cae2`` (documents since), ``make views THREADS=4`` and ``make checks
THREADS=4`` beside ``signoff run signoff/paq.toml -j 8 --record`` (56 min),
then ``make pin-currents``, ``make compare-models``, ``make image`` and
``make test-feedthrough``. The sign-off's ``rtl`` check was run again on
its own (section 6). After the pending row of section 6 and ``make
test-retimed`` (``0be86b0``), the whole sign-off ran again on the same
results at ``0be86b0`` (``-j 10``, 50 min), without ``--record``:

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 2248 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF OPEN paq (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the recorded one. CI's ``.ci/run`` from a fresh clone
of ``4662331`` with an empty ``HOME`` passed in 18 min.

4 Stages
========

Timing at SS in ps, from the flow's logs.

.. list-table:: Stages of run r17
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Notes
   * - synthesis
     -
     -
     -
     - 87,337 standard cells and 12 macros
   * - placement
     - -6.4
     - -103.2
     -
     - ideal clocks
   * - clock trees
     - -18.5
     - -107.2
     - 1.0
     - 5,797 hold buffers; 2 port registers over 35 ps from the clk mean
       (35.1 ps)
   * - global route (resistance-aware)
     - -50.4 before repair, -42.5 after (34 endpoints)
     -
     -
     - 32 min; no overflow, 17.22% of the resources; 535 repair buffers,
       1,703 threshold-voltage swaps, 165 hold buffers
   * - detailed route
     -
     -
     -
     - 22 min; no violation after the 8th pass (26,754, 3,491, 2,459, 152,
       20, 3, 3, 0)
   * - ECO (flow's extraction)
     - -17.58 before, +1.81 after
     - -89.2 before, 0 after
     - +4.88 (FF)
     - 36 cells to SLVT on 8 setup endpoints in six rounds, then four leaf
       clock buffers of the solver lanes' gated tree to SLVT
   * - ECO hold stage
     -
     -
     - +6.02 (FF, before routing)
     - 5 endpoints under the 6 ps margin, 6 delay buffers; the router
       stopped once with DRT-1231 on a scan enable pin, took that net's
       wires off and ended after 30 passes with 217 spacing markers of the
       double-spacing rule of clock nets against the rails (section 7)
   * - finish
     -
     -
     -
     - SLVT 10.8% of the instances

The worst paths after the tree ran from the solver lanes' gated clock tree:
a lane's multiply launched 85 ps later than it captured
(``slope_2[3]`` to ``product_low_3[29]``), and the pass sum launched on the
lane tree 110 ps after the target register on the register tree. The
router's extraction then gained most of the loss back, as in run r12.

5 Sign-off
==========

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, crossings, equiv,
         bench, electrical, parasitics, slack, corners, coverage, lvs, macros,
         exceptions, constrained, clocks, sdc, power, gatesim, routing, drc,
         mutants, ir, goals
   ERROR rtl          0 of 1 items passed, 2178 s
           error run: nothing behind [[retimed]] changed in the random cycles (u_solver.block_valid[0]); check the design's clocks and each reset's level
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL paq (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, run r12 against run r17
   :header-rows: 1

   * - Item
     - r12
     - r17
   * - setup, func, SS
     - +13.9 ps
     - +7.8 ps (``u_solver.lane_gen[5].u_lane.diff_2[1]`` to
       ``product_high_3[29]``)
   * - hold, FF
     - +3.9 ps
     - +5.4 ps (``u_similarity.held_sums[61]`` to the scan input of
       ``u_moment.update_sum[60]``)
   * - synthesized cells
     - 87,493
     - 87,337
   * - cell area
     - 13,881 um2
     - 13,932 um2
   * - power, TT
     - 85.77 mW
     - 85.69 mW
   * - drop, VDD and VSS
     - 2.85% and 2.96%
     - 2.85% and 2.96% (19.9 and 20.7 mV)
   * - port skew, clk at SS
     - 36.4 ps
     - 35.1 ps
   * - clock pin slew, TT
     - 49.2 ps
     - 27.1 ps
   * - data slew
     - 259 ps
     - 288 ps
   * - coverage, lines and branches
     - 99.65% and 99.70%
     - 99.66% and 99.70%
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20 (survivors 95, 99, 106)

Control mutant 106 is the mutant that was 105 in the draw of run r12 (the
idle term of the summary read request); the join's new lines moved the
numbers.

The bench figures at four lanes (sign-off) and at eight (trial with
``--only design,bench,coverage,mutants -D design=designs/paq8.json``):

======================  ==========  ==========  ==========  ==========
Figure                  r14, 4      r17, 4      r14, 8      r17, 8
======================  ==========  ==========  ==========  ==========
ingest_cycles           129,600     129,598     64,802      64,800
frame_cycles            129,601     129,599     66,473      66,473
sustained_cycles        129,602     129,600     66,473      66,473
solve_cycles            3,476       3,476       3,474       3,474
largest_solve_cycles    3,489       3,489       3,487       3,487
======================  ==========  ==========  ==========  ==========

At eight lanes coverage reached 99.66% of the lines and 99.69% of the
branches, and the mutants 30 of 30 and 17 of 20 with the same survivors.

6 The rtl check
===============

The ``rtl`` check compares the final netlist with the RTL. Synthesis
replaces bit 0 of the solver's ``last_mask`` and ``issue_mask`` by a constant
1, so the configuration lists them under ``[[retimed]]``, and what they feed
rests on the check's random cycles, which must move some of it. In run r17
those cycles moved nothing behind them, and the check ended undecided:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 2178 s
           error run: nothing behind [[retimed]] changed in the random cycles (u_solver.block_valid[0]); check the design's clocks and each reset's level

The check run again on its own (``--only rtl``, 624 s) gave the same
error. The clocks and resets of the design description are those with which
the check passed on release 1.0 in runs r12 to r16, and the only change of
the design since is the join. The solver reads the map only after a token
from the join, which needs a legal commit over the AHB crossing and a start
of frame with equal numbers on all three streams. Release 1.0's join
repeated an error frame for ever after a frame broke on its first beat, a
likely way for random inputs to keep the solver reading; this was not
shown.

The item stays open as a row of ``signoff/pending`` whose reason starts
with ``tool:``, and ``make test-retimed`` stands in. It binds a checker into
the RTL solver and runs the bench's workload, largest and framing runs
under Verilator: bit 0 of ``last_mask`` must be 1 whenever the solver is
busy or reading, bit 0 of ``issue_mask`` on every issued read, and some read
must issue.

.. code-block:: text

   RETIMED: 6630 cycles with a read issued, 0 errors      (workload)
   RETIMED: 3328 cycles with a read issued, 0 errors      (largest)
   RETIMED: 257 cycles with a read issued, 0 errors       (framing)
   RETIMED PASS

On a copy that loads ``last_mask`` from ``8'hfe`` (``tests/cases/
retimed_mask_bad.patch``) it failed as it must:

.. code-block:: text

   RETIMED ERROR at 716000: last_mask[0] is 0 while the solver is busy
   RETIMED ERROR at 717000: issue_mask[0] is 0 on an issued read
   RETIMED: 13 cycles with a read issued, 117 errors
   RETIMED FAIL

The equivalence check (``equiv``), which compares the final netlist with the
synthesized one, proved all 13,659 registers, 110 outputs and 1,176 macro
inputs. The sign-off's gate simulation ran the whole bench on both
netlists, 24 runs that all passed.

7 Project checks
================

``make views`` wrote all 19 views (check-views: 0 missing). ``make checks``
passed: layers clean on the DEF, GDS and abstract, SLVT 10.8% (limit 32%),
the outline, the scan flush of all eight chains (1,910, 1,911, 1,911,
1,910, 1,911, 1,911, 1,911 and 283 flip-flops, no mismatch), the reset
simulation in all three orders, and the feedthrough timing:

.. code-block:: text

   corner  case   setup WNS  hold WNS  near pF  signal pF
   slow    base         1.8      12.8    0.008     64.273
   slow    feed         1.4      12.5    0.010     64.451
   fast    base       235.0       6.1    0.008     64.273
   fast    feed       234.0       6.1    0.010     64.451

Three signal nets ran on M7 next to a reserved track, for 16.5 um.
``make test-feedthrough`` (clk at 900 ps) failed as it must:

.. code-block:: text

   [ERROR FLW-0967] feedthrough: negative slack with the wires at corner slow (setup -98.61367317722846, hold 12.465556414725548 ps)
   test-feedthrough: the 900 ps clock was rejected

The ECO hold stage's router left 217 markers, all metal spacing on M1 and M2
between clock nets that carry the double-spacing rule of the tree (the root
nets of HCLK, clk_regs and the summary entries, and delay nets of the macro
clocks) and the VDD and VSS rails, mostly at the top left of the die. Every
gap measures 18 to 27 nm, at or above the LEF's spacing and under the
rule's. Sign-off's routing check, which holds such nets to the LEF's
spacing, found no marker, and its DRC deck passed. The stage does not count
the router's markers itself; it is left as it is.

8 Unchecked and open
====================

* The sign-off verdict is ``SIGNOFF OPEN`` on the ``rtl`` check alone
  (section 6), not ``SIGNOFF PASS``.
* Setup at SS is 7.8 ps, about half of release 1.0's margin, and the
  flow's extraction read 1.4 ps with the feedthrough wires. The worst paths
  are the solver lanes' multiplies under the gated lane tree.
* The ECO hold stage's router markers of section 7.
* Pin currents of the integration notes (section 4.1) are from this run's
  drop analysis; the largest pin is 0.568 mA (``VSS``, west M6).
