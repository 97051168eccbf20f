First routed layout and its sign-off timing
===========================================

The netlist of run 003 (EIGEN_BITS 12, before the re-pipelining) was taken through the clock
tree, routing and GDS on the 3,500 by 875 um outline, in 55 minutes with 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree
     - setup WNS 0.000 ns (slow), hold +0.050 ns (fast) after 1,586 hold buffers; utilization 61%
   * - Insertion delay, slow (core_clk / axi_clk)
     - 3.714 / 3.854 ns, four delay cells at the axi_clk root (1.121 ns before)
   * - Insertion delay, fast (core_clk / axi_clk)
     - 1.826 / 1.690 ns
   * - Global route
     - no overflow; estimated setup WNS -1.024 ns, 161 endpoints in the eigen unit
   * - Detailed route
     - 0 violations after four iterations, 11 antenna nets left, 2.35 m of wire
   * - Final, flow report
     - setup WNS +0.710 ns (slow)
   * - Final, SPEF read into every corner
     - setup WNS -0.017 ns (slow), hold -0.114 ns (fast)

The flow's final report had read the parasitics into one corner only, so its +0.710 ns was
optimistic. Timed again with the SPEF read into every corner, the eigen reciprocal steps and the
blend product missed setup, and a sign-off timing run (max RC, 1.12 times the nominal capacitance)
gave:

::

    fail setup/func/slow_1p08V_125C: -0.27303 ns ... u_pixel_path.u_eigen ... s14_sin_low[19]_reg/D; 57 of 14076 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.15156 ns ... u_line_store.l2_word[61]_reg/Q to u_line_store.u_l3.u_macro/A_DIN[61]
    fail hold/func/fast_1p32V_m40C: -0.11623 ns ... s_axis_luma_tdata[0] to u_stream.beat_data[0]_reg/D
    fail fanout/func/fast_1p32V_m40C: 8 pins over; worst clkbuf_0_u_pixel_path.u_filter_bank.g_delay[1].stage_clk/X 16 (at most 8)

Static IR drop with the tool's default activity was 3.07% on VDD, worst on the rows along the
macro edges, whose rails had no via to the TopMetal1 stripes.

Fixes that followed: the RTL re-pipelining of the eigen reciprocals, the blend and the gain
product (K from 38 to 45 cycles); the final report reads the SPEF into every corner; hold repair
at every corner; an antenna repair loop after detailed routing; input ports buffered; clock nets
over the fanout limit split; rows beside the macro edges and in the gaps between macros removed.
