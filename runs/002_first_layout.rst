First layout at EIGEN_BITS 10
=============================

The first full-size netlist (EIGEN_BITS 10, ABC area script, 36,199 cells with 6,334 ABC
buffers, 6,546 flops, 162 clock gates, six SRAMs) was taken through the planned floorplan twice.

First placement
---------------

Placed timing at the slow corner was -0.295 ns WNS and -3.22 ns TNS. The worst path was not a
functional one: the flow SDC leaves scan_en free and had given it the luma budget of 3.3 ns, so
the enable net to the SCE pins of all 6,546 flops missed. The functional worst was -0.072 ns in
the eigen divider (``divide_stage[0].total_divisor`` to ``divide_stage[1].total_remainder``).
Synthesis's tie mapping had also left 6,387 tie cells.

Fixes for the next run: the free test ports get a 0 ns budget in the flow SDC (shift mode times
them against its own 50 ns clock), and the flow shares tie cells among neighbouring loads
(799 remained).

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed WNS / TNS (slow)
     - -0.548 ns / -2.74 ns, all 19 misses in the eigen unit
   * - Insertion delay, slow (core_clk / axi_clk)
     - 3.674 / 3.846 ns, after four delay cells at the axi_clk root (1.108 ns before)
   * - Insertion delay, typical
     - 2.483 / 2.458 ns
   * - Insertion delay, fast
     - 1.808 / 1.681 ns
   * - After the tree, setup WNS / TNS (slow)
     - -0.788 ns / -3.72 ns
   * - After the tree, hold WNS (fast)
     - +0.049 ns after 1,250 hold buffers
   * - Global route
     - no overflow; Metal2 37%, Metal3 36%, Metal4 9%, Metal5 14%; 2.98 m
   * - Global route setup WNS (slow)
     - -1.123 ns (eigen unit, 108 endpoints), steer_blend -0.904, gain_output -0.463

The eigen unit's squarer stage (``s2_scaled_e`` to ``s3_square_e``) was 2.3 ns short before
repair, and repair strung 25 buffers on it. The area script had mapped the squarers and adders
as ripple-carry chains. The run was stopped at the first detailed-route iteration (5,590
violations after 8 minutes), because the netlist itself had to change.

Fix: synthesis maps for a 5 ns delay target with ABC's default script, which also gave fewer
cells (run 001), and EIGEN_BITS moved to 12 (run 003).
