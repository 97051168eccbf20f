Run 018: clean rebuild and release 1.0
======================================

Run 018 is one whole ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` from a clean checkout
of commit 92be747 with build/ empty. The design and flow scripts of that commit equal those of
commit b9e8136 (run 017), and the commits between them change only documents. It took 3 h 42 min
on this machine, 1 h 43 min of it to the GDS.

Rebuild from an empty build/
----------------------------

Every stage gave the figures of runs 016 and 017. The logs of placement, clock tree and routing
equal run 016's line by line apart from run times, the logs of the ECO and final stages equal run
017's in the same way, and the final DEF equals run 017's. The GDS files differ only in the dates
that the writer puts in each structure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs 016 and 017
     - Run 018
     - Time in run 018
   * - Synthesis, standard cells
     - 32,371
     - 32,371
     - under 1 min
   * - Placement, utilization
     - 54%
     - 54%
     - 307 s with global placement
   * - Clock tree: hold cells / setup WNS
     - 2,060 / +0.402 ns
     - 2,060 / +0.402 ns
     - 304 s
   * - Global route, setup WNS (flow estimate)
     - +0.177 ns
     - +0.177 ns
     - 2,450 s with detailed route
   * - ECO: hold cells / antenna nets after the last round
     - 2,417 / 0 (run 017)
     - 2,417 / 0
     - 3,031 s
   * - Final, flow extraction: setup / hold
     - +0.030 / +0.073 ns
     - +0.030 / +0.073 ns
     - 20 s

Sign-off
--------

The sign-off command passed every check on the GDS of run 018::

    PASS  antenna      1 of 1 items passed, 130 s
    PASS  slack        39 of 39 items passed, 190 s
    PASS  ir           2 of 2 items passed, 776 s
    PASS  lvs          10 of 10 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 6223 s
    SIGNOFF PASS sharpen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC deck with its extra rule sets found nothing. The run wrote its figures to
runs/signoff.csv (``--record``), and they equal run 017's, so the file did not change. The make
target failed on the utilization check alone::

    utilization: 61.4% of the core (target 53%, within 5 points)
    utilization: FAIL
    signoff: failed: utilization

Worst path of each mode and corner from the sign-off timing reports, the same paths and slacks as
in runs 015 to 017 (ns)::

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

The static IR drop is 0.14% (1.68 mV worst on VDD), and every SRAM landing path keeps +0.918 ns
or more of setup slack on the extracted routes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 018
   * - Idle power, standard cells of full load (limit 15%)
     - 4.3% (4.95 of 114.8 mW), pass
   * - Partial load, standard cells of full load (limit 65%)
     - 63.1% (72.4 of 114.8 mW), pass
   * - Flops behind clock gates (at least 90%)
     - 96.8% (8,678 of 8,966), pass
   * - Operand isolation, steering / gain inputs (at most 10%)
     - 0.02% / 0.03%, pass
   * - Scan shift through eight chains
     - pass
   * - Four-state check
     - pass
   * - Floorplan and scan check on the placed database (``make check-floorplan``, run after the
       sign-off run)
     - pass (worst SRAM load 33.69 um from its pin)
   * - Utilization (53% within 5 points)
     - 61.4%, fail (44,954 standard cells, 1,070,108 um2)

The SRAM power in the totals is an estimate from the SRAM Liberty.

Release run
-----------

``signoff run signoff/sharpen.toml --release -j 4 --out build/signoff/release`` ran on run 018's
build beside the main sign-off run, once the GDS was written. Its DRC runs without the extra rule
sets at this size::

    PASS  drc          3 of 3 items passed, 1626 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sharpen: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hand-off views
--------------

``make handoff RUN=018 NUM_THREADS=8`` wrote every view from run 018's final database, and
MANIFEST names run 018, commit 92be747 and the checksum of each of the 16 views. The LEF check
read the written abstract::

    lef: size: SIZE 3680 BY 920: PASS
    lef: signal pin shapes by edge: west 148, east 19, north 0, south 0, inside 0: PASS
    lef: signal pin layers: Metal3: PASS
    lef: supply pin layers: TopMetal1: PASS
    lef: obstruction layers: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1: PASS
    lef: TopMetal2: free: PASS

Both SDC files were read by the timer without warnings. ``make handoff-compare`` gave the
differences of runs 015 and 017 to the picosecond: clock-to-output within 1 ps at every corner,
input checks of the models optimistic by up to 0.357 ns (slow), 0.217 ns (typical) and 0.141 ns
(fast), and 0.147 ns (core_clk to axi_clk) and 0.237 ns (axi_clk to core_clk) of hold between the
two clocks at the fast corner. The pin table that ``scripts/handoff_pins.tcl`` writes from run
018's database is the one in the integration notes, character for character.

The block and model sessions of ``make handoff-compare`` were run again at all three corners with
the four ``set_timing_derate`` lines removed from compare.sdc. Every port group and check then
gives the same slack in the model as in the block within 1 ps, so the optimism at the inputs is
the 5% derate, which the timer applies to a model's delay arcs but not to its setup and hold arcs.

What was not done
-----------------

The routed utilization stays over its limit, and its row in signoff/pending lists the four
attempts. The GDS was not compared with run 017's by a layout XOR; the equal DEF stands for it.
