.. ----------------------------------------------------------------------------
.. verification.rst : Hasselt-PAQ testbench and test plan
.. ----------------------------------------------------------------------------

=============================
Hasselt-PAQ Verification
=============================

1 Testbench
===========

The top-level testbench ``paq_tb`` is written from the Hasselt-PAQ Quality
Lookahead Engine specification and the Hasselt-PAQ Interface, without
reference to the RTL. It instantiates ``paq`` once as ``dut`` with its
default ``LANES`` and sees only its ports. The lane count is known to the
bench through the define ``PAQ_LANES`` (default 8), which is printed as a
figure and used for nothing else.

The bench contains the parts below.

================  ===========================================================
Part              Function
================  ===========================================================
stream drivers    one process per input stream, each with its own queue of
                  frames, so that the streams can be staggered, gapped,
                  held at a beat or cut short independently
offset checker    compares every accepted ``m_ofs`` beat (``tdata``,
                  ``tuser``, ``tlast``) with the next expected frame and keeps
                  a copy of the 16 summary entries
ready generator   drives ``m_ofs_tready`` high, random or low
AHB-Lite master   single and overlapped transfers, wait states, ERROR
                  responses and transfers cut by ``HRESETn``
protocol checks   ``m_ofs`` held while stalled, ``tready`` low in reset and
                  without settings, AHB-Lite responses
watchdog          ends a run with BENCH FAIL after a limit of ``clk`` cycles
================  ===========================================================

The first failed check prints its time, what was expected and what was seen,
then ``BENCH FAIL``, and ends the run. A run that completes prints
``FIGURE cycles N`` and ``BENCH PASS`` as its last line.

1.1 Timing of the bench
-----------------------

Every bench input changes at the falling edge of its clock and every output
is sampled a quarter period later. The bench therefore never races the rising
edge at which the design samples, in RTL and in netlist simulation alike.
Verilator runs a nonblocking assignment in an initial block as a blocking
one, so driving right after the rising edge would not be safe. The ``clk``
period comes from ``+period_ns``, and the ``HCLK`` period is 2.5 ns unless
``+hclk_ns`` is given. The phase of ``HCLK`` against ``clk`` is drawn from
``+seed``. The testmode run sets both periods to 10 ns while it is in shift
mode, as the specification's table of modes gives, and restores them after.

1.2 Pixel pattern
-----------------

The drivers compute every pixel from the frame's seed ``S``, so that no pixel
data is stored. All arithmetic is on unsigned 32-bit words, ``x`` is the
pixel column and ``y`` the line, both from 0 at the top left.

.. code-block:: text

   hash32(v): v ^= v >> 16; v *= 0x045d9f3b; v ^= v >> 16; v *= 0x045d9f3b; v ^= v >> 16

   kind  = hash32(S * 65536 + (y >> 4) * 64 + (x >> 4)) & 7
   base  = hash32(S * 65536 + (y >> 4) * 64 + (x >> 4) + 0x10000000) & 255
   amp   = [0, 2, 8, 24, 48, 96, 0, 160][kind]
   n     = hash32(((S * 2048 + y) * 1024 + x) ^ 0x5a5a5a5a)
   src   = clamp(base + (((n & 255) * amp) >> 8) - (amp >> 1), 0, 255)
   e0    = [1, 2, 3, 6][kind & 3]          e1 = 3 * e0
   rec0  = clamp(src + (((hash32(n ^ 0x13579bdf) & 255) * (2 * e0 + 1)) >> 8) - e0, 0, 255)
   rec1  = clamp(src + (((hash32(n ^ 0x2468ace0) & 255) * (2 * e1 + 1)) >> 8) - e1, 0, 255)
   kind 6: rec0 = rec1 = src               kind 7: rec1 = src

Seeds 60000 to 60099 give flat frames in which every pixel of all three
streams is ``(S - 60000) * 2``. Seeds 61000 to 61099 give inverted trials
(``rec0 = rec1 = 255 - src``). Note that such a frame has identical trials,
so every block is insensitive and takes ``ofs_max``. The no-fit low case is
therefore made with a negative clamp range instead.

On beats other than the first of a frame the QP field ``tuser[12:5]`` carries
random values, because the specification has it ignored there.

