.. ----------------------------------------------------------------------------
.. integration.rst : datasheet for chip integration
.. ----------------------------------------------------------------------------

==================================
Hasselt-PAQ Integration Datasheet
==================================

1 Block
=======

``paq`` is the Hasselt-PAQ engine as one flat hard block on ASAP7. It is
routed on M1 to M7 and draws nothing above M7. The core clock ``clk`` runs at
1.0 GHz at the SS corner and the AHB-Lite clock ``hclk`` at 400 MHz. The
chip places two copies, one per encode pipe. The outline was frozen with the
RTL, and its figures are given below.

=====================  ====================================================
Item                   Value
=====================  ====================================================
die                    0 to 231.525 um in x, 0 to 185.220 um in y
die area               42,883 um2
core                   1.080 to 230.364 um in x, 1.080 to 184.140 um in y
core size              229.284 x 183.060 um
die edge to core       1.080 um on the west, south and north, 1.161 um on
                       the east
row height             0.270 um
macros                 eight fakeram_256x64, four fakeregfile_64x64, all
                       inside the core
=====================  ====================================================

2 Placement at the top
======================

Both copies must be placed unmirrored (R0). A mirrored copy cannot keep its
M5 pins on the chip's M5 tracks (x = 0.012 + 0.048 i um) and its reserved M7
tracks on the chip's M7 tracks (x = 0.016 + 0.064 i um) at the same time,
because the two pitches and offsets disagree under a mirror.

The block's origin is its lower-left die corner. Its M7 tracks lie at
x = 0.016 + 0.064 i um and its M5 and M4 tracks on the pitches of the
technology. The origin of each copy must therefore lie on the 0.192 um grid in
x (three M7 pitches and four M5 pitches) and on the 0.270 um row grid in y, so
that every block track falls on a chip track and the reserved tracks stay in
step with the top's feedthroughs.

3 Pins
======

Each interface keeps to one edge. The signal pins are one wire wide along the
edge and run into the die. They are placed on every fourth track of their
layer (0.192 um), with 16 tracks (0.768 um) between groups. Inside a group the
ports follow the order listed (alphabetical for a wildcard), and each bus runs
from its highest bit down in the direction of rising coordinate. The west and
east pins are centered on the die's mid-height (y = 92.610 um) and span
48.0 um and 13.8 um. The north and south pins are centered at x = 62.282 um,
midway between the west core edge and the map bank rows, which start at
x = 123.484 um, and span 18.0 um and 4.4 um. The exact pin shapes are in the
abstract ``paq.lef``.

The pin groups are listed below in order along each edge, from south to north
on the west and east edges and from west to east on the north and south
edges.

=====  =====  ==========================================================  ====
Edge   Layer  Group                                                       Pins
=====  =====  ==========================================================  ====
west   M4     ``s_src_*``                                                 80
west   M4     ``s_rec0_*``                                                80
west   M4     ``clk``, ``rst_n``                                          2
west   M4     ``s_rec1_*``                                                80
east   M4     ``m_ofs_*``                                                 73
north  M5     ``HCLK``, ``HRESETn``                                       2
north  M5     ``HSEL``, ``HADDR``, ``HTRANS``, ``HWRITE``, ``HSIZE``,     52
              ``HWDATA``, ``HREADY``
north  M5     ``HRDATA``, ``HREADYOUT``, ``HRESP``, ``irq``               35
south  M5     ``test_mode``, ``scan_en``                                  2
south  M5     ``scan_in[7:0]``                                            8
south  M5     ``scan_out[7:0]``                                           8
=====  =====  ==========================================================  ====

The supply pins are described in section 4. Ports, directions and widths are
given in the Hasselt-PAQ Interface, section 1.

4 Supply
========

4.1 Supply pins
---------------

The top reaches the block's grid only at the die edges, because the block has
no metal above M7. The pins of ``VDD`` and ``VSS`` are the last 0.5 um of the
block's straps at the die edge. The M7 straps (0.032 um wide) end on the north
and south edges and the M6 straps (0.544 um wide) on the east and west edges.
The top must join every pin on all four edges, because the sign-off drop analysis
feeds the block at exactly those points.

