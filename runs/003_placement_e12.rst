Placement at EIGEN_BITS 12
==========================

The netlist at EIGEN_BITS 12 with the delay-targeted mapping (31,170 cells, 6,733 flops) was
placed on the planned strip: die 3,500 by 875 um, the six macros in three columns in the middle,
L0, L2 and G0 on the north edge in R0, L1, L3 and G1 on the south edge in MX, pins facing the
channel, luma pins on the west and east edges. Scan was stitched into eight chains of 841 and
842 flops after global placement, chain 7 holding the 613 axi_clk flops, the lockup latch and then
core_clk flops. 822 tie cells remain after sharing.

Lines from the placement log::

    timing: 4_place setup WNS 0.003 ns TNS 0.00 ns (slow), hold WNS -0.301 ns TNS -29.99 ns (fast)
    Design area 1614822 um^2 56% utilization.
    timing: landing u_line_store.u_l1.u_macro -> u_line_store.l1_word[1]_reg/D slack 0.543 ns
    timing: landing u_pixel_path.u_gradient_tensor.u_gradient_store.u_g1.u_macro -> ...top_read[4]_reg/D slack 0.711 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002 (E = 10, area-mapped)
     - Run 003 (E = 12, delay-mapped)
   * - Placed standard cells
     - 39,505
     - 35,058
   * - Placed WNS / TNS (slow)
     - -0.548 ns / -2.74 ns
     - +0.003 ns / 0
   * - Utilization
     - 56%
     - 56%
   * - SRAM landing slack (R10)
     - +0.54 to +0.98 ns
     - +0.54 to +0.94 ns

Placed timing meets the period at the slow corner with estimated wires and ideal clocks, well
inside the 5% margin asked of placement. The hold misses before the tree are the SRAM input hold
times (0.37 ns in the macro's Liberty) and are left to hold repair after the clock tree.

Not checked at this stage: timing with propagated clocks and extracted parasitics, the fast
corner after repair, and routability beyond global placement.
