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
   * - 004
     - E = 12, before re-pipelining, 3,500 by 875 um
     - GDS
     - -0.273 (sign-off)
     - not recorded
     - -0.152 (sign-off, slow)
     - 0
     - 0 router violations, 11 antenna nets
     - 61%
   * - 005
     - E = 12, re-pipelined (frozen), 3,500 by 875 um
     - placement
     - +0.323
     - 0
     - -0.297 (before the tree)
     - not routed
     - not routed
     - 59%
   * - 006
     - frozen RTL, 3,680 by 920 um
     - GDS, sign-off
     - -0.330 (sign-off)
     - -0.688 (sign-off)
     - -0.125 (sign-off)
     - 0
     - 0 router violations, 0 antenna
     - 60.4%