The straps lie on the pitches below, which give 2,546 ``VDD`` pins and
2,548 ``VSS`` pins.

======  =====  ======================  ==================================
Net     Layer  Strap centers (um)      Pins
======  =====  ======================  ==================================
VDD     M7     x = 1.232 + 0.192 k     1,194 north, 1,194 south (k = 0 to 1,193)
VSS     M7     x = 1.296 + 0.192 k     1,194 north, 1,194 south (k = 0 to 1,193)
VDD     M6     y = 2.704 + 2.304 k     79 east, 79 west (k = 0 to 78)
VSS     M6     y = 1.552 + 2.304 k     80 east, 80 west (k = 0 to 79)
======  =====  ======================  ==================================

The current below is that of 85.69 mW, the power that sign-off's power check
measured at the typical corner (0.70 V), which is 122.4 mA on each rail. Each
pin's current is taken from the whole sign-off's drop analysis of run r17
(``make pin-currents``), as the current that leaves the pin's node of the
grid. The currents of all pins add up to the instances' current. The wide M6
ends on the east and west edges carry about a third of each rail, and the
west edge, nearer the accumulator column, carries the most.

.. list-table:: Supply current by edge, 85.69 mW at 0.70 V (run r17)
   :header-rows: 1
   :widths: 10 8 14 14 14 20 20

   * - Edge
     - Layer
     - Pins, VDD and VSS
     - VDD current
     - VSS current
     - Largest VDD pin
     - Largest VSS pin
   * - north
     - M7
     - 1,194 and 1,194
     - 41.42 mA
     - 41.22 mA
     - 0.114 mA (x = 131.408 um)
     - 0.105 mA (x = 132.624 um)
   * - south
     - M7
     - 1,194 and 1,194
     - 38.27 mA
     - 38.39 mA
     - 0.110 mA (x = 131.408 um)
     - 0.108 mA (x = 132.624 um)
   * - east
     - M6
     - 79 and 80
     - 17.23 mA
     - 17.27 mA
     - 0.314 mA (y = 157.072 um)
     - 0.324 mA (y = 155.920 um)
   * - west
     - M6
     - 79 and 80
     - 25.50 mA
     - 25.55 mA
     - 0.564 mA (y = 99.472 um)
     - 0.568 mA (y = 98.320 um)
   * - all
     -
     - 2,546 and 2,548
     - 122.42 mA
     - 122.42 mA
     -
     -

An even share would put 0.048 mA on every pin. The largest M6 pin carries
about 12 times that, so the top's joins at the east and west edges must be
sized for the largest pin, not for the average.

4.2 Drop budget
---------------

The static drop limit is 3% of the supply on each rail (21 mV at 0.70 V). The
drop of the chip's grid up to the strap ends adds to the drop inside the
block, so the limit is shared between the two levels. The block's share is
its own 3%, measured from its supply pins with every pin held at the supply.
The top must hold the drop at the strap ends within what is left of the
chip's budget once the block's 3% is taken, on every pin of all four edges.

Run r17's sign-off read 2.85% on ``VDD`` (19.9 mV) and 2.96% on ``VSS``
(20.7 mV) at 85.69 mW, within the block's share, worst at the accumulator
macro ``u_moment.acc_gen[1].u_accum.u_ram`` (77.508, 106.512 um), over the
middle of the die, far from every edge. The block's ``VSS`` drop lies 0.04%
of the supply under its share, so the drop grows over 3% with any power
above sign-off's estimate, which rests in part on the macros' assumed power
(section 9). With r08's grid (a
quarter of M6, a third of the free M7 tracks) the same point read 5.03%
(runs r08 and r09).

5 Reserved M7 tracks
====================

