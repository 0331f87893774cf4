.. ----------------------------------------------------------------------------
.. r04_clock_tree_and_routing.rst : trial clock trees and routing
.. ----------------------------------------------------------------------------

==============================================
Run r04: Clock Trees and Routing, Trial
==============================================

The placed database of run r02 round 3 was taken through the clock tree,
global routing and detailed routing on 8 threads, stage by stage with the
flow's own targets (``do-cts``, ``do-5_1_grt``, ``do-5_2_route``), to find the
settings for the first full pass (run r05). Slack is at the SS corner in ps,
from the flow's own reports.

1 First tree
============

The first tree hung the macro clock pins straight on the nearest register's
leaf net, held ``scan_en`` and ``test_mode`` by case analysis in the flow, and
repaired hold with a 20 ps margin. Three faults showed:

* A macro clock pin loads 25 fF, as much as fifty register clock pins. The
  leaves that took two bank pins each were slowed so much that six map banks
  were clocked up to 145 ps after the mean of the registers.
* The hold repair inserted 13,249 buffers, most of them on scan shift paths
  between neighbours, and the design grew to 103,452 instances.
* Global routing reported a net of 13,640 pins. With ``scan_en`` held
  constant, no repair step had buffered it.

.. code-block:: text

   [INFO RSZ-0046] Found 12131 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13249 hold buffers.
   [INFO GRT-0002] Maximum degree: 13640

2 Second tree
=============

Each macro clock pin now gets a BUFx12 of its own, fed from the net above the
nearest register's leaf buffer. The flow leaves the test pins free (the
constraints hold them only in sign-off), so the enable tree is buffered and
the shift paths are repaired in the flow. The repair margin is 10 ps for both
setup and hold.

The table compares the two trees after the post-tree repair, with placement
parasitics.

.. list-table:: Clock tree stage
   :header-rows: 1

   * - Tree
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold buffers
   * - first
     - 3.1
     - 0.0
     - -60.7
     - 13,249
   * - second
     - -4.8
     - -6.4
     - 8.0
     - 4,788

The arrivals of the second tree are in the specification's clock-tree
section. Banks 2 to 7 still hang on a late branch of the free registers
(615 to 621 ps at SS against a mean of 440 ps).

3 Global routing
================

Global routing finished without overflow, at 14.65% of the routing
resources, with most of the wire on M2 and M3.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              922404        259102           28.09%             0 /  0 /  0
   M3             1029717        270669           26.29%             0 /  0 /  0
   M4              927078         66822            7.21%             0 /  0 /  0
   Total          4616081        676302           14.65%             0 /  0 /  0

With routed parasitics the setup slack fell to -56.7 ps, and the repair could
not move the worst endpoint. The path ends at ``u_similarity.moment_cov[31]``,
a 33-bit subtraction of two registered products, which the netlist holds as a
chain of 30 majority cells (about 850 ps of the period). The synthesis maps
the adder carries with a Kogge-Stone network, so the chain was not expected.
Its cause was not found in this run. The RTL change that the path calls for
(a carry-select subtraction, as in the divider stages) waits for the next
round, so this pass keeps the RTL of run r02.

4 Detailed routing
==================

The router's violations fell quickly and then levelled off:

.. list-table:: Violations by pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 6
     - 10
   * - Violations
     - 30,339
     - 7,556
     - 6,731
     - 3,764
     - 3,647
     - 3,523

Every violation of the fifth pass lies between x = 80 and 90 um and y = 60 and
120 um, at the east edge of the accumulator column, where the four
fakeregfile_64x64 macros stand abutted with all their pins on M4. The
commonest kinds are end-of-line keep-out on M5 (1,124) and M4 (786), spacing on
M5 (425) and rectangle-only shapes on M4 (388). Only 332 of 3,720 involve a
supply net. The pins leave on M4 into a 2 um halo and then meet the core's
M5 straps and their M2 to M5 via stacks every 1.08 um. The full pass bounds
the router at ten passes, and the column's pin escape (a wider channel east of
the column and no core straps in it) is the fix for the next floorplan.

5 Not checked
=============

Setup and hold after detailed routing were not read in this trial, and its
router was left running at a low priority while run r05 went ahead.
