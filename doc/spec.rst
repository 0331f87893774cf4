.. ----------------------------------------------------------------------------
.. spec.rst : Hasselt-PAQ engine specification
.. ----------------------------------------------------------------------------

=====================================
Hasselt-PAQ Quality Lookahead Engine
=====================================

1 Overview
==========

Hasselt-PAQ is the perceptual quality lookahead engine of a broadcast
encoder. The encoder chip has two encode pipes with one engine each, so the
engine is one hard block (level ``paq``) that is placed twice.

For each frame the engine receives quarter-resolution source luma and two trial
reconstructions of it, coded at QP_a and QP_b. It measures the structural
similarity (SSIM) of every 16x16 block at both QPs and returns one signed QP
offset per block. The offsets are chosen so that every block reaches one common
quality target while the mean offset of the frame stays rate neutral.

The block is closed flat on ASAP7 with seven metal layers (M1 to M7). The core
clock runs at 1.0 GHz at the SS corner (0.63 V, 100 C). The AHB-Lite fabric
clock runs at 400 MHz and is asynchronous to the core clock.

1.1 Units
---------

The engine contains the units below.

==========  =================================================================  =============================
Unit        Function                                                           Memories
==========  =================================================================  =============================
ingest      three stream slaves with two-entry skid buffers, beat join,        none
            framing checks, frame context
moment      per-lane moments, lane adder trees, segment pre-accumulator,        four fakeregfile_64x64
            column read-modify-write
similarity  SSIM at both QPs, masking bias, QP slope, record packing           none
map         eight banks interleaved by block                                   eight fakeram_256x64
solver      eight lanes, lane-sum tree, bisection, target fan-out, packer      none
summary     16-entry ring of 64-bit per-frame summaries                         flip-flops
host        AHB-Lite slave, register file, clock-domain crossings, interrupt   none
==========  =================================================================  =============================

The ingest lane count is the parameter ``LANES`` of module ``paq``, whose
default is the define ``PAQ_LANES``, or 4 where it is not defined. Its legal
values are 4 and 8, because it must divide the eight pixels of a stream beat
and the 16 pixels of a block row. With eight lanes a beat is consumed every
cycle. With four lanes a beat is consumed every second cycle. Release 1.0
(level ``paq``, ``design.json``) has four lanes. The derivative ``paq8`` is
the same RTL with ``PAQ_LANES`` = 8 (``designs/paq8.json``).

The sizes of the units are given below. They were counted by ``make
unit-sizes`` (``flow/scripts/unit_sizes.py``) from the synthesized netlist
of run r17, which has 87,337 standard cells and the twelve macros. Cells with a hierarchical instance name (flip-flops, clock
gates and macros) are assigned to a unit by its prefix (``u_solver``,
``u_map`` and so on). The other cells have generated names, so each is
assigned by the prefix of the net that it drives, else by the unit of most
of the cells that it feeds, else by the unit of its drivers. Cell areas are
those of the SS Liberty views and macro areas those of the LEF. The plan's
estimates (Hasselt-PAQ implementation plan, section 2) were made for eight
lanes.