The top owns every M7 track at x = 0.016 + 0.064 i um with i divisible by 3,
over the whole die height, for its feedthroughs. These are 1,206 tracks, from
x = 0.016 um to x = 231.376 um at a pitch of 0.192 um. The block guarantees
that none of its shapes, power included, lies on a reserved track in the GDS
and in the LEF abstract. Its own M7 wires and straps use the two free tracks of
each three, and the top can route over the block only on the reserved tracks.
``make checks`` holds the routed DEF, the GDS and the abstract to this rule,
and found all three clean in run r17.

In run r17, 3 signal nets of the block ran on M7 beside a reserved track, for
16.5 um in all. With a wire of the M7 width (0.032 um) on every reserved
track over the die height, ``make feedthrough-timing`` read setup at +1.4 ps
at the slow corner (0.4 ps less than without the wires) and hold at +6.1 ps
at the fast corner, with the flow's extraction. The target fails on a
negative setup or hold slack with the wires at either corner, and ``make
checks`` runs it. Sign-off, which times the block without the wires, read
+7.8 ps of setup and +5.4 ps of hold.

6 Clocks and port timing
========================

6.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods in the two modes
are given below. Uncertainties are given in the specification (Hasselt-PAQ
Quality Lookahead Engine), section 7.1.

=======  ======  ===========  ============
Clock    Port    Mode func    Mode shift
=======  ======  ===========  ============
clk      clk     1.0 ns       10 ns
hclk     HCLK    2.5 ns       10 ns
=======  ======  ===========  ============

6.2 Port budgets
----------------

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The clock tree must hold the registers on
port paths within 50 ps (5% of the clk period) of that mean at every corner.
An input budget is the latest arrival of an input after that edge, and an
output budget is the time that the top keeps after the output pin before its
own capture edge. The minimum of every budget is 0 ns, so the top holds every
input until that edge and the block changes an output only after it. Sign-off
drives every input with a BUFx4_ASAP7_75t_L and loads every output with 5 fF.

The budgets by interface are given below. Mode shift keeps the functional
budgets of every interface except the scan ports.

.. list-table:: Port budgets (maximum, in ns)
   :header-rows: 1
   :widths: 16 36 8 20 20

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - source stream
     - ``s_src_*``
     - clk
     - 0.400
     - 0.400
   * - trial streams
     - ``s_rec0_*``, ``s_rec1_*``
     - clk
     - 0.500
     - 0.500
   * - offset stream
     - ``m_ofs_*``
     - clk
     - 0.450
     - 0.450
   * - AHB-Lite
     - inputs ``HSEL``, ``HADDR``, ``HTRANS``, ``HWRITE``, ``HSIZE``,
       ``HWDATA``, ``HREADY``, ``HRESETn``, outputs ``HRDATA``,
       ``HREADYOUT``, ``HRESP``, ``irq``
     - hclk
     - 1.000
     - 1.000
   * - scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clk
     - 0.500 in func, 2.000 in shift
     - 0.500 in func, 2.000 in shift
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - hclk
     - 0.500 in func, 2.000 in shift
     - 0.500 in func, 2.000 in shift

``rst_n`` is asynchronous and has no budget. Inside the block its paths to the
synchronizer and its test-mode bypass are bound to one clk period.
``test_mode`` and ``scan_en`` are static in each mode (section 8) and are not
timed.

6.3 Clock latency at the port registers
---------------------------------------

The budgets of section 6.2 count from the mean clock arrival at the block's
registers, so the top needs that latency to place them against the block's
clock pins. The mean arrival at the port registers is given below from run
r17's sign-off clock check. Every port register lay within the 50 ps window
at every corner: on clk at most 35.1 ps from the mean at SS (late, at
``u_solver.u_packer.valid[0]``), 26.7 ps at TT and 22.0 ps at FF; on hclk at
most 7.4 ps.

