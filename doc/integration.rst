.. ----------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ----------------------------------------------------------------------------

===============================
Hasselt-PAQ Integration Notes
===============================

1 Placement at the top
======================

The chip places two copies of ``paq``, one per encode pipe. Both copies must
be placed unmirrored (R0). A mirrored copy cannot keep its M5 pins on the
chip's M5 tracks (x = 0.012 + 0.048 i um) and its reserved M7 tracks on the
chip's M7 tracks (x = 0.016 + 0.064 i um) at the same time, because the two
pitches and offsets disagree under a mirror.

The block's own origin is its lower-left die corner. Its M7 tracks lie at
x = 0.016 + 0.064 i um and its M5 and M4 tracks on the pitches of the
technology. The origin of each copy must therefore lie on the 0.192 um grid in
x (three M7 pitches and four M5 pitches) and on the 0.270 um row grid in y, so
that every block track falls on a chip track and the reserved tracks stay in
step with the top's feedthroughs.

2 Reserved M7 tracks
====================

The top level owns every M7 track with i divisible by 3 across the whole
block, for feedthroughs. The block draws no shape on those tracks, power
included, and its LEF abstract leaves them free. Block signals and supply
straps use the two free tracks of each three.

3 Supply
========

The block has no metal above M7, so the top reaches its grid only at the die
edges. The supply pins of ``VDD`` and ``VSS`` are the ends of the block's M7
straps on the north and south edges and of its M6 straps on the east and west
edges. The top must join the grid on all four edges, because the static drop
budget of the block assumes feeding from all four.

4 Ports and timing
==================

Ports, their clocks and budgets are given in the Hasselt-PAQ Interface and in
the constraints of the mode ``func``. The input streams enter on the west
edge, the offset stream leaves on the east edge, AHB-Lite is on the north edge
and the test ports are on the south edge. ``clk`` and ``hclk`` are
asynchronous to each other. ``rst_n`` is asynchronous and is synchronized
inside the block. ``HRESETn`` must be released synchronously to ``HCLK``.
