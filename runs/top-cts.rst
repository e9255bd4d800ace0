top-cts
=======

The top was placed again with the routed partition's timing views, given its
clock tree and globally routed. The ``clk`` trunk runs from the south port up
the spine on M7 to each partition's clock pin, with 20 delay buffers to balance
the mirrored pairs, and the top's registers hang on five taps balanced to the
partitions' register arrival.

.. list-table::
   :header-rows: 1

   * - Clock arrival (ps)
     - Earliest
     - Latest
     - Budget
   * - ``clk`` port to partition clock pins
     - 85.5
     - 165.6
     - 300
   * - ``clk`` port to partition registers
     - 223.5
     - 377.2
     - 595
   * - ``clk`` port to top registers
     - 146.2
     - 366.6
     - 595
   * - ``hclk`` port to registers
     - 78.0
     - 180.7
     -

Earliest arrivals are at the fast corner with the early derate, latest at the
slow corner with the late derate. The partition's slow view gives an internal
latency of 138.0 to 211.6 ps. These figures come from the flow's own report,
not from the flat insertion-delay check, which needs both levels signed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ps)
     - Slow hold WNS (ps)
     - Fast setup WNS (ps)
     - Fast hold WNS (ps)
   * - placement
     - +26.0
     - +11.6
     - +210.0
     - -0.2
   * - clock tree
     - +1.5
     - +27.0
     - +219.0
     - +9.8
   * - global route
     - +3.7
     - +25.6
     - +250.6
     - +9.9

Global routing ended with no overflow. Detailed routing of the top was still
running when this record was written, so the top has no GDS and no sign-off
run yet.