=======  ======  ========================  =====================
Clock    Corner  Mean register arrival     Source
=======  ======  ========================  =====================
clk      SS      355.5 ps                  run r17, sign-off
clk      TT      263.3 ps                  run r17, sign-off
clk      FF      211.4 ps                  run r17, sign-off
hclk     SS      127.9 ps                  run r17, sign-off
hclk     TT      94.9 ps                   run r17, sign-off
hclk     FF      76.2 ps                   run r17, sign-off
=======  ======  ========================  =====================

Each Liberty model carries the latency of both clocks at its own corner. The
clock pins ``clk`` and ``HCLK`` have timing arcs of type
``min_clock_tree_path`` and ``max_clock_tree_path``, whose values are the
early and late arrival of the clock at the block's registers, and the top's
STA applies them when it reads the model. The mean lies between the two. For
the reference register itself, ``paq_func.sdc`` names it in every port
budget (``-reference_pin`` of ``set_input_delay`` and ``set_output_delay``).
It is the register nearest the mean at every corner, so its clock arrival,
timed on ``paq.v`` with ``paq.spef`` and the libraries of the corner, gives
the mean at that corner.

7 Resets
========

Every flip-flop resets synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset, so the clocks must run during a reset. The two resets are
given below.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 8 40 20 20

   * - Reset
     - Active
     - Assertion and release
     - Minimum length
     - Clocks running
   * - ``rst_n``
     - low
     - asynchronous, through a two-stage synchronizer and a three-stage
       distribution pipeline of clk
     - 32 clk cycles
     - clk, and HCLK for the host side
   * - ``HRESETn``
     - low
     - released synchronously to HCLK, as AHB-Lite requires, and used
       directly as a synchronous reset
     - 16 HCLK cycles
     - HCLK

The 32 clk cycles of ``rst_n`` cover its five stages and three HCLK periods
in which the host side observes the core reset. A core reset alone has the
effects below.

* It clears every stream, the moment, similarity, map ownership, solver,
  summary ring and frame numbering state.
* It clears the committed settings, so every ``tready`` stays low until a
  commit completes after the reset.
* It leaves the host registers as programmed. While the core is in reset,
  reads of ``CORE_STATUS`` and ``SUM_LO`` end with an ERROR response, a commit
  waits, and ``HOST_STATUS[0]`` is set.

A host reset alone has the effects below.

* No AHB-Lite transfer is accepted while ``HRESETn`` is low. An address phase
  in the first cycle after its release is accepted.
* The registers return to their reset values and ``irq`` drops.
* The core keeps processing with the settings that it has.

Each domain's reset state is passed to the other through a synchronizer, so a
reset of either side returns every crossing handshake to idle. Both resets
are defined in the specification (Hasselt-PAQ Quality Lookahead Engine),
section 7.2, and in the Hasselt-PAQ Interface, section 3.

8 Scan
======

Scan is full, in eight chains, each in one clock domain. ``test_mode`` and
``scan_en`` are held low in mode func and high in mode shift, in which both
clocks run at 10 ns. ``scan_en`` is also the test enable of every clock gate,
and ``test_mode`` bypasses the reset synchronizers. The chains of run r17 are
given below.

=============  =================================  =======  ====================
Chain          Ports                              Clock    Length (flip-flops)
=============  =================================  =======  ====================
0 and 3        ``scan_in[k]`` to ``scan_out[k]``  clk      1,910 each
1, 2, 4 to 6   ``scan_in[k]`` to ``scan_out[k]``  clk      1,911 each
7              ``scan_in[7]`` to ``scan_out[7]``  hclk     283
=============  =================================  =======  ====================

The chains hold 13,658 flip-flops in all. The order of every chain and its
inversion parity are in the flow's scan report (``scan_chains.txt``). The
shift simulation of ``make checks`` passed through all eight chains of run
r17's final netlist.

9 Estimates
===========

The map banks (fakeram_256x64) and the accumulators (fakeregfile_64x64) have a
typical Liberty view only. It stands in at every corner, and the arcs of the
macros carry twice the standard derate (0.90 early and 1.10 late, against 0.95
and 1.05 on every other cell and net). The figures below rest on that view and
are estimates:

