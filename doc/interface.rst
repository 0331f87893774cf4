.. ----------------------------------------------------------------------------
.. interface.rst : Hasselt-PAQ ports and registers
.. ----------------------------------------------------------------------------

===============================
Hasselt-PAQ Interface
===============================

1 Ports
=======

The ports of ``paq`` are listed below by interface. The stream fields are
defined in the specification, sections 5.1 and 5.4.

==========================  =====  ======  ======  ==================================
Port                        Dir    Width   Clock   Use
==========================  =====  ======  ======  ==================================
clk                         in     1               core clock
rst_n                       in     1       async   core reset, active low
s_src_tdata                 in     64      clk     source pixels
s_src_tvalid                in     1       clk
s_src_tready                out    1       clk
s_src_tlast                 in     1       clk     last beat of a line
s_src_tuser                 in     13      clk     start of frame, frame number, QP
s_rec0_*, s_rec1_*          as s_src_*     clk     trials at QP_a and QP_b
m_ofs_tdata                 out    64      clk     eight signed offsets
m_ofs_tvalid                out    1       clk
m_ofs_tready                in     1       clk
m_ofs_tlast                 out    1       clk     last beat of a frame
m_ofs_tuser                 out    6       clk     first beat, error, frame number
HCLK                        in     1               fabric clock
HRESETn                     in     1       hclk    fabric reset, synchronous release
HSEL                        in     1       hclk
HADDR                       in     12      hclk
HTRANS                      in     2       hclk
HWRITE                      in     1       hclk
HSIZE                       in     3       hclk
HWDATA                      in     32      hclk
HREADY                      in     1       hclk
HRDATA                      out    32      hclk
HREADYOUT                   out    1       hclk
HRESP                       out    1       hclk
irq                         out    1       hclk    frame done, level
test_mode                   in     1               0 in func, 1 in shift
scan_en                     in     1               0 in func, 1 in shift
scan_in                     in     8       clk/hclk
scan_out                    out    8       clk/hclk
==========================  =====  ======  ======  ==================================

2 Registers
===========

Registers are 32 bits wide and are accessed by word (``HSIZE`` = 2). Any other
size, and any address not listed, ends with a two-cycle ERROR response. Reads
of unused bits return zero. The settings registers are staged in the host
domain and take effect in the core through a commit.

=======  ===========  ====  ========================================================
Offset   Name         Type  Fields
=======  ===========  ====  ========================================================
0x000    ID           RO    [31:0] 0x50415101
0x004    CTRL         RW    [0] irq_enable (reset 0)
0x008    COMMIT       RW    write [0]=1: commit the staged settings. Read: [0] commit
                            in flight, [1] a second commit held
0x00C    HOST_STATUS  RO    [0] core in reset, [1] frame-done pending
0x010    IRQ          W1C   [0] frame-done pending (write 1 to clear), [7:4] number of
                            the last frame done (RO, reset 0)
0x014    CORE_STATUS  RO    read through the crossing, ERROR while the core is in
                            reset: [0] settings valid, [1] framing error since the last
                            read (cleared by the read), [2] map held by the solver
                            (from the start of a frame's solve until its last offset
                            beat is accepted), [3] solver busy, [7:4] last frame
                            whose last offset beat was accepted, [8] such a frame
                            since reset
0x020    GEOM         RW    [6:0] cols (reset 60), [26:16] lines (reset 540)
0x024    THRESH       RW    [14:0] insensitivity threshold, Q2.14 (reset 0x0010)
0x028    CLAMP        RW    [7:0] ofs_min, signed (reset -6), [15:8] ofs_max, signed
                            (reset +6)
0x02C    TARGET       RW    [14:0] target_lo (reset 0x2000), [30:16] target_hi (reset
                            0x4000), Q2.14
0x030    MASK         RW    [7:0] mask_strength (reset 0)
0x100    SUM_LO[i]    RO    at 0x100 + 8 * i, i = 0 to 15: bits 31:0 of summary entry i.
                            The read captures the whole entry through the crossing.
                            ERROR while the core is in reset
0x104    SUM_HI[i]    RO    at 0x104 + 8 * i: bits 63:32 of the last captured entry,
                            whatever i is
=======  ===========  ====  ========================================================

Writes to RO registers are ignored with an OKAY response. A read of
CORE_STATUS or SUM_LO holds ``HREADYOUT`` low until the core answers through
the crossing. Every other register answers without wait states.

``irq`` is ``IRQ[0] and CTRL[0]``. A frame-done event sets ``IRQ[0]`` and
records the frame number. ``IRQ[0]`` is set within 16 ``HCLK`` cycles of a
frame's last offset beat, plus 16 for each event queued ahead of it. Events
that come faster than the crossing are counted, up to 31, and delivered one
at a time, each recording the newest frame done.

3 Requests that meet
====================

The outcome wherever two requests can meet on one resource is listed below.

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
next frame's first record against the      the record waits: the join holds every ``tready``
frame in its solve                         low at the line that completes the first block
                                           row until the last offset beat of the frame
                                           before is accepted
accumulator entry read and written in      cannot happen: a column is revisited after at
one cycle                                  least eight cycles and its update takes four
summary entry read while it is rewritten   the capture and the write fall on one ``clk``
                                           edge and the capture returns the old entry
commit against a start of frame            a frame takes the settings committed before its
                                           first beat is joined. A commit that completes
                                           later applies from the next frame
second commit while one is in flight       held and started when the first completes
AHB access while the core is in reset      registers read and write normally. Reads of
                                           CORE_STATUS and SUM_LO end with ERROR, and a
                                           commit waits
AHB access while ``HRESETn`` is low        none is accepted. The first address phase after
                                           its release is accepted
framing error                              the broken frame is answered by an error frame,
                                           and streams realign as the specification,
                                           section 5.3, gives
=========================================  =================================================
