ECO on max and min RC parasitics
================================

Run 012 repeated the ECO stage and the final views of run 011 from the same routed database,
with the extraction read into each corner as sign-off reads it: capacitance scaled by 1.12 at
the slow corner and by 0.88 at the fast one, and the kit's via resistances in place of the
2 ohms that the platform's wire settings leave on every via. Nothing before the routed
database changed, so run 011's figures up to detailed routing stand for this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - Extracted, before the ECO: setup / hold (ns)
     - -0.058 / -0.096 (unscaled)
     - -0.427 / -0.121 (scaled)
   * - ECO repairs
     - 1 cell resized, 79 hold buffers
     - 6 cells resized, 94 hold buffers
   * - Final, flow extraction: setup / hold (ns)
     - +0.023 / +0.016 (unscaled)
     - -0.100 / +0.053 (scaled)
   * - ECO stage (s), 6 and 8 threads
     - 3,547
     - 4,758
   * - Wire, vias
     - 2.71 m, 324,838
     - 2.71 m, 324,841

The ECO's setup repair met its 0.05 ns margin on the extracted routes (+0.076 ns), and the block
lost 0.18 ns of it in the second routing, on the same eigen squarer path
(s2_scaled_d to s3_cross). That stage holds about 7.7 ns of logic and wire in one cycle, so a
repair after routing only trades its margin against the route. The lasting fix is a pipeline
register in the eigen squarer, which takes K from 45 to 46 cycles, within the limit of 48.

Sign-off of this GDS, by the command without the DRC deck (the other checks whose inputs are
the RTL, such as the bench, coverage and mutants, were not run again either), and the project's
own checks on the final database:

::

    PASS  lock, design, size, structure, crossings, placement, parasitics, corners, antenna,
          grid, macros, exceptions, constrained, clocks, sdc, power, routing, gatesim, ir, lvs
    OPEN  slack       setup/func/slow_1p08V_125C: -0.10044 ns, s2_scaled_d[13]_reg to s3_cross[12]_reg; 1 of 17456 endpoints
    OPEN  electrical  slew/func/slow_1p08V_125C: u_line_store.u_l0.u_macro/A_DIN[38] 0.7604 ns (at most 0.5952), 2 pins

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
   * - Hold, worst of both modes and every corner
     - +0.053 ns (fast)
   * - Clock-pin slew at typical
     - 141 ps
   * - Power, sign-off's own simulation of the workload
     - 114.5 mW, IR drop 0.20%
   * - Power ratios (make power)
     - full load 109.9 mW of standard cells, partial 64.8%, idle 4.2%
   * - Scan shift, gated flops, utilization
     - pass, 96.9%, 60.2% (miss)

The two SRAM data inputs are driven by sg13g2_buf_1 cells (place7503 and place7502). The ECO repairs
slew with the cell footprint held, so it could not upsize them. Lifting that limit in the slew
repair is the next change to the ECO stage, with the pipeline register in the eigen squarer.