* setup and hold of every path to or from a macro pin at every corner, in
  sign-off and in the timing models. Run r08's worst hold, -5.63 ps at
  the address input of map bank 2, was such a path; in run r17 no macro
  path is the worst of any mode and corner.
* the power of 85.69 mW (run r17), of which the twelve macros take 66.3 mW:
  44.3 mW from their typical Liberty power tables (2.82 mW for each
  fakeram_256x64, 5.44 mW for each fakeregfile_64x64, from the power
  check's instance report) and an assumed 2.0 mW for each fakeram_256x64
  and 1.5 mW for each fakeregfile_64x64 (22.0 mW) that the power check
  adds. The supply currents of section 4.1 and the drop of section 4.2
  rest on it.

10 Hand-off views
=================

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

The Liberty models and the SPEF are written with a wire on every reserved M7
track, which stands in for the top's feedthroughs. A set without those wires
is kept beside them, named ``paq_*_nofeed.lib`` and ``paq_nofeed.spef``.
The views are listed below with the command and the run that made each.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Contents
     - Made by
   * - ``paq.lef``
     - abstract with the supply pins and the reserved M7 tracks free
     - ``make views``, run r17
   * - ``paq_func_slow.lib``
     - timing model of mode func at SS, with the feedthrough wires
     - ``make views``, run r17
   * - ``paq_func_fast.lib``
     - timing model of mode func at FF, with the feedthrough wires
     - ``make views``, run r17
   * - ``paq_func_typical.lib``
     - timing model of mode func at TT, with the feedthrough wires
     - ``make views``, run r17
   * - ``paq_shift_*.lib``
     - the same three corners for mode shift
     - ``make views``, run r17
   * - ``paq_*_nofeed.lib``
     - the six timing models without the feedthrough wires
     - ``make views``, run r17
   * - ``paq.v``
     - netlist without physical-only cells
     - ``make views``, run r17
   * - ``paq_phys.v``
     - netlist with the physical-only cells (taps and fillers)
     - ``make views``, run r17
   * - ``paq.spef``
     - parasitics of the final layout, with the feedthrough wires
     - ``make views``, run r17
   * - ``paq_nofeed.spef``
     - parasitics of the final layout without the feedthrough wires
     - ``make views``, run r17
   * - ``paq_func.sdc``
     - constraints of mode func, as timed in the models
     - ``make views``, run r17
   * - ``paq_shift.sdc``
     - constraints of mode shift, as timed in the models
     - ``make views``, run r17
   * - ``6_final.gds``
     - layout, with nothing above M7 (no V7, M8, V8 or M9 shape), in
       ``build/flow/results/asap7/paq/base``
     - ``make finish``, run r17

The views come from run r17's final database, the one that sign-off
judged. On it the feedthrough wires added 0.178 pF to the extracted
64.273 pF (``views_spef_feed.rpt`` against ``views_spef_nofeed.rpt``).
``make compare-models`` on run r17's views read the wires' cost in the
models, as the largest table entry of each kind of arc:

==========  ==================  ==================  ==================
Corner      Clock to output     Input setup         Input hold
==========  ==================  ==================  ==================
slow        902.4 ps, +3.2 ps   282.3 ps, -0.3 ps   244.0 ps, +0.9 ps
typical     631.4 ps, +2.3 ps   185.8 ps, -0.2 ps   192.1 ps, +1.2 ps
fast        478.1 ps, +1.7 ps   134.8 ps, -0.1 ps   162.3 ps, +1.1 ps
==========  ==================  ==================  ==================

The figures are those of mode func. Mode shift's models gave the same but
for input hold, whose largest entries are 243.5 ps (+1.9 ps), 188.5 ps
(+1.5 ps) and 158.6 ps (+1.1 ps). The
largest entries lie at the largest slew and load index of each table. On
run r09's staged database the wires had made the worst clock-to-output 1.5
to 2.7 ps longer and the worst input hold constraint 1.0 to 1.8 ps larger.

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
