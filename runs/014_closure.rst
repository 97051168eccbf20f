Closure runs 014 and 015
========================

Run 014 is one whole ``make signoff`` from a clean checkout of commit e9792f1, with build/ empty,
at 8 threads. It carries the RTL changes after run 012 (eigen unit of 22 cycles, K of 47, the
activity gate closed in horizontal blanking) and the flow changes of run 013 (wire estimates
fitted to extraction, a 40% slew margin at placement, the ECO's driver upsizing for slew and
capacitance, the clock-tree hold margin held to the SRAM inputs, and the scan stitch grouped by
clock gate). Run 015 is commit ced11a6, which changes only the ECO stage's repair margins. It ran
``make signoff SIGNOFF_FLAGS=--record`` in the checkout of run 014, so every stage up to the
routed database kept its stamp and run 014's databases, and the ECO, the final views, the GDS
and every check ran again.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 012
     - Run 014
     - Run 015
   * - Synthesis, standard cells
     - 31,929
     - 32,371
     - same
   * - Placement, setup WNS (flow estimate) / utilization
     - +0.648 ns / 53%
     - +0.435 ns / 54%
     - same
   * - Clock tree: hold cells / setup WNS / utilization
     - 4,519 / -0.020 ns / 60%
     - 2,060 / +0.402 ns / 60%
     - same
   * - Global route, setup WNS (flow estimate)
     - -0.850 ns
     - +0.177 ns
     - same
   * - Detailed route, extracted setup / hold
     - -0.427 / -0.121 ns
     - +0.068 / +0.010 ns
     - same
   * - ECO: drivers upsized / hold cells / margins setup, hold
     - 6 resized / 94 / 0.05, 0.06 ns
     - 6 upsized / 94 / 0.05, 0.06 ns
     - 6 upsized / 2,417 / 0.20, 0.15 ns
   * - Final, flow extraction: setup / hold
     - -0.100 / +0.053 ns
     - -0.056 / -0.035 ns
     - +0.030 / +0.073 ns
   * - ECO stage time
     - 4,758 s
     - 2,570 s
     - 4,673 s

The global-route estimate now reads the worst slack 0.11 ns above extraction, where it read 0.42
ns below it in run 012. Judged at global route, run 014 was right to go on to detailed routing.

Each full reroute of the ECO moved the extracted slack of paths that it had not repaired. In run
014 the eigen input stage (``tensor_c`` to ``s1_magnitude``) went from +0.068 to -0.056 ns and
the gradient-store read flop (``gradient_flush2`` to ``u_g0.read_done``) from above the 0.06 ns
hold margin to -0.035 ns. Run 015 repaired setup to 0.20 ns and hold to 0.15 ns ahead of the
reroute, which met both with +0.030 and +0.073 ns, at the cost of 2,417 hold cells (1.2 points
of utilization) and 35 more minutes.

Sign-off
--------

