.. ----------------------------------------------------------------------------
.. r02_placement.rst : placement at 1.0 GHz, three rounds
.. ----------------------------------------------------------------------------

==========================================
Run r02: Placement at 1.0 GHz
==========================================

The full RTL at LANES = 4 was taken through synthesis, the floorplan and
placement on 8 threads (``make synth floorplan place``). Slack is read with
placement parasitics at the SS corner, with the 5% derates, the 10% macro
derate, scan flip-flops, clock gates and 30 ps of uncertainty, by
``make timing-summary STAGE=3_place``. Clocks are ideal.

1 First placement
=================

The first placement missed by 165 ps. The failing endpoints were all in wide
adders, which the synthesis settings map as carry chains of one majority cell
per bit:

.. code-block:: text

   unit            endpoints   worst_ps
   u_moment               29      -69.7
   u_similarity          440      -61.4
   u_solver              133     -164.9

* solver lane, stage 4: the 42-bit sum of two partial products, the base and
  the rounding constant in one chain (about 970 ps of logic)
* moment pre-accumulator: the segment-open flag fanned out to 168 adder inputs
  through 250 ps of buffers ahead of the carry chain
* similarity: the 16x16 products summed four partial products in one stage

2 Fixes in the RTL
==================

Each fix keeps the arithmetic bit-exact. The unit benches of the solver and of
the moment and similarity units were run after each one and still match the
specification.

* The lane sum is split at bit 24. The carry out of the low half is added in
  the clamp stage.
* The base is a whole number of QP steps, so it passes the rounding
  unchanged. It is added after the clamp, with the clamp limits shifted by it.
* The pre-accumulator and the column update select after their adds.
* The 16x16 products add one shifted middle term to a concatenation of the
  low and high partial products.
* Each divider stage subtracts in two halves with a carry select.

3 Result
========

The table compares the rounds. Figures are from the placed database before
and after the setup repair that the detailed-placement hook now runs.

.. list-table:: Placement rounds at SS
   :header-rows: 1

   * - Round
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - first placement
     - -164.9
     - -11.23
     - 602
   * - lane sum split, select after add, products
     - -85.6
     - -9.64
     - 585
   * - base at the clamp, carry-select dividers, update select
     - -55.5
     - -0.78
     - 64
   * - the same, with setup repair after detailed placement
     - -5.1
     - -0.04
     - 18

The remaining misses are in the solver lanes' 13x17 partial products (stage
3), which repair sizes to within 6 ps. The clock tree will move these figures,
so they are judged again after it.

Not checked here: hold (ideal clocks), congestion and routing.
