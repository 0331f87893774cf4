.. ----------------------------------------------------------------------------
.. r14_bench_figures.rst : run r14, new bench figures on release 1.0
.. ----------------------------------------------------------------------------

======================================================================
Run r14: sustained and largest-frame figures, the bench at eight lanes
======================================================================

1 Cause
=======

Two of the throughput figures of release 1.0 could miss a slow design.
``frame_cycles`` starts at the second frame's first accepted beat, so a
design that holds ``tready`` low between two frames would report no stall.
The solve was measured only at 2,040 blocks, where a target loop one cycle
longer than the plan's still passes, while the largest frame has 2,048
blocks. The locked limits now bound ``sustained_cycles``, counted from the
cycle after the first frame's last accepted beat, and
``largest_solve_cycles``, the solve of a 1,024x512 frame, both by the
ingest time plus 3,500 cycles and by 3,500 cycles.

2 Changes
=========

The commits below were made before the run, from ``9b2d183`` (release 1.0).

===========  ==================================================================
Commit       Change
===========  ==================================================================
``30186dd``  ``LANES`` of module ``paq`` defaults to the define ``PAQ_LANES``,
             else 4; ``designs/paq8.json`` sets it to 8 for the RTL and the
             bench; ``signoff/paq.toml`` reads its design description from a
             variable; the locked limits with the new goals
``6a6ba05``  the bench prints ``sustained_cycles``; run ``test=largest`` sends
             frame 38 (1,024x512, 2,048 blocks), checks every offset beat and
             the summary against the model and prints ``largest_solve_cycles``
``0ba150c``  ``make pin-currents`` and ``make unit-sizes``
===========  ==================================================================

The define sits on the parameter line itself, so that no other line of
``rtl/paq.v`` moves and the source attributes of the netlist stay the same.
``make synth`` in one checkout at ``/work/paq-syn`` wrote ``1_2_yosys.v``
with the same MD5 before and after the change:

.. code-block:: text

   before (9b2d183)  98cce51d3d5cd0e4a86686d35932781c  1_2_yosys.v
   after  (30186dd)  98cce51d3d5cd0e4a86686d35932781c  1_2_yosys.v

The netlist of run r13, made from the same RTL in another checkout, differs
from these only in the checkout path of its source attributes. The flow's
inputs are therefore unchanged, and run r13's results (final database, GDS,
netlist, views) serve as release 1.0's layout.

3 Runs
======

At ``0ba150c``, in a clean clone whose build folder holds hard links to run
r13's flow results:

* ``signoff run signoff/paq.toml -j 12 --out build/signoff/paq``, the whole
  sign-off (38 min), then ``make pin-currents``;
* ``make checks`` (layers, SLVT share, outline, scan flush, reset): all pass;
* ``signoff run signoff/paq.toml -j 12 --record``, a run of its own, which
  wrote ``runs/signoff.csv`` with the two new figures.

At ``0ba150c`` in the working checkout, the bench at eight lanes as a trial
outside CI: ``signoff run signoff/paq.toml --only design,bench -D
design=designs/paq8.json``.

4 Results
=========

