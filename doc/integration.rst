Integration notes
=================

The block ``sharpen`` is a hard macro of the chip, a 4:1 strip placed between the statistics engine
(north) and the frame-buffer controller (south). Luma enters from the neighbour on the west edge and
leaves to the neighbour on the east edge. The AXI4-Lite port, both clocks, both resets and the test
ports are on the west edge too. The long edges have no pins.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Edge
     - Ports
     - Pins
   * - West
     - ``s_axis_luma_*``, ``s_axil_*``, ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 148
   * - East
     - ``m_axis_luma_*``
     - 19

Pins are on Metal2 to Metal4.

Clocks
------

Both clocks must come from one source. axi_clk is core_clk divided by two, with rising edges
aligned. The block times the paths between the two clocks as a synchronous path and has no
synchronisers on them. A divider that can slip a cycle would corrupt the copy of settings and the
status bits. The AXI4-Lite ports are timed against axi_clk at
the boundary, so drive and sample them with axi_clk or a clock of the same phase.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 20

   * - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - core_clk
     - 8.333
     - 0.25
     - 0.05
   * - axi_clk
     - 16.666
     - 0.5
     - 0.05
   * - Scan shift (core_clk on both ports)
     - 50
     - 0.25
     - 0.05

Setup is signed off at the slow corner (1.08 V, 125 C), and hold at the slow and fast corners.
Inside the block, a delay at the axi_clk root matches its insertion delay to that of core_clk. The
insertion delays of both trees are not measured yet, and the run record of the clock tree stage
will give them.

Chroma delay
------------

The neighbour delays chroma by a register setting. Set it to two line periods plus K cycles, where
K is the fixed latency of the specification, section Latency. K is the same in all frames and does
not depend on EIGEN_BITS, the settings or bypass. It is not measured yet. The workload run prints it
as ``FIGURE fixed_latency_cycles``.

K holds when the pixels of a line arrive on consecutive cycles and the line period is constant,
which is how the camera sends them. A gap inside a line delays the luma output by the gap, and no
fixed chroma delay can follow that.

Port timing
-----------

The budgets below are the outside share of each path, counted from the mean clock arrival at the
block's port registers. The minimum outside delay is 0 on all ports, so the block meets hold with
no help from the outside. Every input is driven by sg13g2_buf_4.

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 20 18

   * - Ports
     - Clock
     - Outside, max (ns)
     - Inside (ns)
     - Load (fF)
   * - ``s_axis_luma_*`` in and out
     - core_clk
     - 3.3
     - 5.0
     - 10
   * - ``m_axis_luma_*``
     - core_clk
     - 3.3
     - 5.0
     - 10
   * - ``s_axil_*`` in and out
     - axi_clk
     - 9.2
     - 7.5
     - 20
   * - Every port in scan shift
     - shift clock
     - 20
     - 30
     - 10

The luma neighbours sit next to the block, so their share is small. The AXI4-Lite fabric is far
away and takes more than half of the axi_clk period. The reset inputs are asynchronous and are
bounded by a maximum delay instead of a clock budget. test_mode is static.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchroniser in its own
domain, so its clock must run for the release to take effect. Either reset can be asserted and
released alone, and neither changes the other domain. What you see at the ports during each reset
is given in the interface specification, section Resets.

A sequence that avoids the special cases:

1. assert both resets and start both clocks,
2. release axi_rst_n and write the settings (update is not needed for the first frame, since the
   first start of frame after a core reset copies the settings anyway),
3. release core_rst_n,
4. start the luma stream with a start of frame.

If core_rst_n is released first and a frame starts before the settings are written, that frame
runs with the reset values, which include bypass. Set update to apply your settings at the next
frame.

A core reset cuts an open output line without TLAST. Reset the downstream neighbour with
core_rst_n, or make it discard the line. The testbench holds each reset for eight core_clk cycles,
and shorter pulses are not verified. Keep test_mode low in functional mode. When it is high, the
reset ports drive the flops directly, without the synchronisers.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, which contain every flop.
Shift runs at 20 MHz with scan_en high and test_mode high. Drive the same test clock onto both
core_clk and axi_clk. scan_en also opens the clock gates, so you don't need to enable any function
for shift.

Chains 0 to 6 contain core_clk flops only. Chain 7 starts with the axi_clk flops, then passes a
lockup latch (sg13g2_dllrq_1, transparent while axi_clk is low) and ends with core_clk flops. So
``scan_in[7]`` is captured by axi_clk flops and its budget counts from the axi_clk port.

The latch sets the skew between the two clock ports that shift tolerates. The last axi_clk flop
launches a bit on the rising edge of axi_clk, and the latch passes it only when axi_clk falls, half
a shift period later. The first core_clk flop after the latch must capture the previous bit before
the new one arrives, and the new bit before the next core_clk edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - core_clk later (hold)
     - core_clk earlier (setup)
   * - Half a shift period
     - 25.0 ns
     - 25.0 ns
   * - Latch delay from GATE_N, about
     - +0.15 ns (fast corner)
     - -0.8 ns (slow corner)
   * - Scan flop hold or setup, about
     - 0 ns (hold is negative)
     - -0.5 ns (slow corner)
   * - Skew tolerated
     - more than 25 ns
     - about 23.7 ns

Keep the arrival of the test clock at core_clk within 23 ns of its arrival at axi_clk, either way.
The difference between the two trees inside the block comes off this figure. The clock script
matches them. In run 011 the mean insertion delays of core_clk and axi_clk were 3.965 and 3.945 ns
at the slow corner and 1.953 and 1.723 ns at the fast corner.
The block's shift timing is signed off with both ports on one clock and no skew between them.

Supply and power grid
---------------------

The block's supply pins, VDD and VSS, are on TopMetal1. Inside the block the grid uses Metal1
followpins, Metal5 and TopMetal1, and signals route on Metal1 to Metal5. TopMetal2 is left to the
chip. You can run the chip grid and chip signals across the block on TopMetal2 and connect the grid
to the block's TopMetal1 pins with vias. Nothing of the chip may use TopMetal1 or lower layers over
the block.

The block is held to a static IR drop of 3% on each rail, measured from its TopMetal1 pins at the
workload's power. The drop of the chip grid from the pads to those pins adds to that of the block,
so the chip's grid must keep its own drop within the chip's budget for these rails minus the
block's 3%. Sign-off measured 0.20% (2.4 mV) at the workload's 114.5 mW on run 011's layout.

Hand-off views
--------------

``make handoff`` writes the views of the final database to ``build/sharpen/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - sharpen.gds
     - The layout, with the SRAMs' own layout merged in
   * - sharpen.lef
     - Abstract with the pins and the occupied layers
   * - sharpen.v
     - Scan-inserted netlist of the final database
   * - sharpen.spef
     - Parasitics of the flow's extraction, unscaled
   * - sharpen_slow.lib, sharpen_typ.lib, sharpen_fast.lib
     - Timing models, each written in a session that loads only its own corner
   * - sharpen_func.sdc, sharpen_shift.sdc
     - Constraints by mode

The power reports at idle, partial and full load come from ``make power``, which writes
``idle.power.json``, ``partial.power.json`` and ``workload.power.json`` to
``build/sharpen/power``.

The SDC sets the port budgets from the mean clock arrival at the registers with a procedure of
the sign-off command (``/opt/signoff/sdc.tcl``), so a chip-level session that reads it needs that
command installed, or must replace those lines with its own budgets.
