.. ----------------------------------------------------------------------------
.. r18_seeded_faults.rst : run r18, two seeded RTL faults and the bench steps
..                         that reject them
.. ----------------------------------------------------------------------------

=====================================================
Run r18: two seeded RTL faults and their bench steps
=====================================================

Run r18 is the bench side only: no synthesis and no layout were made, and
the RTL is that of run r17. The layout, its sign-off and every physical
figure stay those of run r17.

1 Faults
========

Two one-line faults of the RTL passed every run of the bench at ``f5ced32``.
Both are patches of ``tests/cases`` and ``[[fault]]`` entries of the
sign-off configuration (Hasselt-PAQ Verification Plan, section 6.3).

==================================  ================================================================
Patch                               Line of the RTL
==================================  ================================================================
``fault_commit_in_flight.patch``    ``paq_host.v``, the launch branch: ``commit_in_flight_q <= 1'b1;``
                                    becomes ``;``
``fault_all_positive.patch``        ``paq_solver.v``, the bisection: ``all_positive <=
                                    all_positive_next;`` becomes ``;``
==================================  ================================================================

2 Bench steps
=============

* ``+test=context`` writes COMMIT twice in back-to-back transfers and reads
  it in the two transfers that follow. The first commit's request and
  acknowledge each pass a two-stage synchronizer (specification, section
  7.3), so both reads must give 3: a commit in flight and a commit held.
* ``+test=geometry`` sends entry 42 of the frame list (seed 94, 8x32, targets
  8,192 to 16,384) last. Its passes sum 78, 55, 38, 24, 19, 4, -10, -4, 1,
  -1, -1 and +1 (``tests/cases/expected.txt``), so it fits at target 16,274
  although its last pass sums positive. None of entries 0 to 41 ends its
  passes on a positive sum after a negative one.

3 Measured
==========

``make test-bench`` (``signoff run signoff/paq.toml -j 6 --only
lock,design,bench,mutants,coverage,faults``, 9 min 20 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  mutants      2 of 2 items passed, 439 s
   PASS  faults       2 of 2 items passed, 118 s
   fault_commit_in_flight pass caught by bench:run/test=context: BENCH FAIL,
     after: 10475.619 ns  ERROR: COMMIT reads 00000001 in transfer 2 after
     two back-to-back commits, expected in flight and held
   fault_all_positive pass caught by bench:run/test=geometry: BENCH FAIL,
     after: 136213.250 ns  ERROR: offset frame 7 (list id 42), beat 0 of 2:
       got      tdata 0000000000000000 tuser 011101 tlast 0
       expected tdata 030606fdfdfd06fd tuser 011101 tlast 0

* Coverage 870 of 873 lines (99.66%) and 331 of 332 branches (99.70%).
  Mutants 30 of 30 and 17 of 20, survivors 95, 99 and 106, as in run r17.
* The same two fault entries on the bench of ``f5ced32`` (a copy of that
  commit with the new configuration and patches, ``--only
  lock,design,bench,faults``): ``FAIL faults 0 of 2 items passed``, no item
  of either run going from pass to fail.
* Eight lanes (``signoff run signoff/paq.toml -j 6 --only design,bench -D
  design=designs/paq8.json``): bench 16 of 16; context 10,166 cycles,
  geometry 70,691 cycles; figures as in run r17 (ingest 64,800, solve 3,474,
  largest 3,487, frame and sustained 66,473).
* A Verilator build of the bench outside the sign-off: ``+test=context`` and
  ``+test=geometry`` pass from ``+verilator+rand+reset+1`` and ``+2``.

4 Not run
=========

* The whole sign-off, and so the gate simulation of the two changed runs on
  the netlists, since the netlists of run r17 are not on this machine and
  the RTL did not change.