The whole sign-off passed every check but the record, which failed only
because the record had neither new figure and the goal
``sustained_extra_cycles`` had moved from 1 to 2 with its new definition:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1225 s
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  record       21 of 23 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_largest_solve_cycles, bench_sustained_cycles
           fail sustained_extra_cycles: 2, recorded as 1 (within 0.02)
   SIGNOFF FAIL paq (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The run with ``--record`` (35 min) then passed every check and wrote the
record, which gained ``bench_largest_solve_cycles`` (3,489) and
``bench_sustained_cycles`` (129,602), with ``sustained_extra_cycles`` now 2:

.. code-block:: text

   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS paq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other figure equals run r12's record: setup +13.9 ps at SS, hold
+3.9 ps at FF, 85.773 mW, drop 2.963%, coverage 99.65% of lines and 99.70%
of branches, mutants 30 of 30 and 17 of 20 (survivors 95, 99 and 105 as
before). The bench figures are these:

======================  ==================  ==================  ======================
Figure                  4 lanes (sign-off)  8 lanes (trial)     Limit
======================  ==================  ==================  ======================
ingest_cycles           129,600             64,802              518,400 lane-cycles
solve_cycles            3,476               3,474               3,500
frame_cycles            129,601             66,473
sustained_cycles        129,602             66,473              ingest plus 3,500
largest_solve_cycles    3,489               3,487               3,500
rtl_simulation_s        6.8                 4.9                 40
======================  ==================  ==================  ======================

All twelve runs pass at both lane counts, and gate simulation ran the new
bench on the synthesized and the final netlist at four lanes. A flipped
offset bit and a flipped summary bit of frame 38 in a copy of
``expected.hex`` each failed the largest run.

The solve of the largest frame, 3,489 cycles, is 11 under its limit, as the
plan expected. At four lanes a sustained frame is the ingest time and two
cycles. At eight lanes the join holds the second frame for 1,671 cycles at
its line 15 until the first frame's solve ends, inside the 3,500 allowed.

5 Supply current per pin
========================

``make pin-currents`` read the drop analysis of the whole sign-off
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``). The pins carry
122.53 mA on each rail, the same as the instances' current at 0.70 V:

.. code-block:: text

   net   edge   layer    pins        mA  largest pin mA  at (um)
   VDD   east   M6         79     17.26          0.3139  (231.275, 157.072)
   VDD   north  M7       1194     41.30          0.1145  (131.408, 184.970)
   VDD   south  M7       1194     38.47          0.1098  (131.408, 0.250)
   VDD   west   M6         79     25.50          0.5538  (0.250, 90.256)
   VDD   all             2546    122.53   instances 85.77 mW at 0.7 V = 122.53 mA
   VSS   east   M6         80     17.30          0.3240  (231.275, 155.920)
   VSS   north  M7       1194     41.10          0.1056  (132.624, 184.970)
   VSS   south  M7       1194     38.58          0.1079  (132.624, 0.250)
   VSS   west   M6         80     25.56          0.5571  (0.250, 86.800)
   VSS   all             2548    122.53   instances 85.77 mW at 0.7 V = 122.53 mA

The even split of the integration notes put 0.048 mA on every pin. The
largest M6 pin carries 0.557 mA. The script failed, as it should, on a copy
of the VDD file without the segment at one west pin, and on a truncated VSS
file.

6 Size by unit
==============

``make unit-sizes`` on run r13's synthesized netlist gave the unit table of
specification section 1.1 (87,493 cells, 13,619 flip-flops). On the frozen
RTL's netlist it gives the old table exactly (86,636 cells).

7 Coverage and mutants at eight lanes
=====================================

At ``53006ac``, ``signoff run signoff/paq.toml -j 4 --only
design,bench,coverage,mutants -D design=designs/paq8.json`` (7 min) tried
the rest of the bench's checks at eight lanes. The bench reaches the same
bars as at four lanes, with the same three control survivors:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 415 s
   figures: lines_percent=99.65 branches_percent=99.69 mutants_percent=100 control_mutants_percent=85

8 Release run r15
=================

At ``862e58e``, the commit with the renewed record and the documents, in a
clean clone whose build folder holds hard links to run r13's flow results,
``signoff run signoff/paq.toml -j 8 --release`` ran from 01:12 to 01:54
(42 min, beside the project's CI run). It compared its figures with the
record of run r14:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS paq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` has ``"release": true``. This is the sign-off of release
1.0.1. A clean clone of the same commit passed the CI script with an empty
home folder in 12 min.

9 Open
======

* At eight lanes ingest takes 64,802 cycles, 518,416 lane-cycles against the
  518,400 of the requirements. The join spends two cycles (hunt and start)
  at each frame's start before it takes the first beat, which four lanes
  hide in their two-cycle beat rate. No run fails on it, and the derivative
  has no sign-off configuration yet, so no goal judged it.
