.. ----------------------------------------------------------------------------
.. r13_clean_repeat.rst : run r13, the whole flow again from a clean clone
.. ----------------------------------------------------------------------------

==============================================================
Run r13: the whole flow again from a clean clone, and release
==============================================================

1 What ran
==========

``make signoff THREADS=12 "SIGNOFF_ARGS=--release --record"`` from a fresh
clone at commit "Run r12 record figures ..." (``d864b46``), the commit
whose sign-off step had passed on run r12's results, in a folder where
sign-off compares the locked files, with an empty build folder. It started
at 14:41. Synthesis to GDS took 2 h 06 min (the project's CI ran beside it
for 14 min), the views 14 min and the project's checks 10 min.

The sign-off step then stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--release`` and ``--record`` can't be given together: a release compares
its figures with ``runs/signoff.csv`` and may not rewrite it. The sign-off
step ran on its own, on the same results, as ``signoff run
signoff/paq.toml -j 12 --release --out build/signoff/paq-release`` (17:11
to 17:47, 36 min), so the release compared its figures with run r12's
record.

2 Results
=========

Every stage repeated run r12 exactly at the pinned thread count: the same
timing, hold buffers and port moves after the tree, the same global-route
usage (17.20%) and repair, the same violation counts in every pass of the
detailed router and of the ECO hold stage, and the same final report. The
final DEF, the final netlist and the abstract ``paq.lef`` are identical to
run r12's, byte for byte (same MD5). ``make views`` wrote all 19 views, and
``make checks`` passed (layers, SLVT 9.9%, outline, the scan flush of all
eight chains, reset).

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, equiv, crossings,
         lvs, bench, coverage, electrical, parasitics, corners, slack,
         macros, power, constrained, exceptions, clocks, sdc, routing,
         gatesim, drc, mutants, rtl, ir, goals, record
   figures: synth_cells=87493 die_area_um2=42883 core_area_um2=41973 cell_area_um2=13881
            wire_length_um=4.0625e+05 power_mw=85.773 period_ns=1 setup_slack_ns=0.013912
            hold_slack_ns=0.003924 timed_endpoints=56211 exceptions=14 die_aspect=1.25
   SIGNOFF PASS paq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release's ``report.json`` has ``"release": true``; its record check
passed 23 of 23 items against run r12's record, and the figures line is
the same as run r12's. The figures of run r12's record, the integration
notes and the README therefore hold for this run too.
