Runs
====

One row for each flow run that decided something. Timing is at slow_1p08V_125C with 5% OCV and
the specification's uncertainty; hold at fast_1p32V_m40C. Area is the core utilization by
standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - 002
     - E = 10, area-mapped
     - global route (detailed route stopped)
     - -1.123 (global route)
     - not recorded
     - +0.049 (after the tree)
     - 0
     - 5,590 at the first detailed-route iteration
     - 59% after the tree
   * - 003
     - E = 12, delay-mapped
     - placement
     - +0.003
     - 0
     - -0.301 (before the tree)
     - not routed
     - not routed
     - 56%