1.3 Frame list and expected results
-----------------------------------

Every intact frame that a run checks is a line of the frame list
``tests/cases/frames.lst``, with the fields below. The same entry is sent
several times where only its frame number changes.

``id seed cols lines qp_base qp_a qp_b thresh ofs_min ofs_max target_lo target_hi mask``

The reference model writes ``tests/cases/expected.hex`` from this list, 260
64-bit words for each entry: the offset beats (words 0 to 255), the summary
entry with a frame number of zero (256), the beat count (257) and the final
target (258). The bench reads both files at the start of every run and fails
if an entry's beat count or block count does not match the list, or if data
follows its last beat. A frame that a run breaks on purpose is not listed,
since it is answered by an error frame of known content.

An error frame is expected as ``ceil(blocks / 8)`` all-zero beats with
``tuser[1]`` set and a summary with the error bit, its frame number, its
block count and every other field zero.

Entries 36 and 37 (seeds 1098 and 109) were picked with the model from the
4x32 frames of seeds 100 to 1099. Each has a dark block (mean level 16 and
23) whose luminance ``l_b`` is 32,766. A value one higher changes the
offsets of seed 1098 and the final target of seed 109. In most other seeds a
luminance off by one in its last bit is lost in the rounding of ``q_t`` or
of the offset.

Entry 42 (seed 94, 8x32, targets 8,192 to 16,384) was picked with the model
from the frames of seeds 90 to 96. It fits, with a final target of 16,274,
although its last pass sums +1: pass 6 summed -10, so not every pass was
positive, and the frame is not a no-fit at the high end. No other entry ends its
passes on a positive sum after a negative one.

2 Runs
======

The runs are listed below with what each covers and the design-review
finding that it answers. The numbers in the frame column are entries of the
frame list. The reset run is made with seeds 1 and 2, so that twelve runs
are made in all.

===========================  ==========  =================================================  =========
Run (plusargs)               Frames      Covers                                             Finding
===========================  ==========  =================================================  =========
``+test=workload``           0, 1        two back-to-back 960x540 frames with all sources   R6, D2
                                         valid and ``m_ofs_tready`` high, the partial last
                                         block row (540 lines), the five figures; fails
                                         when a frame with a free map (both at four
                                         lanes, the first at eight) takes more than
                                         64,800 * 8 / ``LANES`` cycles of ingest
``+test=context``            2 to 5, 3   back-to-back frames whose QPs, clamps, threshold,  R1
                                         target range, mask and geometry all differ, a
                                         commit during each solve, a second commit held
                                         behind the first; two commits in back-to-back
                                         transfers, with COMMIT read as in flight and
                                         held by the two reads that follow them; a
                                         stalled output holding the next frame at its
                                         first block row
``+test=realign``            6 to 14     core reset with the source at beat 1 of frame 3,   R2
                                         rec0 at its first beat and rec1 at the last beat
                                         of frame 2; a start of frame lost on rec1; frame
                                         numbers skipped, also across the wrap (11 to 0);
                                         the error frames and the sticky bit; 16 short
                                         frames back to back, each followed at once by two
                                         skipped numbers, so that every frame number is
                                         once an intact frame queued next to error frames
