.. ----------------------------------------------------------------------------
.. r03_ci_checks.rst : the checks that CI runs, and their failures
.. ----------------------------------------------------------------------------

===========================================
Run r03: CI Checks on a Clean Checkout
===========================================

``bash .ci/run`` was run on a clean clone with an empty ``HOME``. The bench
half and the flow half of ``make test`` run side by side. The figures below
are from the last two such runs.

.. list-table:: CI results
   :header-rows: 1

   * - Part
     - Result
     - Time
   * - model tests
     - 24 passed
     - under 1 s
   * - signoff lock, design, bench, mutants, goals
     - all pass. Mutants 28 of 30 over all modules, 16 of 20 in control
       logic
     - about 8 min
   * - synthesis, floorplan, global placement
     - done, 8 chains stitched (seven on ``clk``, one on ``hclk``)
     - about 22 min with the bench beside it
   * - signoff --early on the globally placed database
     - lock, placement (taps), sdc, constrained, exceptions pass
     - about 3 min
   * - floorplan check
     - 64 of 64 pass
     - about 1 min

The floorplan check was seen to fail on these inputs:

* a DEF with ``m_ofs_tdata[0]`` moved 20 um into the die (pin off its edge,
  bus out of order)
* an added VDD strap on a reserved M7 track
* a missing database (exit 2)
* the first CI global placement itself, where 14,912 supply pins of placement
  and scan buffers were on no net. The global-placement hook now runs
  ``global_connect``, and the next run passed.

The scan flush simulation (``tests/scan/run_flush.sh``) passed 8 of 8 chains
on a copy of a placed netlist and failed chain 3 with 42 mismatches when the
scan input of its 21st flip-flop was tied to 0. It has not run on a final
netlist.

A first CI run stopped in placement because ``make -j2`` passed its job
server to the flow, which then ran two placement steps at once. The flow's
steps now run with ``-j1``.
