# Sharpening stage

`sharpen` is the structure-tensor sharpening stage of the camera ISP's luma path. It estimates
the local orientation and coherence of the image from a smoothed gradient tensor, steers a
second-derivative detail term along that orientation, blends it with a difference of Gaussians
by coherence, and adds it back to each pixel through an 8x8 gain table. It takes one 12-bit pixel
per cycle at 120 MHz on lines of up to 1,920 pixels, with a fixed latency of two line periods
plus 45 cycles. It is one flat block on IHP SG13G2 with six 512x64 SRAMs (four luma lines, two
gradient lines), explicit clock gates and operand isolation, laid out as a 4:1 strip of
3,680 by 920 um.

![Routed block](runs/006_final.png)

The block is **not signed off**. The RTL is frozen, and the block is routed to a GDS with no
router violations, and LVS, equivalence, gate-level simulation, routing, antenna, grid and IR
checks pass on it. The sign-off command, run on that GDS in both modes, still finds hold misses
of up to 0.125 ns, AXI4-Lite paths 0.330 ns short at the slow corner, a few slew and capacitance
misses, and the items listed in signoff/pending. The DRC deck had not finished on this GDS.

## Targets and results

| Item | Target | Result | Run |
|---|---|---|---|
| Clock | core_clk 8.333 ns at slow_1p08V_125C, both modes | setup -0.330 ns (7 AXI read endpoints), hold -0.125 ns (input ports and a scan path), sign-off timing with extracted max RC | runs 006 |
| Size | about 32,000 cells | 31,746 standard cells after synthesis at EIGEN_BITS 12 (30,930 without buffers and ties) | runs 001, 005 |
| Macros | six 512x64 SRAMs | six RM_IHPSG13_1P_512x64_c2_bm_bist, 900,614 um2 | runs 006 |
| Utilization | 53%, which sets the outline | 53% placed (outline 3,680 by 920 um set from it), 60.4% routed with tree, hold and port buffers | runs 005, 006 |
| Throughput | one pixel per cycle | 1,000 pixels per 1,000 cycles | bench workload |
| Fixed latency | at most 48 cycles | 45 cycles, equal on every beat | bench workload |
| Luma input and output delay | 3.3 ns / 3.3 ns | met in setup; input hold misses by up to 0.125 ns at the fast corner | runs 006 |
| AXI4-Lite input and output delay | 9.2 ns of 16.7 ns | s_axil_araddr to the read data register 0.330 ns short | runs 006 |
| SRAM landing margin (R10) | positive at the slow corner | +0.53 ns (L1) to +0.94 ns, routed, flow extraction | runs 006 |
| Idle power | standard cells at most 15% of full load | 4.6% (5.07 of 110.5 mW, routed netlist and parasitics, typical) | runs 006 |
| Partial load | at most 65% of full load | 65.2% standard cells (missed), 62.2% total (routed; macro power an estimate from the SRAM Liberty) | runs 006 |
| Flops behind clock gates | at least 90% | 96.9% (8,105 of 8,362) on the routed database | runs 006 |
| Operand isolation | at most 10% of the textured toggle rate | steering inputs 0.02%, gain inputs 0.03% (RTL simulation) | runs 006 |
| Static IR drop | at most 3% per rail | 0.16% (sign-off, workload power 115.1 mW) | runs 006 |
| Scan | eight chains, all flops | eight chains of 1,045 or 1,046 flops; shift simulation passes on the routed netlist | runs 006 |
| Sign-off | SIGNOFF PASS | not reached; open items in signoff/pending | runs 006 |

## Using it

You need the installed tools that the flow and checks call: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit in `$PDK_ROOT` and the OpenROAD flow's ihp-sg13g2 platform in `$FLOW_HOME`, and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case regeneration, bench, coverage and mutants by `signoff`, the flow through global placement with its layout and constraint checks, and `signoff --early` on the placed database |
| `make cases` | regenerate the bench cases in tests/cases from the model |
| `make synth floorplan pdn place cts route final` | the flow stage by stage, a database after each in build/sharpen |
| `make signoff` | rebuild to GDS, run the sign-off command in both modes, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in build/sharpen/handoff |
| `make scan-sim xcheck power gated-flops isolation utilization` | the project's own checks, one at a time |
| `make check-floorplan ODB=...` | floorplan and scan targets on a placed database |

`.ci/run` installs the Debian packages it needs and calls `make ci`. The full rebuild and
sign-off (`make signoff`) takes about two hours with 8 threads and is not part of CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python model and the case generator |
| tb/, tests/ | testbench, generated cases, eigen unit bench, and the sources of the scan, four-state and power checks |
| constraints/ | SDC for the func and shift modes |
| flow/, scripts/, Makefile | the Tcl flow and the project's own checks |
| signoff/ | sign-off configuration, the specification's locked limits and the open items |
| runs/ | run table and records |
