.. ----------------------------------------------------------------------------
.. r05_first_full_pass.rst : first full pass to GDS and sign-off
.. ----------------------------------------------------------------------------

======================================
Run r05: First Full Pass
======================================

A clean clone of the repository was built with the steps of ``make signoff``
on 8 threads: ``make flow`` from synthesis to GDS, then ``make views``,
``make checks`` and ``signoff run signoff/paq.toml --record``. The detailed
router was stopped after its second pass by the setting of that commit
(``DETAILED_ROUTE_END_ITERATION``), and was started again for that from the
globally routed database of the same run. Figures are from the flow's logs
and from the sign-off report of the run.

1 Flow
======

The table gives each stage's result. Slack is at the SS corner in ps with the
flow's own parasitics.

.. list-table:: Stages of run r05
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - placement
     - -6.1
     - -41.7
     - ideal clocks
     - 93,175 instances, 46.32% utilization
   * - clock trees
     - -3.6
     - -13.2
     - 9.0
     - 4,632 hold buffers
   * - global route
     - -30.7
     - -2,183
     - 10.0
     - no overflow, 14.50% of the resources; 1,606 hold buffers
   * - detailed route
     - from sign-off
     -
     -
     - 7,888 violations after two passes

@SIGNOFF@
