.. ----------------------------------------------------------------------------
.. r06_column_on_track.rst : accumulator column on the M4 track grid
.. ----------------------------------------------------------------------------

======================================
Run r06: Accumulator Column on Track
======================================

Run r06 took the netlist of run r05 (RTL unchanged, 86,886 cells, the
synthesis results copied from that run) through the flow again with the
changes of the commit "Floorplan: accumulator column on the M4 track grid":
the column stacked on the 48 nm grid, the outline frozen at the r05 figures,
the router to its own end, one feed net to each macro clock buffer and the
port-register balance after the tree. It ran on 8 threads in ``build/flow``.
Slack is at the SS corner in ps with the flow's own parasitics.

1 Cause of the router's violations in runs r04 and r05
======================================================

All 3,965 violations of run r05 between x = 80 and 84 um lay at x = 81.66 to
81.73 um, the pin edge of the accumulator column, and between y = 64 and
120 um, the two middle macros. The macros' pins are 24 nm squares on M4 whose
centres lie on the M4 tracks (offset 12 nm, pitch 48 nm) only where the
macro's origin is a multiple of 48 nm. The macro is 28 um high, which is not
a multiple of 48 nm, so in the abutted column the two middle macros sat 16 and
32 nm off the grid:

.. code-block:: text

   run r05, 6_final.def
   - u_moment.acc_gen\[0\].u_accum.u_ram fakeregfile_64x64 + FIXED ( 73328 120576 ) FN ;   on grid
   - u_moment.acc_gen\[1\].u_accum.u_ram fakeregfile_64x64 + FIXED ( 73328 92576 ) FN ;    32 nm off
   - u_moment.acc_gen\[2\].u_accum.u_ram fakeregfile_64x64 + FIXED ( 73328 64576 ) FN ;    16 nm off
   - u_moment.acc_gen\[3\].u_accum.u_ram fakeregfile_64x64 + FIXED ( 73328 36576 ) FN ;    on grid

The router reached each off-track pin with a 32 nm stub on M4 and a V4 via
beside it, and the stubs of neighbouring pins (96 nm apart) broke the
end-of-line, spacing and short rules on M4, V4 and M5. The floorplan now
stacks the column at 28.032 um, and the floorplan check tests every
horizontal macro pin on its track. On run r05's placement it fails:

.. code-block:: text

   check_floorplan: FAIL  macro pins: 1528 of 1944 horizontal macro pin shapes on track, off track: u_moment.acc_gen\[1\].u_accum.u_ram/rdata_out[0], ...

and on run r06's placement it passes:

.. code-block:: text

   check_floorplan: ok    accumulators: stacked, gaps [0.032, 0.032, 0.032] um, each under 0.048 um
   check_floorplan: ok    macro pins: 1944 of 1944 horizontal macro pin shapes on track
   check_floorplan: all 65 passed

2 Flow
======

.. list-table:: Stages of run r06
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - placement
     - see the log
     -
     - ideal clocks
     - 46% utilization (19,334 um2 of cells)
   * - clock trees
     - 1.4
     - 0.0
     - 7.6
     - 5,336 hold buffers; 45 port registers moved
   * - global route
     - -51.3
     - -222 (endpoints)
     - 7.8
     - no overflow, 14.66% of the resources; 821 buffers and 2,448 resized cells in setup repair, 74 hold buffers

3 Clock trees
=============

The macro clock buffers took eight different feed nets, where run r05 had
put six banks on one. The port-register balance then found 45 registers of
the solver (``u_solver.base``, ``error``, ``ofs_min``, ``ofs_max``,
``marker_valid``, ``marker_first``, ``u_packer.valid``) 52.4 to 95.7 ps
after the clk mean, all on five small leaf nets (``clknet_leaf_235`` to
``239``). The two of them that were traced, ``clknet_leaf_237`` and ``238``,
hang on the feed net ``clknet_5_21__leaf_clk_regs``, 78 and 60 um
(Manhattan) from its driver, and that feed net also carries bank 2's macro
buffer. Each register moved to a leaf net
within 10 ps of the mean, 0.9 to 14.5 um away.

After the repair, the banks' clock pins arrived late against the registers'
mean at SS with placement parasitics: bank 4 by 49.0 ps, bank 5 by 55.0,
bank 6 by 96.3, bank 2 by 102.1 and bank 7 by 150.2. Each hung on the feed
net of its nearest register, whose driver could stand far from the bank, so
the feed net carried the long wire to the bank's buffer. The next run takes
the feed net whose driver is nearest the macro pin instead.

4 Global route
==============

Global routing found no overflow. Setup repair stopped at -51.3 ps on
``u_similarity.moment_cov[31]``, the end of the covariance difference, a
33-bit subtraction between two registers that the netlist holds as a chain
of 22 majority cells (830 ps of the path at placement parasitics). The RTL
change that halves that chain (carry-select halves for the moment
differences and the sum of squares) followed this run.

5 Detailed route
================

The router ran to its own end and left no violation, and no antenna
violation was found after it:

.. code-block:: text

   Number of violations per pass: 26701, 3889, 2754, 112, 11, 1, 1, 0
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Elapsed time: 56:28 (detailed route, 8 threads, peak 16.6 GB)

6 Timing ECO
============

``make eco`` read the routed database with the flow's own extraction at
both corners: setup WNS -33.38 ps (TNS -64.95), hold WNS -8.41 ps (TNS
-16.69). It resized 4 cells, added 4 hold buffers, touched 60 nets and took
the wires off 34. Its detailed route then counted 2,078,130 violations in
the first pass and the run was stopped, so run r06 has no ECO, no finish and
no sign-off run. The ECO stage is out of ``make flow`` until that is
understood.
