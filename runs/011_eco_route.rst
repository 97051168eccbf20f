Registered AXI4-Lite requests, landing pull and the post-route ECO stage
======================================================================

Run 011 built the RTL with the AXI4-Lite request capture from synthesis to GDS with the SRAM
landing registers pulled to their pins, then ran the new ECO stage and the whole ``make
signoff`` on the result. Synthesis to the routed database took 80 minutes with 8 threads,
the ECO stage 59 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - setup WNS +0.648 ns (slow), 53% utilization, every A_DOUT load within 41 um of its pin
   * - Clock tree
     - setup WNS -0.020 ns, hold +0.147 ns, 4,519 hold buffers (1,333 in run 006, not
       analysed), 60% utilization
   * - Insertion delay, core_clk / axi_clk
     - slow 3.965 / 3.945 ns, typical 2.680 / 2.519 ns, fast 1.953 / 1.723 ns
   * - Global route
     - no overflow; estimated setup WNS -0.850 ns
   * - Detailed route
     - 0 violations after five iterations, 0 antenna nets after the loop
   * - ECO stage, on the extracted routes
     - before: setup -0.058 ns, hold -0.096 ns. 133 trunk buffers downsized, 7 clock leaves
       with 27 pins over 135 ps buffered, 3 buffers for slew and fanout, 1 cell resized for
       setup, 79 hold buffers. The block was then routed again (0 violations, one antenna round)
   * - Final, flow extraction
     - setup WNS +0.023 ns (slow), hold +0.016 ns (fast), 2.71 m of wire, 324,838 vias

The first ECO trial, on run 006's database, routed only the changed nets. The router stopped
on its own earlier routes:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1837.3, 708.43) end=(1837.44, 707.7), layer Metal2 on net net6035

Every such wire was an off-track access to an SRAM or block pin. With those nets cleared too,
the first iteration still reported 343,848 violations (shorts and minimum area on Metal2 and
Metal3), so the ECO stage now clears every signal wire and routes the whole block again from
the updated global routes. That costs about 50 minutes and converged like the first route.

Sign-off of the GDS, by ``make signoff`` (the command and the project's own checks):

::

    FAIL  slack       setup/func/slow_1p08V_125C: -0.3387 ns, u_pixel_path.u_eigen.s2_scaled_d[13]_reg to s3_cross[12]_reg; 5 endpoints
                      hold/func/fast_1p32V_m40C: -0.0182 ns, u_line_store.l0_word[53]_reg to u_line_store.u_l1.u_macro (A_DIN)
    FAIL  electrical  slew at u_line_store.u_l0.u_macro/A_DIN[38], 0.753 ns against 0.595 ns (slow), 2 pins
    PASS  clocks      worst clock-pin slew at typical 148 ps (230 ps in run 006)

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Scan shift on the routed netlist
     - PASS, eight chains of 1,052 or 1,053 flops
   * - Four-state check
     - PASS
   * - Power, routed netlist and its SPEF, typical
     - PASS. Full load 109.9 mW of standard cells (123.3 mW with macros), partial 64.8% (61.9%
       total), idle 4.2%
   * - Flops behind clock gates
     - PASS, 8,160 of 8,417 (96.9%)
   * - Operand isolation
     - PASS, steering 0.02%, gain 0.03%
   * - Utilization
     - FAIL, 60.2% of the core against 53%

The AXI4-Lite misses of run 006 are gone, and so are its input-port hold misses, the 377.6 fF
enable net and the clock-slew miss. The partial-load ratio moved from 65.2% to 64.8%, mostly
because the trunk buffers above the leaf gates run through the blanking and were halved in
size.

The eigen setup miss is a difference of extraction corners. Sign-off reads one extraction with
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and the flow had read
it unscaled into every corner. With sign-off's parasitics in the flow's own timing session the
same path gives -0.339 ns, against +0.023 ns with the flow's. The ECO stage and the final
report now scale the capacitance per corner in the same way, which run 012 uses.

The SRAM data-input slew comes from the two sg13g2_buf_1 cells that drive L0's A_DIN[38] and
A_DIN[39]. The ECO stage repairs slew with the cell footprint held, so it could not upsize
them.