``+test=resets +seed=N``     13, 14, 15  a power-up from the start state with ``rst_n``     R3, R4
                                         held for its minimum and then ``HRESETn`` for
                                         its own (odd seeds), or the reverse (even
                                         seeds), where the other runs hold both from
                                         time zero, each for its minimum; each reset
                                         alone and both together at the minimum
                                         length, at 16 delays of one ``clk`` cycle into
                                         each of the commit, status read, summary read and
                                         frame done crossings (40 cycles apart into a
                                         frame's ingest), in an order and phase drawn from
                                         the seed; a write and a read in the first cycle
                                         after ``HRESETn``; a beat offered in the first
                                         cycle after ``rst_n``; ERROR for CORE_STATUS and
                                         SUM_LO in reset; a commit held over a core reset;
                                         settings cleared by a core reset and kept over a
                                         host reset
``+test=sensitivity``        16 to 19,   flat frames, identical trials, coarser trial       R5
                             36, 37      scoring better, threshold 0, masking bias; dark
                                         blocks whose offsets and final target change with
                                         the last bit of the luminance
``+test=geometry``           20 to 25,   partial last block row, narrowest frame (4         none
                             42          columns), 2,048 blocks with a last row of one
                                         line, block counts not a multiple of eight,
                                         no-fit low and no-fit high, a fit whose last
                                         pass sums positive after a negative pass
``+test=flow +seed=3``       2, 20 to    random gaps on each input stream, random           R1
                             29          ``m_ofs_tready``, a long output stall with frames
                                         queued behind it, stalls of 40 and 25 cycles
                                         inside frames of 16 beats that fill the output
                                         buffer, then ``m_ofs_tready`` high every second
                                         cycle
``+test=framing``            30 to 35,   ``tlast`` inside a line, ``tlast`` missing at a    R2, R5
                             39 to 41    line end and at the frame end, a start of frame
                                         before the line count, QP_b equal to and below
                                         QP_a, stray beats between frames; error frames,
                                         sticky bit cleared by its read, realignment; a
                                         start of frame on every beat for 80 frames, whose
                                         error frames finish faster than their frame-done
                                         events cross to the host, then IRQ with the last
                                         frame's number and no event after its clear;
                                         ``tlast`` on the first beat of a 4x4 frame on
                                         rec0, and its start of frame moved to the last
                                         beat of line 0 on rec1, each between intact
                                         frames sent back to back, answered by one error
                                         frame within 2,000 cycles
``+test=registers``          13, 14      reset values, read and write of every register,    R4
                                         unused bits, writes to read-only registers, ERROR
                                         for sizes other than word and for unmapped
                                         addresses, overlapped transfers, illegal and
                                         limit settings, every ``cols`` value from 0 to
                                         127, each ``cols`` value from 17 to 64 at the
                                         last legal line count and one line more,
                                         ``irq`` with and without enable, IRQ
                                         write-one-to-clear, SUM_HI from the last
                                         capture, summary reads back to back
``+test=testmode``           13, 14, 15  ``test_mode`` = 1 and ``scan_en`` = 0 throughout,  none
                                         core reset with the synchronizers bypassed,
                                         commits, frames and summaries as in functional
                                         mode, a second core reset that clears the
                                         settings; shift mode (``scan_en`` = 1, both
                                         clocks at 10 ns) for 40 cycles with both resets
                                         released, then functional mode through both
                                         resets and two more frames
``+test=largest``            38          one 1024x512 frame (2,048 blocks, every block      D4
                                         row full) with all sources valid and
                                         ``m_ofs_tready`` high, the solve of the largest
                                         frame
===========================  ==========  =================================================  =========

Findings R7 to R10 concern the floorplan, the power grid, the abstract and
the cell count, and are covered by the implementation runs, not by the bench.

3 Checks
========

The checks below run in every run. Checks that depend on timing use only
what the specification fixes.

=============================  ==============================================================
Check                          Rule
=============================  ==============================================================
offset beats                   ``tdata``, ``tuser`` and ``tlast`` of every accepted beat equal
                               the expected frame, frames in order, none missing or extra
``m_ofs`` stability            ``tvalid``, ``tdata``, ``tuser`` and ``tlast`` held while
                               ``tvalid`` is high and ``tready`` low
input ``tready``               low from ten cycles into a core reset until a commit is
                               written, and with illegal settings
summaries                      every SUM_LO and SUM_HI read equals the bench's copy of the ring,
                               which a core reset clears
AHB-Lite responses             OKAY with ``HREADYOUT`` high outside a data phase, an ERROR
                               response in exactly two cycles
CORE_STATUS                    settings valid after each commit as the legality rules give,
                               map and solver idle, last frame answered when all is done
map hand-over                  with ``m_ofs_tready`` low, the next frame takes at most the
                               beats of its first 15 lines plus the two skid entries
=============================  ==============================================================

4 Outcomes left open
====================

A reset that lands inside a crossing has more than one correct outcome, and
the bench accepts each of them as listed below. Every other outcome fails.

===============  =========  ==================================================================
Crossing         Reset      Accepted outcomes
===============  =========  ==================================================================
commit           core       settings valid or not after the reset, the commit never hangs
commit           host       the core keeps valid settings, old or new (they are equal)
status read      core       OKAY with settings valid, or ERROR
summary read     core       OKAY with the entry as it was, or ERROR
any read         host       the transfer is cut, the next read is correct
frame done       either     IRQ set with that frame's number, or clear; never a second event
===============  =========  ==================================================================

After every step of the sweep a fresh frame must be answered correctly and
must raise IRQ with its number, and ``irq`` must follow ``CTRL.irq_enable``.

5 Figures
=========

The workload and largest runs print the figures below. They are measured in
``clk`` cycles at the ports. The limits on them are goals of the sign-off,
and the bench checks only the ingest limit of the workload run (section 2).

====================  ========================================================================
Figure                Measurement
====================  ========================================================================
ingest_cycles         first frame, from its first accepted input beat to its last, inclusive
solve_cycles          first frame, from the cycle after its last input beat is accepted to its
                      last offset beat accepted, inclusive
lanes                 the value of ``PAQ_LANES``
frame_cycles          second frame, sent right after the first with all sources valid, from
                      its first accepted input beat to its last, inclusive
sustained_cycles      second frame, from the cycle after the first frame's last accepted input
                      beat to its own last, inclusive, so that a hold between frames counts
largest_solve_cycles  frame 38 in the largest run, counted as ``solve_cycles``
cycles                every run, ``clk`` cycles from time zero to the end
====================  ========================================================================

The bench cannot see the last record write, so ``solve_cycles`` also
includes the latency of the moment and similarity pipelines after the last
beat. It is therefore an upper bound of the solve time that the
specification defines.

6 Results
=========

The runs below were made on the RTL under Verilator 5.046, each at
``+period_ns=1.0``, by the bench check of the sign-off in run r18: at four
lanes by ``make test-bench``, and at eight lanes by ``signoff run
signoff/paq.toml --only design,bench -D design=designs/paq8.json`` on the
same RTL. Times are the wall-clock seconds that Verilator reports for the
simulation alone. The twelve runs take 8.9 s together at four lanes and
6.7 s at eight, with the machine shared. Only the context and geometry runs
differ from run r17's, by the steps that section 6.3 describes.

=======================  ======  ==============  ========  ==============  ========
Run                      Result  4 lanes cycles  Time (s)  8 lanes cycles  Time (s)
=======================  ======  ==============  ========  ==============  ========
test=workload            pass    263,226         2.68      135,301         1.23
test=context             pass    15,931          0.18      10,166          0.14
test=realign             pass    10,271          0.11      8,236           0.07
test=resets,seed=1       pass    150,383         1.00      136,898         1.67
test=resets,seed=2       pass    150,545         1.51      136,885         1.22
test=sensitivity         pass    7,201           0.11      4,196           0.09
test=geometry            pass    136,631         1.57      70,691          0.84
test=flow,seed=3         pass    35,276          0.28      26,341          0.31
test=framing             pass    15,596          0.20      12,786          0.10
test=registers           pass    23,688          0.27      23,653          0.22
test=testmode            pass    3,898           0.07      3,328           0.05
test=largest             pass    135,111         0.92      69,576          0.79
=======================  ======  ==============  ========  ==============  ========

The workload and largest runs printed the figures below.

======================  ========  ========
Figure                  4 lanes   8 lanes
======================  ========  ========
ingest_cycles           129,598   64,800
solve_cycles            3,476     3,474
lanes                   4         8
frame_cycles            129,599   66,473
sustained_cycles        129,600   66,473
largest_solve_cycles    3,489     3,487
======================  ========  ========

At four lanes the first block row of the second frame completes about 3,840
cycles after its first beat, later than the end of the first frame's solve,
so the second frame is not held at the join, and its first beat is taken in
the cycle after the first frame's last. The skid buffers accept the first
beats of a frame ahead of the join, so ingest at the ports reads two cycles
under 129,600 and ``frame_cycles`` one under it. At eight lanes the second
frame's first beat follows the first frame's last beat at once, so both
figures are equal, and the join holds the second frame at its line 15 until
the first frame's solve ends. At eight lanes coverage reached 99.66% of the
lines and 99.69% of the branches, and the mutant check caught 30 of 30 and
17 of 20 with the same survivors as at four lanes (run r17 record).

Verilator starts every register of the RTL at zero, so the power-up of the
bench runs from that state in the sign-off's bench check. In run r17 every
run at four lanes also passed from all ones and from a random start state
(``+verilator+rand+reset+1`` and ``+verilator+rand+reset+2`` added to each
run's plusargs in a copy of ``design.json``), and the sign-off's gate
simulation ran the same power-up on the synthesized and the final netlist
from three random start states and from all ones, 24 runs that all passed.
In run r18 the context and geometry runs, whose steps changed, passed from
both start states as well, on a Verilator build of the bench outside the
sign-off; the gate simulation has not been run with them.
On the RTL of release 1.0 the reset run passed with seeds 3 to 10 and the
flow run with seeds 1 to 8. The realign, framing and testmode runs also
passed with seeds 2 to 9, which move the phase of ``HCLK``. In the reset run
with seed 1, 4 of the reads ended with ERROR, 63 transfers were cut by
``HRESETn``, the frame-done event was kept in 16 steps and lost in 32, and a
commit in flight was taken after a core reset in 11 of 24 steps.

Each check was seen to fail on a bad input: an altered offset and an altered
summary in the expected results, a short and a missing results file, an
unknown run name, and a stand-in design that changes ``m_ofs_tdata`` while
stalled, raises ``tready`` without settings, gives a one-cycle ERROR response
or holds ``HREADYOUT`` low outside a transfer. The watchdog itself has not
fired, because every wait in the bench has its own, shorter limit.
Simulation of the netlists and coverage are left to the sign-off.

6.1 Mutants
-----------

The mutant check of the sign-off caught 30 of 30 drawn mutants over all
modules (26 are required) and 17 of 20 in the control set (14 are
required), against 28 and 16 before the checks for the mutants below were
added. The earlier survivors are listed below with the behaviour at the
ports that each one breaks and the run that now shows it. Mutant numbers
are those of the sign-off's draw in run r17, in which the join's new lines
moved the summary read's mutant from 105 to 106. Run r18, with the bench of
section 6.3, drew the same mutants and had the same counts and survivors.

======  ====================================================  ===================================================
Mutant  Change                                                Answer
======  ====================================================  ===================================================
9       bit 2 of the registered ``cols`` of the settings      ``+test=registers``: 60 columns at 545 lines
        check stuck at 0                                      (2,100 blocks) must leave the settings invalid,
                                                              and the mutant counts 1,960 blocks
12      one difference bit of the second to last stage of     ``+test=sensitivity``: entry 36 gets offsets
        the luminance divider stuck at 1                      and entry 37 a final target of a luminance one
                                                              too high
93      bit 6 of the error flags of the frame queue written   ``+test=realign``: an intact frame answered
        with every token                                      as an error frame, or the reverse, once error
                                                              frames are queued right behind it
95      bit 2 of the similarity unit's count of blocks in     none, see below
        flight stuck at 1
99      ``busy`` stuck at 1 in the solver's pass restart      none, see below
106     ``!req_q`` inverted in the idle term of the summary   none, see below
        read request
======  ====================================================  ===================================================

Three mutants cannot be seen at the ports by any legal input sequence, so
they stay survivors.

* Mutant 95 only holds the similarity clock gate open. With no block in
  flight every valid flag of the unit is low and shifts zeros, and the data
  registers that the extra edges load are not read before the next block
  loads them again.
* Mutant 99 changes the restart only while the solver is idle and the output
  pass flag is low. That state exists only between a core reset and the
  first frame, when no read has been issued, so the last-read marker that
  the restart needs is low.
* Mutant 106 clears the start of a summary read in the cycle after the
  request is raised, and not in the cycle that raises it. The source
  ignores its start while its request is high, and the acknowledge cannot
  return within one ``HCLK`` cycle of the request, so the handshake is the
  same. The other state that the inversion changes (request high,
  acknowledge low) never meets a pending start, because a read is accepted
  only after the handshake of the one before has ended or been aborted.

6.2 Unreached branches
----------------------

Coverage had three branches that no run reached. Two are now reached and one
cannot be. In run r18 the coverage check of the sign-off counted 331 of 332
branches (99.70%) and 870 of 873 lines (99.66%). The three lines left are
the body of the unreachable branch.

===========================  ==============================================  ================================
Branch                       Condition                                       Reached by
===========================  ==============================================  ================================
``paq_host.v:187`` else      settings clock edge with ``HRESETn`` high and   ``+test=testmode``, shift mode
                             no settings write, which only ``scan_en``
                             gives
``paq_host_core.v:187``      a frame done with 31 events already waiting     ``+test=framing``, the start of
else                         for the host                                    frame on every beat (31 are
                                                                             waiting about 550 cycles into
                                                                             the 80 frames)
``paq_skid.v:54`` else       a beat taken and a beat pushed while the skid   unreachable: with two entries
                             buffer holds two                                held ``s_*_tready`` is low
===========================  ==============================================  ================================

6.3 Seeded faults
-----------------

Two one-line faults of the RTL, outside the mutant draw, are faults of the
sign-off configuration (``[[fault]]``). The sign-off's faults check applies
each patch of ``tests/cases`` to a copy of the project and requires the
named bench run, which passes on the RTL, to fail there. ``make test-bench``,
and so CI, runs that check. In run r18 both were rejected.

==================================  ==========================================  ==============================================
Patch                               Change                                      Rejected by
==================================  ==========================================  ==============================================
``fault_commit_in_flight.patch``    the host never sets its commit-in-flight    ``+test=context``: the first of the two reads
                                    flag (``paq_host.v``, launch branch)        after two back-to-back commits gives COMMIT
                                                                                = 1, where a commit in flight and a commit
                                                                                held (3) are required
``fault_all_positive.patch``        the solver keeps ``all_positive`` at 1      ``+test=geometry``: frame 42 (section 1.3) is
                                    through the passes (``paq_solver.v``)       answered with zero offsets, as a no-fit at the
                                                                                high end, where it fits at target 16,274
==================================  ==========================================  ==============================================

7 Reset simulation
==================

The reset simulation ``tests/reset/run_reset.sh`` checks with four-state
values in Icarus Verilog that each reset at its minimum length brings the
control outputs of its domain to their reset levels. It compiles the files of
``design.json`` with the macro models of ``rtl/macros`` and ``PAQ_LANES`` = 4.
The bench ``tests/reset/paq_reset_tb.sv`` runs both clocks at their
functional periods and holds the inputs at the levels below.

============================================  =========
Inputs                                        Level
============================================  =========
``s_*_tvalid``, ``s_*_tlast``,                0
``s_*_tdata``, ``s_*_tuser``
``m_ofs_tready``, ``HREADY``                  1
``HSEL``, ``HTRANS`` (IDLE), ``HWRITE``,      0
``HADDR``, ``HWDATA``
``HSIZE``                                     2 (word)
``test_mode``, ``scan_en``, ``scan_in``       0
============================================  =========

A reset is held low for exactly the minimum of the specification (section
7.2), 32 rising edges of ``clk`` for ``rst_n`` and 16 rising edges of
``HCLK`` for ``HRESETn``, and is released at the next falling edge. The
script runs the bench three times, each run starting with every register at
X. The order ``both`` asserts the two resets together at time 0. The orders
``core_first`` and ``host_first`` assert one reset at time 0 while the other
is held high, so that its domain stays unknown, and assert the other 200
``clk`` cycles after the first is released.

The outputs are sampled at every falling edge of their clock, from the edge
at which their own reset is released until 400 ``clk`` cycles after the last
release.

===========================================  ==================================================
Outputs                                      Rule
===========================================  ==================================================
``s_src_tready``, ``s_rec0_tready``,         0 from the release of ``rst_n``
``s_rec1_tready``, ``m_ofs_tvalid``,
``m_ofs_tlast``, ``scan_out``
``HREADYOUT``                                1 from the release of ``HRESETn``
``HRESP``, ``irq``                           0 from the release of ``HRESETn``
``m_ofs_tdata``, ``m_ofs_tuser``             not checked, because a beat is defined only while
                                             ``m_ofs_tvalid`` is high
``HRDATA``                                   not checked, because it is read only in the data
                                             phase of a read
===========================================  ==================================================

An X or Z fails a sample as a wrong level does. The script exits with 0 when
every order passes and with 1 when any sample fails. It exits with 2 when a
tool or file is missing, the compile fails, a run stops on an error or a
time-out of 600 s, or a run prints no verdict. An optional first argument
names another RTL folder with the same file names and a ``macros`` folder,
and a second one the work folder (default ``build/reset``).

The check passes on the RTL in all three orders. ``m_ofs_tdata`` stays X,
while ``m_ofs_tuser`` and ``HRDATA`` are 0. In the ``core_first`` order the
host's commit request is X until ``HRESETn`` and reaches the core's commit
check pipeline, but the committed settings stay invalid only because a
Verilog ``if`` on X takes its ``else`` branch. A host that is never reset
could therefore start a commit of unknown settings in silicon.

``make test-reset`` runs the check on the RTL and on two copies that it must
reject with exit 1. Both were rejected in all three orders.

=====================================  ==============================================  ==========================
Copy                                   Fault                                           First failing sample
=====================================  ==============================================  ==========================
``tests/cases/reset_sync_bad.v``       30 distribution stages after the synchronizer   every ``tready``,
                                       instead of 3, 32 in all                         ``m_ofs_tvalid`` and
                                                                                       ``m_ofs_tlast`` X at the
                                                                                       release of ``rst_n``
``tests/cases/host_wait_bad.patch``    no reset on ``wait_q`` in ``paq_host.v``        ``HREADYOUT`` X at the
                                                                                       release of ``HRESETn``
=====================================  ==============================================  ==========================

The first copy passes the earlier form of the check, which held ``rst_n``
for 64 cycles, because its reset reaches the core after 33 cycles.

8 Contrast denominator proof
============================

The similarity unit's contrast denominator, ``((vs + vt) << 1) + c2``
modulo 2^32, is built from a carry-save stage and a carry-select adder since
run r12 (see the r12 record of the runs folder). ``make test-equiv``, part of
``make test``, proves the block as it stands in the RTL equal to the
one-line expression (``tests/cases/cden_reference.v``) for every input, by
a Yosys miter and SAT proof. The block is cut from the RTL between its first
wire and the end of its adder instance; an empty cut, an unparsed file, a
difference or a proof that does not end within 300 s fails the target.

The same target runs the proof on ``tests/cases/cden_bad.v``, whose carry
term takes one operand twice, and fails unless the proof rejects it. On the
commit that added the target, the RTL block passed and the seeded fault was
rejected. The bench's frames of section 6 passed on the changed RTL as well
(``signoff run --only lock,design,bench,mutants,coverage``: bench 15 of 15,
mutants 30 of 30 over all modules and 17 of 20 in the control set, with
the three survivors of section 6.1).

9 Solver mask check
===================

Synthesis replaces bit 0 of the solver's ``last_mask`` and ``issue_mask`` by
a constant 1, because every load of ``last_mask`` shifts ``8'hff`` right by
at most seven places and ``issue_mask`` is loaded from it or with
``8'hff``. The sign-off's rtl check leaves what these bits feed to its
random cycles, which never make the solver read (run r17 record, section 6).
``make test-retimed``, part of ``make test``, checks the bits on the RTL
instead. ``tests/retimed/run_retimed.sh`` builds the bench under Verilator
with the checker ``tests/retimed/paq_solver_retimed_check.sv`` bound into
``paq_solver`` and runs ``+test=workload``, ``+test=largest`` and
``+test=framing``.

==========================================  =====================================
Rule                                        Cycles checked
==========================================  =====================================
bit 0 of ``last_mask`` is 1                 every cycle out of reset in which the
                                            solver is busy or reading
bit 0 of ``issue_mask`` is 1                every cycle with a read issued
at least one read issues                    each run
==========================================  =====================================

A run fails on a broken rule (exit 1). A missing tool or file, a failed
build, a run that does not end with ``BENCH PASS`` and a verdict, or a
time-out exits 2. In run r17 the three runs issued 6,630, 3,328 and 257
reads without an error. The target also runs the check on a copy that loads
``last_mask`` from ``8'hfe`` (``tests/cases/retimed_mask_bad.patch``) and
fails unless that copy is rejected with exit 1; it was rejected in the
workload, largest and framing runs.
