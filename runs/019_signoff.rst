Run 019: sign-off and release 1.0.1
===================================

Run 019 is one whole ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` from a clean checkout
of commit 39816fa with build/ empty. The RTL, constraints and flow scripts of that commit equal
those of run 018. What changed is how the record is judged and what the project's own checks
cover: utilization is read on the placed design, a gate activity check and a lane proof join the
own checks, and the timing models carry the block's on-chip variation at their inputs. It took
3 h 34 min on this machine, 2 h 1 min of it to the GDS.

Rebuild from an empty build/
----------------------------

Every stage gave the figures of run 018. The logs of placement, clock tree, routing, ECO and
final stages equal run 018's line by line apart from run times, and the placed and final DEF files
equal run 018's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 018
     - Run 019
     - Time in run 019
   * - Synthesis, standard cells
     - 32,371
     - 32,371
     - 74 s
   * - Placement, utilization
     - 54.4%
     - 54.4%
     - 381 s with global placement
   * - Clock tree: hold cells / setup WNS
     - 2,060 / +0.402 ns
     - 2,060 / +0.402 ns
     - 303 s
   * - Global and detailed route
     - 0 overflow, 0 violations
     - 0 overflow, 0 violations
     - 2,495 s
   * - ECO: hold cells / antenna nets after the last round
     - 2,417 / 0
     - 2,417 / 0
     - 3,749 s
   * - Final, flow extraction: setup / hold
     - +0.030 / +0.073 ns
     - +0.030 / +0.073 ns
     - 29 s

Sign-off
--------

The sign-off command passed every check on the GDS of run 019::

    PASS  bench        16 of 16 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 1020 s
    PASS  rtl          7 of 7 items passed, 1123 s
    PASS  antenna      1 of 1 items passed, 145 s
    PASS  slack        39 of 39 items passed, 284 s
    PASS  ir           2 of 2 items passed, 882 s
    PASS  lvs          10 of 10 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 5574 s
    SIGNOFF PASS sharpen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC deck with its extra rule sets found nothing. The run wrote its figures to runs/signoff.csv
(``--record``), and they equal run 018's, so the file did not change. The make target ended with
``signoff: all checks passed``.

Every own check passed beside it::

    SCAN PASS
    power: idle standard cells 4.3% of full load, limit 15%: PASS
    power: partial standard cells 63.1% of full load, limit 65%: PASS
    gated flops: 8678 of 8966 flops behind a clock gate, 96.8% (target at least 90%)
    isolation: steering multiplier inputs flat_noise/workload 0.02% (0.0016 against 9.1112 toggles per cycle), limit 10%: PASS
    isolation: gain multiplier inputs flat_noise/workload 0.03% (0.0013 against 4.3056 toggles per cycle), limit 10%: PASS
    utilization: placed 54.4% of the core (target 53%, within 2 points)
    gate_activity: PASS
    prove_lane: PASS

The four-state check passed as well. The worst paths of each mode and corner are those of run 018,
with the same slacks, and every SRAM landing path keeps +0.918 ns or more of setup slack.

Utilization where the specification defines it
-----------------------------------------------

The utilization check now reads the placed database of the run (4_place) against 53% within the
2 points that the specification derives, and prints the routed figure beside it with the cell
area added after placement by kind::

    utilization: placed 36456 standard cells, 846797 um2, and 6 macros, 900614 um2
    utilization: after placement, tree      3928 cells    +149632 um2  +4.66 points
    utilization: after placement, hold      4477 cells     +73108 um2  +2.28 points
    utilization: after placement, repair       5 cells        +78 um2  +0.00 points
    utilization: after placement, diodes      88 cells       +479 um2  +0.01 points
    utilization: after placement, resized      8 cells        +15 um2  +0.00 points
    utilization: routed 44954 standard cells, 1070108 um2, 61.4% of the core (information, not judged)
    utilization: placed 54.4% of the core (target 53%, within 2 points)
    utilization: PASS

Given run 018's clock-tree database (60.2%) as the placed database, the check failed as it
should::

    utilization: placed 60.2% of the core (target 53%, within 2 points)
    utilization: FAIL

The CI floorplan check reads the same target and tolerance from the Makefile and gave 54.3% on
the globally placed database in CI. The utilization row of signoff/pending, kept from run 011 to
run 018 while the routed figure was read against 53%, is removed, and no open item remains.

Gate activity and the lane proof
--------------------------------

Two survivors of the mutation check showed only in power, because the sign-off bench may not
look inside the design. ``make gate-activity`` runs the same bench in a top of its own on the idle,
partial and gaps cases of the RTL and checks the activity gate and the six SRAM wrapper gates
against the rules of the specification (section Clock gating). On the RTL of run 019:

.. list-table::
   :header-rows: 1

   * - Run
     - Edges checked
     - Activity gate open
     - Blanking windows checked
     - L0 to L3 gate edges (accesses)
     - G0, G1 gate edges (accesses)
   * - idle
     - 5,736
     - 0
     - 1
     - 0 (0)
     - 0 (0)
   * - partial
     - 41,396
     - 23,118
     - 7
     - 13,440 (8,640)
     - 14,420 (9,610)
   * - gaps
     - 15,064
     - 13,928
     - 3
     - 6,400 (4,224)
     - 6,664 (4,420)

``make gate-activity-mutants`` applies each survivor as a patch to a copy of the RTL, and passes
only because the check fails on each::

    [sram_gate_enable] [partial] cycle 249: u_line_store.u_l0 gate passed the edge, macro idle
    mutant sram_gate_enable rejected by the gate rules in 2 runs: PASS
    [activity_wake] [partial] cycle 11324: activity gate passed 1712 edges in blanking from cycle 9613, first at cycle 9613, before an input beat
    mutant activity_wake rejected by the gate rules in 3 runs: PASS

``make prove-lane`` proves by k-induction that the gradient store and its lane-compare survivor
give equal outputs in every cycle while each line starts after the previous line's second flush
column (32 s). With the read compare inverted in bit 1 instead, the base case fails at once::

    prove_lane: base did not pass, see /var/cache/lane_bad/base.log
    prove_lane: FAIL

The command still counts the three mutants as survivors, because it judges only its own bench.
The specification lists each with the check or proof that covers it.

Release run and hand-off
------------------------

``signoff run signoff/sharpen.toml --release -j 4 --out build/signoff/release`` ran on run 019's
build beside the main sign-off run, once the GDS was written, and took 35 min::

    PASS  drc          3 of 3 items passed, 2103 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sharpen: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff RUN=019 NUM_THREADS=4`` wrote every view (7 min), and MANIFEST names run 019,
commit 39816fa and the checksum of each of the 16 views. The LEF check passed on the same lines
as in run 018, and both SDC files were read by the timer without warnings. The pin table that
``scripts/handoff_pins.tcl`` writes from run 019's database equals the one in the integration
notes. Each model session reported the derate that it added to the input checks::

    handoff: 322 input checks in the model
    handoff: derates add up to 0.357 ns to the input checks   (slow)
    handoff: derates add up to 0.216 ns to the input checks   (typical)
    handoff: derates add up to 0.140 ns to the input checks   (fast)

``make handoff-compare`` with the models of run 019 matched the block on every port group and
check at every corner (largest difference +0.0005 ns, at the typical outputs)::

    compare: slow  AXI in    setup     5.785    5.785   +0.000  axi_clk to axi_clk     match
    compare: slow  AXI in    hold     -3.114   -3.114   +0.000  axi_clk to axi_clk     match
    compare: PASS

The same comparison on release 1.0's models, written from run 018 without the input-check
derates, failed on every input group::

    compare: slow  luma in   setup     6.132    6.413   +0.281  core_clk to core_clk   FAIL, optimistic
    compare: slow  AXI in    setup     5.785    6.142   +0.356  axi_clk to axi_clk     FAIL, optimistic
    compare: fast  AXI in    hold     -1.337   -1.244   +0.094  axi_clk to axi_clk     FAIL, optimistic
    compare: FAIL

Notes of the sign-off command
-----------------------------

The sign-off command printed these notes on run 019. None fails a check, and each is a limit of
what sign-off covers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Note, and what stands for it
   * - rtl
     - Not a full proof: 15 of 29,059 compare points rest on 20,000 random cycles
       (``u_filter_bank.gyy[10]`` to ``gyy[17]`` and seven bits of ``wide_sum``). The SAT run stops
       at a fixed conflict limit. With patience = 16 on run 018's build the limit and the 15
       points were the same, and no other key of the configuration reaches it, so the points stay
       a weakness. The equiv check proves the routed netlist equal to the synthesised one at every
       point
   * - equiv, rtl
     - Compared only with scan_en at 0, and scan_out not compared. Shift is covered by the scan
       shift simulation and shift-mode timing
   * - drc, lvs
     - The six SRAMs are black boxes from the kit, checked at their edges. DRC does not check
       metal density
   * - mutants
     - Six mutants set aside by rule without proof and redrawn, each changing only a RAM's idle
       pins, unused reads, the order of words or scan mode. Three survivors of the draw
       (the fourth listed in the specification survives only some draws)
   * - crossings
     - core_clk and axi_clk are declared related and left to timing. The reset entry for shift
       mode is taken on its reason. Gray coding, pulse widths and data stability are left to the
       bench
   * - routing
     - The router's checker skips some LEF58_ENCLOSURE rules. The DRC deck checks the GDS in full
   * - power, ir
     - Activity from a simulation without cell delays, so glitch power is left out. IR drop is
       static, with ideal supplies at the TopMetal1 pins
   * - corners
     - The extraction rules are nominal only. Max and min RC are their capacitance times 1.12
       and 0.88
   * - constrained
     - axi_rst_n and core_rst_n are timed by set_max_delay alone, with no port budget

What was not done
-----------------

The GDS was not compared with run 018's by a layout XOR; the equal DEF stands for it. The 15
equivalence points above are not proved.
