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

5 Hand-off views
================

``make views`` writes the views below from the final database into
``build/flow/results/asap7/paq/base/views``. The main Liberty models and
``paq.spef`` are extracted with a minimum-width M7 wire on every reserved
track over the whole die height, because the top's feedthroughs will be the
worst-case neighbours of the block's own M7 wires. A second set with the
suffix ``_nofeed`` is extracted with the reserved tracks empty and shows what
the feedthroughs cost. The wires exist only in the extraction session, so the
database, the GDS, the abstract and the netlists never contain them.

Each Liberty model is written in an OpenROAD session with only its own corner
loaded, so that the fast model carries fast clock-to-output delays. The
models and the SDCs carry no driving cell on the inputs, because the model
would otherwise count the driver's delay into every arc from a clock port.
The top supplies its own drivers. The SDCs are written in the sessions of the
main set. The nofeed sessions read the same constraints, but they can pick
other reference registers for the port budgets, because the registers' clock
arrivals move with the parasitics.

=========================  ====================================================
File                       Contents
=========================  ====================================================
paq.lef                    abstract with the supply pins and the reserved M7
                           tracks free
paq_func_slow.lib          timing model of mode func at SS
paq_func_fast.lib          timing model of mode func at FF
paq_func_typical.lib       timing model of mode func at TT
paq_shift_*.lib            the same three corners for mode shift
paq_*_nofeed.lib           the six models without the feedthrough wires
paq.v                      netlist without physical-only cells
paq_phys.v                 netlist with the physical-only cells and the
                           supply connections
paq.spef                   parasitics of the final layout with the
                           feedthrough wires
paq_nofeed.spef            parasitics of the final layout without them
paq_func.sdc               constraints of mode func, as timed in the models
paq_shift.sdc              constraints of mode shift, as timed in the models
=========================  ====================================================

The total capacitance of both extractions is reported in
``views_spef_feed.rpt`` and ``views_spef_nofeed.rpt`` under the flow's
reports. The target fails when the feedthrough wires add no capacitance, or
when any file of the table is missing or empty at the end. The second check
can be repeated on its own with ``make check-views``.

Below detailed routing the extractor finds no wires, so both SPEF files hold
the placement estimate and the two sets are equal. Such views serve only to
try the scripts.

The block is one flat level, so its own sign-off timing is flat timing. The
top times it through these models, and the hold inside the block can read a
few picoseconds worse in flat timing at the top than in the block alone.