.. list-table:: Size by unit at LANES = 4 (run r17's synthesis)
   :header-rows: 1
   :widths: 14 20 10 10 12 20 14

   * - Unit
     - Instances
     - Cells
     - Flip-flops
     - Cell area
     - Macro area
     - Plan, cells
   * - ingest
     - ``u_ingest``
     - 4,499
     - 1,003
     - 607.8 um2
     -
     - 1,500
   * - frame queue
     - ``u_frame_queue``
     - 5,068
     - 1,351
     - 714.3 um2
     -
     -
   * - moment
     - ``u_moment``
     - 10,814
     - 1,527
     - 1,425.2 um2
     - 936.3 um2 (four fakeregfile_64x64)
     - 12,000
   * - similarity
     - ``u_similarity``
     - 28,539
     - 6,116
     - 4,076.9 um2
     -
     - 15,000
   * - map
     - ``u_map``
     - 175
     - 0
     - 16.5 um2
     - 5,617.9 um2 (eight fakeram_256x64)
     - 1,500
   * - solver
     - ``u_solver``
     - 33,239
     - 2,308
     - 4,082.1 um2
     -
     - 11,500
   * - summary
     - ``u_summary``
     - 976
     - 848
     - 260.4 um2
     -
     - 2,500
   * - host
     - ``u_host``, ``u_host_core``
     - 4,018
     - 500
     - 465.5 um2
     -
     - 2,000
   * - reset and top level
     - ``u_reset_sync``, ``paq``
     - 9
     - 5
     - 1.6 um2
     -
     -
   * - total
     -
     - 87,337
     - 13,658
     - 11,650.3 um2
     - 6,554.2 um2
     - 46,000

The frame queue holds the tokens and contexts of the frames in flight from
the join to the solver (section 5.2) and is part of ingest. The host row counts both
of its halves, ``u_host`` in the hclk domain and ``u_host_core`` in the clk
domain. On the frozen RTL's netlist, counting the unnamed cells by the cells
that feed them instead moved up to about 2,300 cells between units.

The plan put the block at about 50,000 instances (46,000 cells by unit before
the clock tree and repair). The block has 87,337 standard cells at four
lanes, so the estimate was low by about 37,300 cells and the block is 1.75
times its planned size. Run r01 counted 94,816 cells at eight lanes. The
excess lies in the four units below, 45,400 cells over their estimates.

* solver: 33,239 cells against 11,500. Each of the eight lanes has its own
  24 x 17 slope multiplier (section 3.6).
* similarity: 28,539 cells against 15,000. The three pipelined dividers of
  sections 3.2 and 3.4 took 16,973 of the unit's cells and 4,608 of its
  flip-flops in run r08's count.
* ingest: 9,567 cells with the frame queue against 1,500. The frame queue
  alone takes 5,068 cells, 1,351 of them flip-flops.
* host: 4,018 cells against 2,000.

The moment unit (at half the planned lanes), the map and the summary ring came
in 4,000 cells under theirs. The count is within the size check, which allows
150,000 cells.

The same script gives the table of the frozen RTL before run r12's change
exactly (86,636 cells, run r08's synthesis). The change, a carry-save
contrast denominator in the similarity unit, added 857 cells in all, but
the counts moved in several units (solver +992, frame queue -339, ingest
+103, similarity +103), because synthesis shares and restructures logic
across the flattened hierarchy.

2 Frame format and geometry
===========================

A frame is ``cols`` block columns wide (64 to 1,024 pixels, so ``cols`` is 4 to
64) and ``lines`` lines high. Blocks are numbered in raster order. The frame
has ``rows = ceil(lines / 16)`` block rows and ``blocks = cols * rows`` blocks,
at most 2,048. The last block row holds ``lines - 16 * (rows - 1)`` lines when
``lines`` is not a multiple of 16, and its blocks are partial blocks. A block
of ``h`` lines has ``N = 16 * h`` pixels.

A stream beat carries eight 8-bit pixels of one line, pixel 0 (leftmost) in
bits 7:0. A line is ``2 * cols`` beats. A frame is ``2 * cols * lines`` beats
on each stream.

The settings are legal when all of the following hold. A commit of illegal
settings leaves the core without valid settings (section 7.3).

* 4 <= ``cols`` <= 64 and 1 <= ``lines`` and ``blocks`` <= 2048
* ``ofs_min`` <= ``ofs_max`` (signed)
* ``target_lo`` <= ``target_hi``

3 Arithmetic
============

All arithmetic is on integers. Quality values are in Q2.14 (16,384 is 1.0).
``floor`` rounds toward minus infinity, ``>>>`` is an arithmetic right shift
and ``msb(x)`` is the bit position of the leading one of ``x``
(``msb(0) = 0``).

3.1 Moments
-----------

For every block the moment unit forms the eight sums below over the block's
``N`` pixels, where ``s`` is the source pixel and ``a`` and ``b`` are the pixels
of the QP_a and QP_b trials. The sums are exact.

======  ===============  =====
Sum     Definition       Bits
======  ===============  =====
Ss      sum of s         16
Sa      sum of a         16
Sb      sum of b         16
Sss     sum of s * s     24
Saa     sum of a * a     24
Sbb     sum of b * b     24
Ssa     sum of s * a     24
Ssb     sum of s * b     24
======  ===============  =====

3.2 Structural similarity
-------------------------

The SSIM constants are C1 = 6.5 and C2 = 58.5 (K1 = 0.01 and K2 = 0.03 at 8
bits, rounded to a half so that twice each is an integer). With ``M = N * N``
and, for each trial ``t`` in {a, b}, the sums St, Stt and Sst:

.. code-block:: text

   Lnum_t  = 4 * Ss * St + 13 * M
   Lden_t  = 2 * (Ss * Ss + St * St) + 13 * M
   Cnum_t  = 4 * (N * Sst - Ss * St) + 117 * M              (signed)
   Cden_t  = 2 * (N * Sss - Ss * Ss + N * Stt - St * St) + 117 * M
   l_t     = floor(Lnum_t * 2^15 / Lden_t)                  (0 to 32,768)
   c_t     = sign(Cnum_t) * floor(|Cnum_t| * 2^15 / Cden_t) (-32,768 to 32,768)
   q_t     = (l_t * c_t) >>> 16                             (-16,384 to 16,384)

``c_t`` truncates toward zero. ``q_t`` is the SSIM of the block at trial ``t``
in Q2.14.

3.3 Masking bias
----------------

Busy blocks hide distortion, so their quality target is lowered by a bias that
grows with the source variance:

.. code-block:: text

   V     = N * Sss - Ss * Ss                  (N * N times the variance)
   m     = max(0, msb(V) - msb(M))
   bias  = m * mask_strength                  (13 bits)

3.4 Slope and insensitive blocks
--------------------------------

With ``dq = QP_b - QP_a`` (1 to 255) and the quality drop ``r = q_a - q_b``,
a block is insensitive when ``r <= threshold`` (signed comparison, threshold 0
to 32,767). Equal qualities and a coarser trial that scores better are both
insensitive, so the divisor below is always at least 1.

.. code-block:: text

   slope = floor(dq * 2^16 / r)     sensitive blocks, 0 to 16,711,680 (24 bits)
   slope = 0                        insensitive blocks

``slope`` is the QP increase per unit of quality drop, times 2^16 / 2^14.

3.5 Record
----------

Block ``k`` is written as one 64-bit record to bank ``k mod 8`` at address
``k div 8``.

=======  ===========  ================================================
Bits     Field        Meaning
=======  ===========  ================================================
15:0     q_a          quality at QP_a, Q2.14, signed
39:16    slope        section 3.4
52:40    bias         section 3.3
53       insensitive  section 3.4
54       partial      block of fewer than 16 lines
55       valid        1 for every written record
63:56    zero
=======  ===========  ================================================

3.6 Lane prediction
-------------------

At target ``T`` (15 bits, Q2.14) the offset of a block is predicted from its
record and the frame context. ``base = QP_a - QP_base`` is signed (-255 to
255).

.. code-block:: text

   insensitive:   o = ofs_max
   otherwise:     d = q_a + bias - T                          (signed 17 bits)
                  v = (base * 2^16 + slope * d + 2^15) >>> 16 (round half up)
                  o = min(max(v, ofs_min), ofs_max)
   block index >= blocks:   o = 0

The quality of a block falls as its QP rises, so a higher target gives a lower
or equal offset for every block, and the frame's offset sum falls as the target
rises.

3.7 Bisection and final target
------------------------------

The solver runs twelve passes. Each pass predicts every block at one target and
adds the offsets into the pass sum ``S(t)`` (signed, 20 bits).

.. code-block:: text

   lo = target_lo ; hi = target_hi ; found = 0 ; all_positive = 1
   for pass in 0 .. 11:
       t = (lo + hi) >> 1
       if S(t) >= 0:  best = t ; found = 1 ; lo = t
       else:          hi = t
       if S(t) <= 0:  all_positive = 0

The final target is ``best``, the highest tested target whose offset sum is not
negative, so the frame never spends more than its base rate. Two outcomes have
no rate-neutral target in the range, and the frame is then sent as all-zero
offsets with a flag in its summary:

* no-fit low: every sum is negative (``found = 0``)
* no-fit high: every sum is positive (``all_positive = 1``)

Otherwise the output pass predicts every block at ``best`` and sends the
offsets.

4 Frame timing
==============

4.1 Ingest
----------

A beat advances when all three skid buffers hold one. The moment unit forms
the eight products of each lane's pixels, adds them over the lanes, and
pre-accumulates the ``16 / LANES`` cycles of one block row segment (16
pixels). The segment is then added into the column accumulator entry of its
block column. The first line of a block row writes the entry instead of adding
to it. A column is revisited after ``cols`` segments, which is at least eight
cycles, and the read-modify-write takes four.

On the last line of a block row each read-modify-write result is final and is
passed to the similarity unit, one block every ``16 / LANES`` cycles. The
similarity unit has the same initiation interval and writes one record per
block.

Ingest of a 960x540 frame takes ``2 * 60 * 540 = 64,800`` beats, one beat a
cycle at eight lanes and one every second cycle at four, with all sources
valid and a free map. A frame that needs no error frame ahead of it, has
more than one line and a clean first beat takes that beat in the cycle in
which the join finds the three starts of frame, so frames sent back to back
follow each other without a lost cycle. Any other frame passes through a
start state first, which costs two cycles and one more for each error frame
sent ahead of it. Measured at the input ports, from the first accepted beat
to the last, ingest takes 129,598 cycles at four lanes and 64,800 at eight
(run r17), since the skid buffers accept the first beats ahead of the
join.

4.2 Solve
---------

The solver starts in the cycle after the frame's last record is written. Each
pass reads addresses 0 to ``ceil(blocks / 8) - 1`` in all eight banks at once,
one address a cycle. Lane ``i`` predicts block ``8 * address + i``. The
lane-sum tree adds the eight offsets and the pass accumulator adds them over
the pass. The target loop is fixed at the stages below, eight cycles from the
last read of one pass to the first read of the next.

=====  ========================================================================
Edge   Stage
=====  ========================================================================
0      last map read of the pass issues
1      read data registered in the lane
2      target difference ``d``
3, 4   multiply by the slope, two stages
5      add the base, round, clamp
6      lane-sum tree root
7      pass accumulator
8      bisection step, new target in the central register, first read issues
9      new target registered in every lane
=====  ========================================================================

The first read of a pass issues one cycle before the new target reaches the
lanes, because reads do not depend on the target. An output pass follows the
twelve bisection passes. It reads the map once more and sends eight offsets per
beat. A pass of ``n`` addresses takes ``n + 7`` cycles, because the next
pass's first read issues eight edges after the last read of the one before. At
2,040 blocks a solve takes ``12 * (255 + 7) + 255`` cycles plus the output
pipeline, start and drain, about 3,410 cycles, against the limit of 3,500 with
the output sink always ready. The bench measures 3,476 cycles at 2,040 blocks
and 3,489 at 2,048 blocks (a 1,024x512 frame, the largest), from the last
input beat, so its figures include the moment and similarity pipelines
ahead of the solver. At eight lanes the same figures are 3,474 and 3,487.

4.3 Map hand-over
-----------------

The map is the only storage shared between frames. A frame owns the map from
its first record write until its last offset beat is accepted on ``m_ofs``.
The next frame's first record write waits until then, so a stalled output never
sees its records overwritten and the solver never starts a frame while it still
holds beats of the one before. The wait is enforced at the join: the first beat
of the line that completes the first block row of a frame (line
``min(15, lines - 1)``) is joined only when the map is free (each skid buffer
can already hold it and the beat after it) and no earlier frame still has
records in flight. Every ``tready`` is low while the join
waits. Later block rows never wait.

At 960x540 and eight lanes the next frame's first block row completes about
1,800 cycles after its first beat, while the solve of the frame before ends
about 3,470 cycles after its last beat. The inputs therefore stall for about
1,670 cycles per frame, and a sustained frame takes 66,473 cycles from the
last beat of the frame before (bench at eight lanes). At four lanes the
first block row completes about 3,840 cycles after the first beat, after the
solve of the frame before, so the join never waits and a sustained frame
takes 129,600 cycles, the ingest time (run r17).

5 Streams
=========

5.1 Input streams
-----------------

The three input streams ``s_src``, ``s_rec0`` (trial at QP_a) and ``s_rec1``
(trial at QP_b) are AXI4-Stream slaves. Their sideband fields are listed below.

===========  ============================================================
Field        Meaning
===========  ============================================================
tlast        last beat of a line
tuser[0]     first beat of a frame (start of frame)
tuser[4:1]   frame number modulo 16, on every beat
tuser[12:5]  the stream's QP on the first beat of a frame (QP_base on
             s_src, QP_a on s_rec0, QP_b on s_rec1), ignored elsewhere
===========  ============================================================

Every ``tready`` comes from a flip-flop. It is low while the core is in reset,
while the core has no valid settings (also in mid-frame, and the frame then
resumes with its own context after the next legal commit), while the join
waits for the map, and while the frame queue, which holds up to 16 frames
waiting for the solver, is full.
A skid buffer accepts a beat when it has a free entry.

5.2 Frame context
-----------------

The settings (geometry, threshold, clamps, target range and masking strength)
and the three QPs are copied into a frame context when a frame's first beat
is joined. The context travels with the frame through the moment and
similarity units, and the solver takes its own copy when the frame's solve
starts. A commit therefore takes effect at the next start of frame, and a frame
being solved never sees the next frame's settings.

5.3 Framing
-----------

The join checks every joined beat against the frame context. A frame is
broken by any of the following, and the sticky framing-error bit is set:

* a start-of-frame beat on any stream before the configured line count is
  complete (the start-of-frame beat is kept as the start of the next frame)
* ``tlast`` on a beat other than the last of a line, or missing on the last
* QP_b not above QP_a on the first beat

A broken frame is ended at once. Each stream discards its beats up to its next
start-of-frame beat, and the frame is answered in order by an error frame:
``ceil(blocks / 8)`` beats of all-zero offsets with ``tuser[1]`` set, and a
summary with its error bit set.

Between frames the join waits for a start-of-frame beat at the head of every
stream. A head beat that is not a start of frame is discarded (and sets the
sticky bit). When all three heads are starts of frame, their frame numbers are
compared. Frame number ``x`` is ahead of ``y`` when ``(x - y) mod 16`` is 1 to
7. The rule assumes that the streams are fewer than eight frames apart. Heads
exactly eight apart are not allowed, and the outcome is then free. Each stream whose number some other stream is ahead of discards its
start-of-frame beat and the rest of that frame, and the others keep theirs.
This repeats until the three numbers are equal, and the frame then starts. A
mismatch sets the sticky bit.

When a frame starts, every frame number between the last frame answered and
the new one is answered first by one error frame, in order, with the geometry
of the settings in force. The numbers between are counted upward modulo 16
from the last frame answered, so a frame three behind it follows twelve error
frames, and a frame with the same number none. After a core reset no frame has been answered, and
no error frame is sent for the first frame that starts.

5.4 Offset stream
-----------------

``m_ofs`` is an AXI4-Stream master. Beat ``j`` of a frame carries the offsets
of blocks ``8 * j`` to ``8 * j + 7``, block ``8 * j + i`` in bits
``8 * i + 7`` to ``8 * i`` as a signed byte. Lanes past the last block carry
zero. A frame has ``ceil(blocks / 8)`` beats. Once ``tvalid`` is high, the beat
is held until ``tready`` is high.

============  ===============================================
Field         Meaning
============  ===============================================
tlast         last beat of a frame
tuser[0]      first beat of a frame
tuser[1]      error frame (framing error or skipped frame)
tuser[5:2]    frame number
============  ===============================================

6 Summary ring
==============

When a frame's last offset beat is accepted, a 64-bit summary is written to
entry ``frame number`` of a 16-entry ring, and a frame-done event goes to the
host.

=======  ============  ==============================================
Bits     Field         Meaning
=======  ============  ==============================================
3:0      frame         frame number
4        error         error frame
5        nofit_low     every sum negative
6        nofit_high    every sum positive
7        zero
22:8     target        final target (0 for no-fit and error frames)
34:23    blocks        block count
54:35    sum           offset sum sent (signed)
63:55    zero
=======  ============  ==============================================

7 Clocks, resets and crossings
==============================

7.1 Clocks
----------

The two clocks are asynchronous to each other.

=======  ======  ============  =============  ====================
Clock    Port    Period func   Period shift   Uncertainty (setup)
=======  ======  ============  =============  ====================
clk      clk     1.0 ns        10 ns          30 ps
hclk     HCLK    2.5 ns        10 ns          75 ps
=======  ======  ============  =============  ====================

Hold uncertainty is 8 ps on both clocks.

7.2 Resets
----------

Flip-flops have synchronous resets, because no ASAP7 scan flip-flop has an
asynchronous reset.

The core reset ``rst_n`` is asynchronous and active low. It passes a two-stage
synchronizer and a three-stage distribution pipeline. It must be held low for
at least 32 ``clk`` cycles, which covers those five stages and three ``HCLK``
periods for the host side to observe it. A core reset alone:

* clears every stream, the moment, similarity, map ownership, solver, summary
  ring and frame numbering state
* clears the committed settings, so every ``tready`` stays low until a commit
  completes after the reset
* leaves the host registers as programmed. Host reads of core status and
  summaries end with an ERROR response while the core is in reset, and a
  commit waits until the core is out of reset

``HRESETn`` is released synchronously to ``HCLK`` by the fabric, as AHB-Lite
requires, so the host flip-flops use it directly as a synchronous reset. An
address phase in the first cycle after its release is accepted. It must be held
low for at least 16 ``HCLK`` cycles. A host reset alone returns the registers
to their reset values and drops any interrupt, and the core keeps processing
with the settings it has.

7.3 Crossings
-------------

Every crossing is a four-phase request and acknowledge handshake on levels,
with each level passing a two-stage synchronizer. A domain in reset holds its
request and acknowledge low, so a reset of either side returns the handshake
to idle without a false event. Data that crosses is held in registers without
reset, stable from the request until the acknowledge.

==================  ==========  ===============================================
Crossing            Direction   Data
==================  ==========  ===============================================
settings commit     host->core  the staged settings
status read         host->core  request, then core status back
summary read        host->core  entry index, then the 64-bit entry back
frame done          core->host  frame number
reset state         both        each domain's reset, synchronized
==================  ==========  ===============================================

A commit copies the staged settings into the crossing registers when it
starts and raises the request. It starts at once, or, for a commit that is
held or written during a core reset, when the one before completes or the
core leaves reset. The core takes the settings, checks them (section 2), sets or
clears its settings-valid bit, and acknowledges. A commit written while one is
in flight is held and starts when the first completes. A commit cut by a host
reset reaches the core whole or not at all. A summary or status read holds
``HREADYOUT`` low until the core answers.

8 Modes and test
================

=======  ===========  =========  ==========================
Mode     test_mode    scan_en    Clocks
=======  ===========  =========  ==========================
func     0            0          clk 1.0 ns, hclk 2.5 ns
shift    1            1          both 10 ns
=======  ===========  =========  ==========================

Scan is full, in eight chains ``scan_in[7:0]`` to ``scan_out[7:0]``, each in
one clock domain. In ``test_mode`` the reset synchronizers are bypassed. Every
clock gate is an ICGx1 cell behind ``paq_clock_gate``, with its test enable on
``scan_en``. Clock gates cover the moment pipeline, the similarity unit, the
solver lanes, the summary ring and the register file.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle whose width is 1.25 times its height. The core is
sized at the first placement to a utilization of 46%:

.. code-block:: text

   core area = (cell area + scan flip-flop growth + port buffers + taps
                + macro area) / 0.46

The flow computes it from the synthesized netlist, with the growth of every
flip-flop into its scan twin, one buffer per port and the taps counted
before placement. The core sits 1.08 um (four rows) inside the die on every
side. At LANES = 4 the figures below came from run r02 of the run table.

==========================  ===============
Item                        Value
==========================  ===============
cell area                   11,611 um2
scan flip-flop growth       993 um2
port buffers and taps       149 um2
macro area                  6,554 um2
core                        229.284 x 183.060 um
die                         231.525 x 185.220 um
==========================  ===============

The outline is fixed at RTL freeze.

9.2 Placement of units
----------------------

The layout follows the data flow from west to east. The input streams enter
on the west edge, where the ingest and the moment lanes are placed. The four
accumulator macros stand in one column about a third of the way in, mirrored
so that their pins face east toward the read-modify-write logic and the
similarity unit. The macros' pins lie on the M4 track grid only where a
macro's origin is on the 48 nm grid, and the 28 um macro height is not a
multiple of it, so the column stacks the macros at a pitch of 28.032 um,
with 32 nm between them. The eight map banks stand in two rows of four, flush with
the north and south core edges and the east core edge. The banks of each pair
face a 20 um channel that holds their solver lanes, and back-to-back banks
abut. The solver's lane-sum tree, bisection and output packer sit between the
bank rows, next to the offset stream on the east edge. AHB-Lite enters on the
north edge and the test ports on the south edge.

9.3 Power grid and the M7 reservation
-------------------------------------

M1 and M2 carry the followpins, M5 and M7 the vertical straps and M6 the
horizontal straps. The top owns every M7 track at x = 0.016 + 0.064 i um with
i divisible by 3, so every M7 strap is a single-track wire on a free track.
The supply pins are the strap ends on the die edges: M7 on the north and
south edges, M6 on the east and west edges. The sign-off drop analysis is fed
at exactly those points.

The grid is sized for the measured power. Sign-off measured 85.8 mW at the
typical corner on run r08 (0.70 V), which is 122.6 mA on each rail, against
about 67 mA in the first estimate. Run r08's grid, with a quarter of M6 and a
third of the free M7 tracks, dropped 35.2 mV (5.03%) at the accumulator
column, so the grid's resistance from the die edges to the middle of the die
had to fall to well under 0.6 of that one's to meet 21 mV (3%).

The grid trials of run r09 compared grids at placement with the flow's own
drop analysis (``make ir-drop``), fed at the supply pins as sign-off feeds
it. The table below gives the highest drop of the broad dome over the middle
of the die, relative to run r08's grid. Each M7 strap is already a single
track, so M7 can only gain by using more of the free tracks.

=====================================================  ==============
Grid                                                   Dome, relative
=====================================================  ==============
r08: M5 a fifth, M6 a quarter, M7 a third of the free  1.00
every free M7 track, M6 half                           0.52
every free M7 track, M6 60%                            0.50
every free M7 track, M6 half, M5 two fifths            0.47
=====================================================  ==============

Doubling M5 gains a tenth and takes two fifths of the vertical signal layer
that the bank read buses need, and a denser M6 gains little more, so run r10
used every free M7 track and half of M6, in 0.288 um straps at 1.152 um. The
flow's analysis gave 205 mW at a global toggle rate of 0.1 (2.4 times
sign-off's power) and read r08's grid at 97 mV, 2.76 times sign-off's drop,
so per unit of power it reads about 15% more drop than sign-off. With every
free M7 track carrying supply, no signal routes on M7 over the core.

Run r10's detailed router did not converge over the accumulator column: the
M6 straps left signal channels of only 0.288 um between them there. The grid
trials of run r11 (same procedure, timing-driven global placement; VDD's
dome, relative to r08's grid in the same trial) kept the M6 share and changed
the straps' shape:

==========================================================  ==============
Grid                                                        Dome, relative
==========================================================  ==============
r08                                                         1.00
r10: every free M7 track, M6 half in 0.288 um at 1.152 um   0.54
every free M7 track, M6 in r08's 0.288 um at 2.304 um       0.74
the same, M5 two fifths                                     0.67
the same, the macro grids' M5 two fifths                    0.72
every free M7 track, M6 0.416 um at 2.304 um                0.64
every free M7 track, M6 0.544 um at 2.304 um                0.56
==========================================================  ==============

M6 carries the current in from the east and west edges, and only its share
moves the dome; M5 and the macro grids gain little. The grid therefore keeps
about half of M6 in 0.544 um straps (a width of M6's width table) at r08's
pitch: as many straps and M5 crossings as r08, with signal channels of
0.608 um. Scaled by r08's sign-off figures, it should drop about 20 mV
(2.8%) on VDD; on VSS its dome read 0.59 of r08's (r10's grid 0.56), which
scales to 3.0%, on the limit. Sign-off read 2.85% on VDD and 2.96% on VSS on
run r11's final database, at 85.83 mW, and the same on run r12's, at
85.77 mW.

==========  ========  ==============================
Layer       Width     Pitch of a VDD and VSS pair
==========  ========  ==============================
M5          0.216 um  2.160 um
M6          0.544 um  2.304 um
M7          0.032 um  0.192 um
==========  ========  ==============================

9.4 Clock trees
---------------

Each clock gets one tree, built by the tree builder from LVT buffers
(BUFx12, BUFx8 and BUFx4). Clock nets route on M4 to M7, and the root nets
keep the tree builder's default non-default rule of double spacing. The tree
is sized with the resistance and capacitance of M5, on which most of it runs,
in place of the platform's default clock wire estimate, which is that of the
thin lower layers. Clock gates sit at the head of their branches, and the
tree builder balances gated and free branches together.

The twelve macros are not sinks of the tree builder, because it would put
them on a tree of their own, clocked well ahead of the registers that they
exchange data with. Their clock pins are taken off before the tree. After
it, each pin gets a BUFx12 of its own beside the pin. It is fed from one of
the nets that feed the leaf buffers of the registers that shared the macro's
clock: the one whose driver is nearest the pin, among those that have no
macro buffer yet. A macro clock pin (25 fF) loads as much as fifty
register clock pins, so it is kept off the leaf nets.

The registers on port paths must lie within 5% of the period (50 ps) of
their clock's mean arrival at every corner, and the clock-pin slew must be
at most 60 ps at the typical corner. After the macro buffers, each port
register more than 35 ps from the mean at either corner, with placement
parasitics, gets a BUFx4 leaf buffer of its own beside it. A register joins
a port buffer of its clock root within 30 um if that buffer has fewer than
eight registers (a leaf buffer of the tree drives 9 to 12). A new buffer is
fed from the feed net of the nearest leaf buffer whose registers arrive
within 10 ps of the mean. That feed net
must hang from the same clock root as the register's own leaf (the first
cell above the leaf that is not a buffer or inverter, that is the same clock
gate, or the clock port), since a move across gates changes the register's
enable: run r07 moved 36 solver registers across gates, and sign-off's
equivalence check and gate-level simulation failed on them. A feed net takes
at most three such buffers, none further than 50 um from its leaf buffer,
because each buffer's input wire slows every leaf under that feed: run r09
hung 15 on one feed with wires of 66 to 105 um, and sign-off then read the
solver's port registers up to 103.9 ps late. Moving a register itself onto a
far leaf net, as run r08 did, left 30 clock pins of that net at 141 ps of
slew. A late register with no on-time leaf buffer within the bound gets a
buffer fed one level above its own leaf buffer, from the input net of the
tree buffer that drives the leaf buffer's feed, which skips one stage of the
tree, under the same bounds. Where that tree buffer lies 50 to 120 um from
the register, the new buffer, a BUFx8, stands beside the tree buffer, where
the upper net already runs, and drives the long wire to the registers
itself; it adds only its input pin to the upper net, and an upper net takes
at most four. The registers furthest from the mean are served first. A
register with none of these stays on its own leaf. Run r11's tree stage found
39 port registers of the solver over 35 ps (up to 54.4 ps among those that
moved) and moved 24 of them; sign-off then read the eight packer valid
registers, which had not moved, 61.2 ps after the mean at SS. A tree-stage
trial of the present rules on r11's placement moved all 39; the port probe
(``flow/scripts/port_probe.tcl``) read those eight at about 90 ps from the
mean before and at under 20 ps after, with every port register within 35 ps,
and setup after the tree unchanged (-42.2 ps against -42.0 ps). In run r12,
on its own placement, 12 port registers lay over 35 ps after the tree and
all 12 moved, two of them onto buffers beside the upper tree buffer;
sign-off then read every port register of clk within 36.4 ps of the mean
at SS and the clock-pin slew at 49.2 ps at TT.
The constraints are then
read again, so that the port budgets count from the registers' mean clock
arrival with the built tree.

The table below gives the clock arrival at the register and macro clock pins
in the trial run r04 after the tree, with placement parasitics.

==========  ======  =========  =========  =========
Clock       Corner  Minimum    Mean       Maximum
==========  ======  =========  =========  =========
clk         slow    406.9 ps   440.1 ps   620.6 ps
clk         fast    251.0 ps   284.5 ps   435.6 ps
hclk        slow    131.7 ps   139.0 ps   147.8 ps
hclk        fast    78.9 ps    83.4 ps    87.3 ps
==========  ======  =========  =========  =========

The late end of clk is a branch of the free registers between the map bank
rows (up to 572.8 ps at the slow corner), and six of the eight map banks are
clocked from it (up to 620.6 ps). Timing repair covers the skew with hold buffers on the bank
inputs, and the branch is to be rebalanced in closure.

9.5 Timing ECO
--------------

The last slew, setup and hold misses after detailed routing are mended on the
routed database by swapping cells between their LVT and SLVT flavours, which
share footprint and pin shapes in the kit, so that no cell moves and no wire
changes. The stage times the block with the flow's own extraction read at
both corners. The driver of each input pin over 300 ps of slew becomes SLVT
(the kit's limit is 320 ps), kept only if no pin of its net gets a slower
slew at either corner, since on run r08 a swap made for the slow corner left
18 pins at 331.6 ps at the fast one; every LVT cell on a path under 2 ps of setup
slack becomes SLVT, the capture register included; on a path under 6 ps of
hold slack the SLVT cell nearest the endpoint that keeps 22 ps of setup slack
becomes LVT, one cell a path a round. Where a path under the setup margin
has no LVT cell left, the leaf clock buffer of its launching register becomes
SLVT (an earlier launch) or that of its capturing register LVT (a later
capture); each such swap moves every register of the leaf, so the block is
timed again and the swap is kept only if the worst setup slack rises and the
worst hold slack stays at or above the lower of its old value and the hold
margin. Where a macro input still misses hold, the macro's own clock buffer
becomes SLVT, so that the macro is clocked earlier, kept only if that input
gains, the worst hold slack does not fall and setup holds. The stage's
session only chooses the swaps: its extraction rewrites the routed wires in
the database it holds (on run r08 the router's patch rectangles were lost,
and sign-off's lvs found 12 wire ends missing from the GDS), so a second
session makes the listed swaps on the router's own database.

The margins follow the measured difference between the flow's timing and
sign-off's, given below for the worst endpoint of each run.

======  ==================  ==================  ==================  ==================
Run     Setup, flow         Setup, sign-off     Hold FF, flow       Hold FF, sign-off
======  ==================  ==================  ==================  ==================
r07     1.6 ps worse        reference           1.9 ps better       reference
r08     -0.36 ps            +1.70 ps            -5.69 ps            -5.63 ps
r09     -20.91 ps           -17.21 ps           -10.42 ps           -9.61 ps
r12     +11.7 ps            +13.9 ps            +5.8 ps             +3.9 ps
r17     +1.8 ps             +7.8 ps             +6.1 ps             +5.4 ps
======  ==================  ==================  ==================  ==================

The flow's extraction reads setup 1.6 to 6.0 ps worse than sign-off, so the
ECO's 2 ps setup margin leaves sign-off at or above the flow's figure. Hold at
the fast corner agrees within 1.9 ps either way, which the 6 ps hold margin
covers. Run r12's figures (the flow's on the final database, from ``make
feedthrough-timing`` without the wires) lie in the same range: setup 2.2 ps
worse in the flow, hold 1.9 ps better. The larger gap lies between global route and the routed block: with
10 ps of hold margin at global route, run r08's bank inputs fell to -7.1 ps
after detailed routing and run r09's worst register pair to -10.4 ps, a loss of
17 to 20 ps. The macro inputs therefore carry 15 ps of extra hold margin in
the repairs after the tree and after global route (``macro_hold.tcl``), and
run r09 met hold at every macro input; the register pairs have no such
margin in the repairs.

A register pair with no data cell between them has nothing that a flavour
swap can slow. A second ECO stage (``eco_hold.tcl``) therefore puts delay
buffers (BUFx2, LVT) in front of every endpoint that still misses hold by the
6 ps margin at either corner after the swaps, up to four in a chain, each
kept only if the endpoint's setup slack stays at or above the 2 ps margin. It
times the block with the swap stage's extraction, removes the fill cells,
legalizes the new cells with every other cell locked, takes the wires off the
nets whose pins changed, and routes them again with the global router's
incremental mode and the detailed router, then places the fill cells again.
On run r09's staged database it put 45 buffers at 39 endpoints; the detailed
router needed five passes (293 violations in the first, none after the
fifth), and sign-off then read hold at +5.0 ps at FF in both modes, where it
had read -9.6 ps, with setup, lvs and routing unchanged (run r11's side
trial). On run r11's own routed database it put 19 buffers at 18 endpoints;
the router stopped once with DRT-1231 (no access point for a scan enable pin
7 um from the nearest new buffer), so the stage takes the wires off the net of each
pin that the router names and runs it again. The second run stopped at its
30th pass with 90 markers of the router's own rules, mostly the double
spacing of clock nets from the supply rails on M1 and M2, which sign-off's
routing check does not hold clock nets to. Sign-off then read hold at
+3.1 ps at every mode and corner, with lvs, routing and the sampled DRC
windows clean. In run r12, within ``make flow``, it put 21 buffers at 21
endpoints; the router needed four passes (234, 210, 210 and no violation)
and did not stop on a pin, and sign-off read hold at +3.9 ps at FF. In run
r17 it put 6 buffers at 5 endpoints; the router stopped once with DRT-1231
on a scan enable pin and ended its 30th pass with 217 markers, all of the
clock nets' double spacing from the rails on M1 and M2. Sign-off's routing
check passed, and hold read +5.4 ps at FF.
Placement-based repair with a complete new detailed route was tried
first and dropped: on runs r06 and r07 the router routed every net again over
the existing wires, and counted about two million violations in its first
pass.

10 Derivative paq8
==================

The derivative ``paq8`` is the same RTL with eight ingest lanes
(``PAQ_LANES`` = 8). Its design description is ``designs/paq8.json``, which
sets the define for the RTL and for the bench. Its top module is ``paq``,
and its ports, clocks, modes, port budgets, memories, pin edges and grid
rules are those of ``paq``.

The bench runs at both lane counts from the same source. Its figures on the
RTL are given below, from the bench check of run r17 at four lanes and from
``signoff run signoff/paq.toml --only design,bench -D
design=designs/paq8.json`` at eight (run r17 record). Every run of the bench
passes at both. At eight lanes the bench also reaches 99.66% of the lines
and 99.69% of the branches and catches 30 of 30 and 17 of 20 mutants, as at
four (run r17 record).

======================  ==========  ==========  ===================================
Figure                  4 lanes     8 lanes     Limit
======================  ==========  ==========  ===================================
ingest_cycles           129,598     64,800      518,400 lane-cycles
solve_cycles            3,476       3,474       3,500
frame_cycles            129,599     66,473
sustained_cycles        129,600     66,473      ingest time plus 3,500
largest_solve_cycles    3,489       3,487       3,500
======================  ==========  ==========  ===================================

The derivative has no sign-off configuration, so these goals are judged at
eight lanes by the bench alone, which fails a frame whose ingest exceeds one
pixel per lane per cycle.
