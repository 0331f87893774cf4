.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst : first synthesis and the lane count
.. ----------------------------------------------------------------------------

==============================================
Run r01: First Synthesis and the Lane Count
==============================================

The full RTL was synthesized at both legal lane counts with the flow's
synthesis settings (LVT first with SLVT, empty adder map, ``-noabc``, SS
corner), before scan insertion. The counts come from ``synth_stat.txt`` of
each run.

.. list-table:: Synthesis at both lane counts
   :header-rows: 1

   * - LANES
     - Cells
     - Buffers and ties
     - Flip-flops
     - Area (um2, macros included)
     - SLVT cells
   * - 8
     - 94,816
     - 5,234
     - 14,298
     - 19,010
     - 12,234
   * - 4
     - 86,637
     - 4,699
     - 13,598
     - 17,978
     - 11,092

Both counts are far above the first estimate of about 46,000 cells. The
difference lies mostly in the datapath widths that the bit-exact arithmetic
needs: the eight 24 x 17 solver multipliers (about 25,000 cells), the three
pipelined dividers of the similarity unit (about 25,000 cells, 6,200
flip-flops) and the 2,300 flip-flops of the frame queue. Both counts are
within the size check, which allows 150,000 cells.

LANES is set to 4, the count nearest the planned size. Ingest of a 960x540
frame then takes 129,600 cycles, and the locked goal on
``ingest_cycles * lanes`` is unchanged by the choice.

Not checked in this run: timing, which is judged at placement (run r02).
