Re-pipelined RTL and the outline at RTL freeze
==============================================

After run 004 the eigen reciprocals, the blend product and the gain product were split over more
stages (K from 38 to 45 cycles). The new netlist, still on the 3,500 by 875 um outline, was placed
to measure its area before the RTL was frozen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003 (before)
     - Run 005 (re-pipelined)
   * - Synthesised standard cells
     - 31,164
     - 31,746
   * - Flops
     - 6,733
     - 8,362
   * - Clock gates
     - 162
     - 178
   * - Placed WNS (slow)
     - +0.003 ns
     - +0.323 ns
   * - Placed area, cells and macros
     - 1,614,822 um2
     - 1,705,695 um2
   * - Utilization on 3,500 by 875 um
     - 56%
     - 59%

The RTL was frozen at this netlist. For 53% of the core, (805,081 + 900,614) / 0.53 = 3,218,292 um2
of core, and a 4:1 die with the power ring inset gives 3,680 by 920 um, which the flow uses from
run 006 on. The first try of that outline stopped at the grid check::

    [ERROR PSM-0069] Check connectivity failed on VDD.

because rail pieces in the 20 um gaps between macros had no TopMetal1 stripe above them at the new
stripe positions. The rows in those gaps, which a hard blockage keeps empty anyway, are now cut.
