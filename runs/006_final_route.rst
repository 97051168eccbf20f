Routed block on the frozen outline and the first sign-off run
=============================================================

The frozen RTL (EIGEN_BITS 12, K = 45) was built from synthesis to GDS on the 3,680 by 920 um
outline in 77 minutes with 8 threads, then judged by the sign-off command in both modes, in
groups run side by side (timing, layout, logic, function, decks) on the same database and GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - setup WNS +0.338 ns (slow), 53% utilization, 61 input and 63 output port buffers
   * - Clock tree
     - setup WNS +0.166 ns (slow), hold +0.146 ns (fast), 15 clock nets split to fanout 8
   * - Insertion delay, core_clk / axi_clk
     - slow 4.040 / 3.805 ns, typical 2.728 / 2.431 ns, fast 1.986 / 1.663 ns, four delay cells
       at the axi_clk root
   * - Global route
     - no overflow; estimated setup WNS -0.575 ns (this estimate reads about 1 ns pessimistic)
   * - Detailed route
     - 0 violations after five iterations and the antenna loop; 2.69 m of wire, 325,137 vias
   * - Final, flow extraction, every corner
     - setup WNS +0.078 ns (slow), hold -0.110 ns (fast), 60% utilization

Sign-off on the GDS (max RC at slow, min RC at fast, 5% OCV):

::

    PASS  placement, macros, grid, routing, antenna, power, ir
    PASS  equiv, rtl, structure, crossings, gatesim (24 of 24), size
    PASS  parasitics, corners, constrained, exceptions, sdc
    FAIL  slack      setup/func/slow_1p08V_125C: -0.33041 ns, s_axil_araddr[5] to s_axil_rdata[14]_reg/D; 7 of 17345 endpoints
                     hold/shift/fast_1p32V_m40C: -0.12477 ns, s_axis_luma_tuser to u_stream.beat_user_reg/D; 36 of 17342 endpoints
    FAIL  electrical capacitance/func/slow_1p08V_125C: 377.6 fF (at most 300) on a gain-index clock-gate enable register
    FAIL  clocks     slew/func/typ_1p20V_25C: 230.12 ps (at most 150), 35 of 8363 pins

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Workload power (typical, signoff's own simulation)
     - 115.1 mW: clock 57.6, sequential 37.2, combinational 8.4, macros 11.9
   * - Static IR drop
     - 0.16% (1.94 mV)
   * - Clock skew at port registers, latency
     - 0.851 ns skew, 3.841 ns latency (slow)
   * - Placed cells, cell area
     - 44,809 cells, 1,039,455 um2 (fill and taps aside)
   * - Flops behind clock gates
     - 8,105 of 8,362 (96.9%)
   * - Scan shift on the routed netlist
     - eight chains of 1,045 or 1,046 flops, each returns its pattern after its length
   * - Operand isolation, flat_noise against workload
     - steering inputs 0.02%, gain inputs 0.03% (RTL simulation)
   * - Power ratios, routed netlist with its SPEF, typical (make power)
     - full load 110.5 mW standard cells (123.9 mW with macros); partial 72.0 mW, 65.2% of
       full load, missed by 0.2 points (62.2% total); idle 5.07 mW, 4.6%
   * - LVS
     - 10 of 10 items pass (the SRAM is a black box)

The structure check first failed on the constant TDATA[15:12] and response bit 0 outputs and on
the unread TDATA[15:12] and address bits 1:0; those are fixed by the specification and are now
listed with their reasons.

What is left, with its figures in signoff/pending: hold at the input port registers and on one
scan path, the AXI4-Lite read and gain write-enable paths at the slow corner, one overloaded
clock-gate enable net, and a slow clock leaf in the steering unit. They need a post-route ECO
stage (hold buffers on the port paths, a resized enable driver, a buffered leaf) and a pipeline
register or a relaxed decode on the AXI4-Lite read path, which is an RTL change and needs the
timing report as its reason. Utilization ends at 60.4% routed against the 53% that set the
outline.

The partial-load ratio misses because the clock tree (57.6 of 115.1 mW in sign-off's own
figures) keeps running through the blanking of every line; leaf gates that stay shut through
the blanking, or activity gates that also close between lines, are the next candidates.

Not run on this GDS when this record was written: the DRC deck (still running), the hand-off
views, and one whole `make signoff`. Run 006 was made while some flow scripts were still being
edited, so the committed flow may not rebuild exactly this database; a first `make handoff`
started to rebuild the earlier stages for that reason and was stopped.
