.. ----------------------------------------------------------------------------
.. design_review.rst : review findings against the plan
.. ----------------------------------------------------------------------------

=============================
Hasselt-PAQ Design Review
=============================

1 Findings
==========

The plan was reviewed before design work against the requirements. Each
finding below was shown with a failing case. The table gives the case, its severity, the fix that is
now in the specification, and the bench run or flow run that covers it. Bench
runs are named by their plusargs (see the verification plan).

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frame N+1 starts while frame N is solved, so one set of settings would
       serve both frames and a commit in mid-solve would change the clamps
       between passes.
     - high
     - Settings and the three QPs are copied into a frame context at each
       start of frame. The solver takes its own copy (specification 5.2).
     - bench ``test=context``
   * - R2
     - After a core reset with staggered streams, discarding to the next start
       of frame pairs source N+2 with trials N+1 for ever.
     - high
     - The frame number travels in ``tuser[4:1]``. Streams that are behind
       discard one more frame (specification 5.3).
     - bench ``test=realign``
   * - R3
     - Toggle crossings misfire when one domain is reset alone, and a commit
       has no acknowledge.
     - high
     - Four-phase request and acknowledge on levels. A domain in reset holds
       both low, and crossing data is held without reset (specification 7.3).
     - bench ``test=resets`` (two seeds), sign-off ``crossings`` (eleven
       entries, run r05)
   * - R4
     - A two-stage synchronizer on ``HRESETn`` drops the first AHB transfer
       after the reset is released.
     - high
     - ``HRESETn`` is used directly as a synchronous reset on the host side
       (specification 7.2).
     - bench ``test=resets`` and ``test=registers``
   * - R5
     - With threshold 0 a flat block divides by zero, and a coarser trial that
       scores better gets a slope of the wrong sign.
     - medium
     - A block is insensitive when ``q_a - q_b`` is at most the threshold
       (signed, inclusive), and QP_b not above QP_a is a framing error
       (specification 3.4, 5.3).
     - model tests, bench ``test=sensitivity`` and ``test=framing``
   * - R6
     - The sustained frame period was hidden, since ingest was measured only
       on a frame with a free map.
     - medium
     - The bench also prints ``frame_cycles``. A locked goal held it to the
       ingest time plus 3,500 cycles until finding D2 moved the goal to
       ``sustained_cycles``.
     - bench ``test=workload``, sign-off goals
   * - R7
     - A 12 um bank channel leaves too little room for two lanes and the hold
       buffers.
     - medium
     - Channels of 20 um. A row of four banks is about 107 um wide.
     - placement run r02 (placed picture), ``signoff run --early`` in CI
       (taps), hold repair in run r05, detailed routing without violation in
       runs r06, r07 and r08
   * - R8
     - The grid is fed only at the die edges, and a drop check fed along every
       M7 strap would read almost nothing.
     - high
     - Supply pins at the strap ends on all four edges, ``power.sources`` at
       those points, bank rows flush with the north and south edges.
     - ``power.sources`` at the strap ends; the sign-off ``ir`` check of run
       r08 fed at those 954 (VDD) and 956 (VSS) points reads 5.03% and 5.09%
       at the accumulator macros, over the 3% limit, so the finding's fix is
       not yet enough (listed in the pending rows)
   * - R9
     - A mirrored copy cannot keep both the M5 pins and the reserved M7 tracks
       on the chip's grids.
     - medium
     - Both engines are placed unmirrored (R0). The integration notes give the
       origin grid.
     - integration notes, ``make check-layers`` on the routed DEF, the GDS
       and the LEF abstract (runs r05, r07 and r08)
   * - R10
     - The locked cell count was read as a ceiling of 75,000.
     - none
     - The locked setting is 100,000, so the size check allows 150,000. The
       first synthesis sets ``LANES``.
     - run r01 (86,637 cells at LANES = 4)

2 Second review
===============

A second review of the plan found the cases below. Each that held is now
settled in the specification and the reference model.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The map was released at the last read of the output pass, so a stalled
       output could see its records overwritten by the next frame.
     - high
     - A frame owns the map until its last offset beat is accepted
       (specification 4.3).
     - bench ``test=context`` (a stalled output holding the next frame at
       its first block row) and ``test=flow`` (a long output stall with
       frames queued)
   * - S2
     - Signals on M7 run beside reserved tracks that the top fills with
       feedthroughs, and the block's extraction does not see them.
     - medium
     - Open. Timing with wires on every reserved track is not yet part of a
       full run.
     - not yet covered (listed in the pending list)
   * - S3
     - No tested target may give a non-negative sum, or every sum may be
       positive, so the final target is undefined or not rate neutral.
     - medium
     - Such frames are sent as all-zero offsets with a no-fit flag in the
       summary (specification 3.7).
     - model tests, bench ``test=geometry`` and ``test=sensitivity``
       (no-fit frames)
   * - S4
     - After a frame-number mismatch every stream discarded to its next start,
       which lost an intact frame and answered only one of two missing ones.
     - high
     - Only streams that are behind discard. One error frame is sent for each
       skipped frame number, in order (specification 5.3).
     - bench ``test=realign``
   * - S5
     - The settings in force after a core reset alone were not defined.
     - medium
     - A core reset clears the committed settings and settings-valid, and every
       ``tready`` stays low until a commit completes (specification 7.2).
     - bench ``test=resets``

3 Review of the derivative paq8
===============================

The plan for the eight-lane derivative ``paq8`` was reviewed against the
budgets of both levels before its work began. The table gives each finding,
its fix, and the run that covers it. D1 and D3 belong to the derivative, so
they stay open until its own runs.

.. list-table:: Findings of the review of the derivative
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Release 1.0 drops 2.96% on ``VSS`` at the accumulator column, so about
       1.4% more current there crosses the 3% limit. Eight lanes double the
       lanes' switching, the column's read-modify-write runs twice as often,
       and a new strap that reaches an edge is a new supply pin.
     - high
     - The derivative gets its own outline (D3) and its own supply pins, on
       the same layers and edges. Its grid is judged with the power of the
       clock-tree database, and the integration notes give the current of
       each pin edge from the sign-off drop analysis.
     - open for the derivative until its drop map and sign-off ``ir`` check.
       For ``paq`` the current per edge and the largest pin current come
       from the whole sign-off's drop analysis (``make pin-currents``,
       integration notes section 4.1, run r17)
   * - D2
     - ``frame_cycles`` starts at the second frame's first accepted beat, so
       a design that holds ``tready`` low between two frames reports no stall.
     - high
     - The bench also prints ``sustained_cycles``, counted from the cycle
       after the first frame's last accepted beat. The locked goals bound it
       by the ingest time plus 3,500 cycles.
     - bench ``test=workload`` at four and eight lanes, the ``goals`` check
       of the whole sign-off (runs r14 and r17)
   * - D3
     - A drop-in outline at release 1.0's size holds the derivative's cells
       and macros at 48.1% of the core at the first placement, above the 46%
       that the requirements set.
     - medium
     - The derivative is sized as the requirements say, 46% at its first
       placement and width 1.25 times height. Its die area joins its locked
       limits once that placement fixes it.
     - open for the derivative until its outline check and die goals
   * - D4
     - The solve was measured only at 2,040 blocks. A target loop one cycle
       longer passes there but misses the limit at 2,048 blocks.
     - medium
     - The bench solves a 1,024x512 frame (2,048 blocks), checks its offsets
       against the model and prints ``largest_solve_cycles``. The locked
       goals bound it by 3,500 cycles.
     - bench ``test=largest`` at four and eight lanes, the ``goals`` check of
       the whole sign-off (runs r14 and r17)
