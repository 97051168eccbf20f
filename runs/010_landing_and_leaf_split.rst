Landing-register pull and clock-leaf splitting at the tree
=========================================================

Runs 008 and 010 took the frozen netlist of run 006 through the flow with three changes tried
against its sign-off misses: setup and hold repair again on the global routes, clock nets split
by span as well as by fanout after the tree, and the SRAM landing registers pulled to their
A_DOUT pins after global placement. None of the scripts of these runs was kept as a whole. The
landing-register pull was kept, and the span split and the repair on the global routes were
dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 008
     - Run 010
   * - Change
     - none
     - repair on the global routes, trunks split by span
     - landing pull, leaves split by span (176 nets)
   * - Setup WNS, flow extraction (ns)
     - +0.078
     - +0.152
     - -0.171
   * - Setup WNS, sign-off (ns)
     - -0.330
     - -0.207
     - not judged to the end
   * - Hold WNS (ns)
     - -0.125 (sign-off)
     - -0.065 (sign-off)
     - +0.011 (flow)
   * - Clock-pin slew at typical (ps)
     - 230 on 35 pins
     - 210 on 13 pins
     - not judged to the end
   * - Farthest A_DOUT load from its pin (um)
     - 298
     - 269
     - 39
   * - Detailed route (s)
     - not recorded
     - 3,102
     - 3,809

Run 008's sign-off still missed setup on the gain write-enable decode (s_axil_wstrb to a
gain-byte gate enable, 15 endpoints) and hold on s_axis_luma_tuser at the fast corner. Its worst
clock slew came from one 1 mm leaf in the steering unit that the split had not reached.

Run 010's two setup misses were in the eigen squarer stage (s2_scaled_e to s3_cross), with
0.74 ns of skew between launch and capture that the extra leaf buffers had added. Its landing
paths gained slack (+0.915 to +0.953 ns at all six macros, against +0.53 to +0.94 ns in run
006), and every A_DOUT load sat within 39 um of its pin, so the pull joined the flow and the
floorplan check gained the 150 um rule.

Splitting every spread leaf at the tree moved too many sinks. The slew fix is now made after
routing, on the few leaves that the extracted routes show over the target.
