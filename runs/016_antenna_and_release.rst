Runs 016 and 017: clean rebuild, antenna repair and release
===========================================================

Run 016 is one whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
da94f22, with build/ empty, at 8 threads. The only change after run 015 is in the ECO stage,
whose antenna rounds place diodes with a 20% ratio margin, in four rounds at most. Run 017 is
commit b9e8136, which changes the ECO stage again (gate pins that still break the rule after the
diode round are buffered). It ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
that commit, into which run 016's databases up to routing were copied with their stamps. The
scripts and settings of those stages are the same in both commits, so make rebuilt only the ECO
stage, the final views and the GDS, and ran every check again.

Rebuild from an empty build/
----------------------------

Run 016 gave the same figures as runs 014 and 015 at every stage, which shows that the flow
repeats exactly at 8 threads from committed files alone:

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs 014 and 015
     - Run 016
     - Time in run 016
   * - Synthesis, standard cells
     - 32,371
     - 32,371
     - 54 s
   * - Placement, utilization
     - 54%
     - 54%
     - 298 s with global placement
   * - Clock tree: hold cells / setup WNS
     - 2,060 / +0.402 ns
     - 2,060 / +0.402 ns
     - 325 s
   * - Global route, setup WNS (flow estimate)
     - +0.177 ns
     - +0.177 ns
     - 1,950 s with detailed route
   * - ECO: hold cells / antenna nets after the first reroute
     - 2,417 / 17 (run 015)
     - 2,417 / 17
     - 4,695 s
   * - Final, flow extraction: setup / hold
     - +0.030 / +0.073 ns (run 015)
     - +0.030 / +0.073 ns
     - 28 s

Its sign-off timing reports give the same worst path in each mode and corner as run 015.

Antenna
-------

The ECO's first antenna round placed 20 diodes on the 17 nets that broke the rule after its
reroute, and the next reroute left one. Three more rounds each added a diode to it, and the
report after the last one is the same as run 015's (the lines on gate and side area left out)::

    Net: u_pixel_path.u_gradient_tensor.gy\[0\]
      Pin:   hold12640/A (sg13g2_dlygate4sd3_1)
        Layer: Metal2
          Partial area ratio:  217.81
          Cumulative area ratio:  217.81
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The required ratio of 200 shows that no diffusion reaches that Metal2 piece, although five
diodes were on the net. The database shows why. The hold buffer sits at (2403.84, 589.68) um,
and four of the diodes stand in the same column 30 to 72 um below it, at y = 517.86, 521.64,
555.66 and 559.44 um, where the legaliser found room. The ratio did
not move from round to round, so the router joined them to the net away from the Metal2 piece
that runs to the buffer's input. A larger ratio margin cannot help with that.

The ECO stage now buffers such a gate instead: from its second round, each gate pin that the
antenna report still flags gets an sg13g2_buf_2 at its own location (gate area 0.213 um2 against
0.109 um2 for the delay cell), only the new cell is legalised, the net's wires are cleared and
the net is routed again. In run 017 the buffer landed 13.7 um from hold12640 and the check found
no violation after the second round::

    eco: hold12640/A on u_pixel_path.u_gradient_tensor.gy\[0\] buffered by antenna_buffer_0
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The ECO stage took 3,825 s, 870 s less than in run 016, because it stopped after two rounds.

Sign-off
--------

