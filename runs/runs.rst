Runs
====

One row for each flow run that decided something. Timing is at slow_1p08V_125C with 5% OCV and
the specification's uncertainty; hold at fast_1p32V_m40C. Area is the core utilization by
standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - 002
     - E = 10, area-mapped
     - global route (detailed route stopped)
     - -1.123 (global route)
     - not recorded
     - +0.049 (after the tree)
     - 0
     - 5,590 at the first detailed-route iteration
     - 59% after the tree
   * - 003
     - E = 12, delay-mapped
     - placement
     - +0.003
     - 0
     - -0.301 (before the tree)
     - not routed
     - not routed
     - 56%
   * - 004
     - E = 12, before re-pipelining, 3,500 by 875 um
     - GDS
     - -0.273 (sign-off)
     - not recorded
     - -0.152 (sign-off, slow)
     - 0
     - 0 router violations, 11 antenna nets
     - 61%
   * - 005
     - E = 12, re-pipelined (frozen), 3,500 by 875 um
     - placement
     - +0.323
     - 0
     - -0.297 (before the tree)
     - not routed
     - not routed
     - 59%
   * - 006
     - frozen RTL, 3,680 by 920 um
     - GDS, sign-off
     - -0.330 (sign-off)
     - -0.688 (sign-off)
     - -0.125 (sign-off)
     - 0
     - 0 router violations, 0 antenna
     - 60.4%
   * - 008
     - frozen RTL, repair on the global routes, trunks split by span
     - GDS, sign-off timing
     - -0.207 (sign-off)
     - -1.63 (sign-off)
     - -0.065 (sign-off)
     - 0
     - 0 router violations
     - 61.1%
   * - 010
     - frozen RTL, landing pull, leaves split by span
     - GDS
     - -0.171 (flow extraction)
     - not recorded
     - +0.011 (flow extraction)
     - 0
     - 0 router violations, 0 antenna
     - not recorded
   * - 011
     - AXI4-Lite capture, landing pull, ECO stage
     - GDS, ``make signoff``
     - -0.339 (sign-off)
     - -1.073 (sign-off)
     - -0.018 (sign-off)
     - 0
     - 0 (DRC deck), 0 router violations, 0 antenna
     - 60.2%
   * - 012
     - run 011 with the ECO on max and min RC parasitics
     - GDS, sign-off without the DRC deck
     - -0.100 (sign-off)
     - -0.100 (sign-off)
     - +0.053 (sign-off)
     - 0
     - DRC deck not run, 0 router violations, 0 antenna
     - 60.2%
   * - 014
     - eigen unit of 22 cycles (K 47), activity gate closed in blanking, fitted wire estimates, clean checkout
     - GDS, ``make signoff``
     - -0.056 (sign-off)
     - -0.197 (sign-off)
     - -0.035 (sign-off)
     - 0
     - 0 (DRC deck), 0 router violations, 0 antenna
     - 60.2%
   * - 015
     - run 014 with ECO margins of 0.20 ns (setup) and 0.15 ns (hold)
     - GDS, ``make signoff`` from run 014's routed database
     - +0.030 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (DRC deck), 0 router violations, 1 antenna net
     - 61.4%
   * - 016
     - run 015's netlist, ECO diodes with a 20% ratio margin, clean checkout
     - GDS, ``make signoff``
     - +0.030 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (DRC deck), 0 router violations, 1 antenna net
     - 61.4%
   * - 017
     - run 016 with the ECO buffering the last antenna gate
     - GDS, ``make signoff`` from run 016's routed database
     - +0.030 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (DRC deck), 0 router violations, 0 antenna
     - 61.4%
   * - 018
     - commit 92be747 (the design and flow of run 017), clean checkout, release 1.0
     - GDS, ``make signoff``, ``--release``, ``make handoff``
     - +0.030 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (DRC deck), 0 router violations, 0 antenna
     - 61.4%
   * - 019
     - commit 39816fa (the design and flow of run 018), clean checkout, release 1.0.1
     - GDS, ``make signoff``, ``--release``, ``make handoff``
     - +0.030 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (DRC deck), 0 router violations, 0 antenna
     - 54.4% placed, 61.4% routed
   * - 020
     - run 019's placed database, clock-tree trials 1 to 7
     - clock tree (placement estimates)
     - +0.398 (trial 7, after the tree)
     - not recorded
     - not recorded
     - 0
     - not routed
     - 54.4% placed
   * - 021
     - commit 5951e16, designed clock tree, clean checkout
     - GDS, ``make signoff`` (electrical failed: SRAM input slew)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 (DRC deck)
     - 54.4% placed
   * - 022
     - commit 1d2ab33, clean checkout
     - GDS, ``make signoff`` (build lost before the release run)
     - +0.185 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 0
     - 0 (DRC deck), 0 antenna
     - 54.4% placed, 56.7% routed
   * - 023
     - commit 1d2ab33 (run 022 repeated), clean checkout, release 1.1
     - GDS, ``make signoff``, ``--release``, ``make handoff``
     - +0.185 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 0
     - 0 (DRC deck), 0 router violations, 0 antenna
     - 54.4% placed, 56.7% routed
   * - 024
     - commit 1d2ab33 (release 1.1), limits file at the planned 32,000 cells
     - synthesis, ``signoff run --only size``
     - not run
     - not run
     - not run
     - not run
     - not run
     - 31,552 logic cells of at most 48,000