Run 014 (GDS of commit e9792f1)::

    PASS  lock, design, size, structure, bench, crossings, equiv, coverage, placement, antenna,
          grid, parasitics, corners, exceptions, constrained, clocks, sdc, routing, macros, power,
          ir, gatesim, lvs, rtl, mutants, drc, goals
    FAIL  slack   hold/func/fast_1p32V_m40C: -0.035113 ns, gradient_flush2_reg/Q to u_g0.read_done_reg/D; 1 of 18547 endpoints
                  setup/func/slow_1p08V_125C: -0.05563 ns, tensor_c[1]_reg/Q to s1_magnitude[5]_reg/D; 7 of 18557 endpoints
    FAIL  electrical  nothing fails under the pending row sharpen:electrical:slew/*: remove the row
    FAIL  record  power_mw 117.56, recorded as 114.51; timed_endpoints 40370, recorded as 38150
    SIGNOFF FAIL sharpen (not signed off): 27 passed; failed: slack, electrical, record

The DRC deck passed on run 014's GDS in 5,842 s. The electrical and record failures are
bookkeeping: the SRAM input slew of run 012 is gone, and the recorded figures were run 012's.

Run 015 (GDS of commit ced11a6), worst path of each mode and corner from the sign-off timing
reports::

    func  slow_1p08V_125C setup +0.030  u_pixel_path.tensor_c[1]_reg -> u_eigen.s1_magnitude[5]_reg
    func  slow_1p08V_125C hold  +0.315  u_line_store.l1_word[60]_reg -> u_line_store.u_l2.u_macro
    func  typ_1p20V_25C   setup +3.133  u_pixel_path.tensor_c[1]_reg -> u_eigen.s1_magnitude[5]_reg
    func  typ_1p20V_25C   hold  +0.183  u_eigen.cos_pipe[17]_reg -> u_eigen.cos_pipe[25]_reg
    func  fast_1p32V_m40C setup +3.868  u_core_reset.stage2_reg -> s_axis_luma_tready
    func  fast_1p32V_m40C hold  +0.073  gradient_flush2_reg -> u_gradient_store.u_g0.read_done_reg
    shift slow_1p08V_125C setup +9.021  core_rst_n -> s_axis_luma_tready
    shift slow_1p08V_125C hold  +0.315  u_line_store.l1_word[60]_reg -> u_line_store.u_l2.u_macro
    shift typ_1p20V_25C   setup +9.400  core_rst_n -> s_axis_luma_tready
    shift typ_1p20V_25C   hold  +0.183  u_eigen.cos_pipe[17]_reg -> u_eigen.cos_pipe[25]_reg
    shift fast_1p32V_m40C setup +9.619  core_rst_n -> s_axis_luma_tready
    shift fast_1p32V_m40C hold  +0.073  gradient_flush2_reg -> u_gradient_store.u_g0.read_done_reg

Setup and hold are met in both modes at every corner, and the SRAM input slew is met. The DRC
deck passed on run 015's GDS in 5,491 s, as did LVS. One net breaks an antenna rule::

    FAIL  antenna  u_pixel_path.u_gradient_tensor.gy[0] on Metal2 at hold12640/A (ratio 217.81, at most 200.00)

The ECO's antenna loop found 17 nets after its reroute, fixed 16 in its first round, and left
this one through its other two rounds. The pending rows of the checkout (setup and SRAM slew)
no longer fail, so the run also fails on them, and they are removed in the commit after it::

    SIGNOFF FAIL sharpen (not signed off): 26 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its figures to runs/signoff.csv (``--record``): setup slack +0.0299 ns, hold slack
+0.0728 ns, power 119.16 mW in sign-off's own workload simulation, 2.79 m of wire.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 012
     - Run 014
     - Run 015
   * - Idle power, standard cells of full load (limit 15%)
     - 4.2%
     - 4.4%
     - 4.3%
   * - Partial load, standard cells of full load (limit 65%)
     - 64.8%
     - 63.1% (71.4 of 113.1 mW)
     - 63.1% (72.4 of 114.8 mW)
   * - Flops behind clock gates (at least 90%)
     - 96.9% (8,160 of 8,417)
     - 96.8% (8,678 of 8,966)
     - 96.8% (8,678 of 8,966)
   * - Operand isolation, steering / gain inputs (at most 10%)
     - 0.02% / 0.03%
     - 0.02% / 0.03%
     - 0.02% / 0.03%
   * - Scan shift through eight chains
     - pass
     - pass, chains of 1,120 or 1,121 flops
     - pass
   * - Four-state check
     - pass
     - pass
     - pass
   * - Utilization (53% within 5 points)
     - 60.2%
     - 60.2%
     - 61.4%

Power is from the routed netlist with its extraction and each bench run's own activity at the
typical corner. The SRAM power in the totals is an estimate from the SRAM Liberty.

The activity gate took the partial-load figure from 64.8% to 63.1%. In the partial bench run the
gate is open in 23,118 of 41,409 cycles, against 35,195 before, and the clock power of the
partial run is 39.9 mW against 62.9 mW at full load. What remains runs on the free clock: the
trunk from the clock port to the activity gate and the leaf gates above it, the valid and framing
flags of every stage, the port registers, and the axi_clk domain.

The routed utilization stays over its limit. Run 014 halved the clock-tree hold cells (2,060
against 4,519), and most of the gain went to the 549 flops that the eigen cuts added. A trial
clock tree on the same placement with sg13g2_buf_4 as the sink buffer used 140,152 um2 of clock
cells against 145,257, because the tree builder kept sg13g2_buf_16 for its 2,851 wire-segment
buffers, so it was not taken.

Hand-off views of run 015
-------------------------

``make handoff RUN=015`` wrote every view from run 015's final database, and MANIFEST gives the
run, commit ced11a6 and the checksum of each. The LEF check read the written abstract::

    lef: size: SIZE 3680 BY 920: PASS
    lef: signal pin shapes by edge: west 148, east 19, north 0, south 0, inside 0: PASS
    lef: signal pin layers: Metal3: PASS
    lef: supply pin layers: TopMetal1: PASS
    lef: obstruction layers: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1: PASS
    lef: TopMetal2: free: PASS

The LEF check was seen to fail on a copy of run 012's abstract with a wrong size, a pin on the
north edge and a TopMetal2 obstruction, and the SDC check on an SDC that names a register the
netlist does not have.

``make handoff-compare`` timed each model and the block with the same constraints (figures in ns,
the difference is model minus block; the checks compare the port's required and arrival times in
the tool's own sign)::

    corner ports     check     block    model model-block
    slow  luma in   setup     6.132    6.413   +0.281
    slow  luma in   hold     -2.765   -2.527   +0.238
    slow  luma out  setup    -1.073   -1.072   +0.001
    slow  AXI in    setup     5.785    6.142   +0.357
    slow  AXI in    hold     -3.114   -2.892   +0.222
    slow  AXI out   setup     2.233    2.233   +0.000
    typ   luma in   setup     5.721    5.897   +0.176
    typ   AXI in    setup     6.372    6.589   +0.217
    fast  luma in   setup     5.497    5.616   +0.119
    fast  luma in   hold     -1.322   -1.219   +0.103
    fast  AXI in    setup     6.673    6.814   +0.141
    fast  AXI in    hold     -1.337   -1.244   +0.093

Clock-to-output agrees within 1 ps at every corner, and the input checks of the models are
optimistic by up to 0.36 ns, which the integration notes tell the chip to keep as margin. The
paths between the two clocks leave 0.147 ns (core_clk to axi_clk) and 0.237 ns (axi_clk to
core_clk) of hold at the fast corner, the port skew that functional mode tolerates.

What was not done
-----------------

Run 015 is not a run from an empty build/: it reused run 014's databases up to routing, whose
stamps match commit ced11a6. The release run (``--release``) was not made. The antenna net and
utilization stay open in signoff/pending. The hold cells that the 0.15 ns ECO margin added were
not classified.