Run 016 (GDS of commit da94f22) failed on the antenna net alone::

    FAIL  antenna      0 of 1 items passed, 98 s
            fail nets: 1 nets break an antenna rule: u_pixel_path.u_gradient_tensor.gy[0] on Metal2 at hold12640/A (ratio 217.81, at most 200.00)
    SIGNOFF FAIL sharpen (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

Its DRC deck with the extra rule sets took 6,154 s and found nothing, and LVS passed.

Run 017 (GDS of commit b9e8136)::

    PASS  antenna      1 of 1 items passed, 108 s
    PASS  slack        39 of 39 items passed, 286 s
    PASS  lvs          10 of 10 items passed, 1411 s
    PASS  drc          3 of 3 items passed, 5897 s
    SIGNOFF PASS sharpen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, the DRC deck with its extra rule sets in 5,897 s. The run wrote its figures
to runs/signoff.csv (``--record``), which is why record is not applicable in it. The make target
still failed, on the utilization check alone::

    signoff: failed: utilization

Worst path of each mode and corner from the sign-off timing reports of run 017, the same paths
and slacks as in runs 015 and 016 (ns)::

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

The static IR drop is 0.14% on each rail (1.68 mV on VDD, 1.71 mV on VSS at the workload's
power), and every SRAM landing path keeps +0.918 ns or more of setup slack on the extracted
routes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 016
     - Run 017
   * - Idle power, standard cells of full load (limit 15%)
     - 4.3%
     - 4.3% (4.95 of 114.8 mW)
   * - Partial load, standard cells of full load (limit 65%)
     - 63.1%
     - 63.1% (72.4 of 114.8 mW)
   * - Flops behind clock gates (at least 90%)
     - 96.8% (8,678 of 8,966)
     - 96.8% (8,678 of 8,966)
   * - Operand isolation, steering / gain inputs (at most 10%)
     - 0.02% / 0.03%
     - 0.02% / 0.03%
   * - Scan shift through eight chains
     - pass
     - pass
   * - Four-state check
     - pass
     - pass
   * - Floorplan and scan check on the placed database
     - pass (worst SRAM load 33.69 um from its pin)
     - same placement
   * - Utilization (53% within 5 points)
     - 61.4%, fail
     - 61.4%, fail (44,954 standard cells, 1,070,108 um2)

Utilization
-----------

The routed utilization stays over its limit, and the row in signoff/pending keeps it. The clock
tree is the largest part of the growth from placement, 143,354 um2 of clock cells after the tree
(3,708 cells, 3,065 of them sg13g2_buf_16). The tree builder chooses sg13g2_buf_16 for the
segments of the tree's wires and for its sink clusters, so a third attempt gave it sg13g2_buf_4
for the wire segments (``-tree_buf``, which changed 1,630 of them), and a fourth the same for the
sink clusters too. Both were built on run 016's
placement in a scratch folder at 4 threads and compared after the clock-tree stage:

.. list-table::
   :header-rows: 1

   * - After the clock-tree stage
     - Run 016
     - Tree buffer sg13g2_buf_4
     - Tree and sink buffers sg13g2_buf_4
   * - Clock cells, um2
     - 143,354
     - 93,110
     - 80,851
   * - Hold cells / um2
     - 2,060 / 33,639
     - 2,543 / 41,526
     - 3,046 / 49,740
   * - Mean core_clk insertion delay at slow
     - 3.79 ns
     - 5.23 ns
     - 5.32 ns
   * - Setup WNS (flow estimate)
     - +0.402 ns
     - +0.169 ns
     - +0.103 ns
   * - Utilization
     - 60.2%
     - 59.0%
     - 58.9%

The smaller buffers save 1.2 and 1.3 points, and the longer tree that they build gives back part
of the saving in hold cells, takes 0.23 and 0.30 ns from the setup margin through the 5% clock
derate on a 1.5 ns longer insertion delay, and leaves the routed figure, with the ECO's 1.2
points, still near 60%. Neither was taken. Together with runs 014 and 015 (the clock-tree hold
margin held to the SRAM inputs, and sg13g2_buf_4 as the sink buffer alone), that makes the
attempts that the pending row lists. The 53% that set the outline was a placed figure, and the
routed figure cannot come down to it without a larger outline, which the specification fixes.

Release run
-----------

``signoff run signoff/sharpen.toml --release`` ran on run 017's build in a folder of its own,
beside the main sign-off run, with 4 jobs. A release runs the DRC deck without the extra rule
sets at this size, so its DRC took 1,950 s::

    PASS  antenna      1 of 1 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS sharpen: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared run 017 with the figures of run 015 in runs/signoff.csv, since the
main run writes the file only at its end.

Hand-off views
--------------

``make handoff RUN=017`` wrote every view from run 017's final database, and MANIFEST gives
run 017, commit b9e8136 and the checksum of each. The LEF check read the written abstract::

    lef: size: SIZE 3680 BY 920: PASS
    lef: signal pin shapes by edge: west 148, east 19, north 0, south 0, inside 0: PASS
    lef: signal pin layers: Metal3: PASS
    lef: supply pin layers: TopMetal1: PASS
    lef: obstruction layers: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1: PASS
    lef: TopMetal2: free: PASS

``make handoff-compare`` gave the same differences between the models and the block as on run
015, to the picosecond: clock-to-output within 1 ps at every corner, and input checks of the
models optimistic by up to 0.357 ns (slow, AXI4-Lite setup), 0.217 ns (typical) and 0.141 ns
(fast). The paths between the two clocks keep 0.147 ns (core_clk to axi_clk) and 0.237 ns
(axi_clk to core_clk) of hold at the fast corner. The pin table that ``scripts/handoff_pins.tcl``
writes from run 017's database equals the one in the integration notes row by row, and the clock
arrivals that the hand-off SDC counts from are those of run 015 (core_clk 3.775 and 1.598 ns,
axi_clk 3.781 and 1.585 ns at slow and fast).

To find the cause of the optimistic input checks, the block and model sessions of
``make handoff-compare`` were run again at the slow and fast corners on run 017's views, with the
four ``set_timing_derate`` lines removed from compare.sdc in both. Every port group then gives the
same slack in both sessions, within 1 ps::

    corner ports     check     block    model
    slow  luma in   setup     6.413    6.413
    slow  luma in   hold     -2.527   -2.527
    slow  AXI in    setup     6.142    6.142
    slow  AXI in    hold     -2.892   -2.892
    fast  luma in   setup     5.616    5.616
    fast  AXI in    setup     6.814    6.814

The model's slacks equal those that it gives with the derates, so the timer derates the model's
delay arcs but not its setup and hold arcs, and the difference is the 5% on the block's own input
paths and clock tree. The integration notes give this cause.

What was not done
-----------------

Run 017 is not a run from an empty build/: its stages up to routing are run 016's, whose
scripts and settings equal commit b9e8136's. A whole ``make signoff`` from an empty build/ at the
final commit was not run, because it takes about three hours on this machine. The tree-buffer
trials stopped after the clock-tree stage and were not routed.
