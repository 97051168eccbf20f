# Sharpening stage

`sharpen` is the structure-tensor sharpening stage of the camera ISP's luma path. It estimates
the local orientation and coherence of the image from a smoothed gradient tensor, steers a
second-derivative detail term along that orientation, blends it with a difference of Gaussians
by coherence, and adds it back to each pixel through an 8x8 gain table. It takes one 12-bit pixel
per cycle at 120 MHz on lines of up to 1,920 pixels, with a fixed latency of two line periods
plus 45 cycles. It is one flat block on IHP SG13G2 with six 512x64 SRAMs (four luma lines, two
gradient lines), explicit clock gates and operand isolation, laid out as a 4:1 strip of
3,680 by 920 um.

![Routed block](runs/012_final.png)

The block is **not signed off**. It is routed to a GDS on the frozen outline. On the last GDS
(run 012) the sign-off command passes LVS, gate-level simulation, crossings, structure,
placement, routing, antennas, grid, IR drop, clocks and power, with hold met in both modes at
every corner. Equivalence, the bench, coverage and mutants passed in run 011's whole
`make signoff`, on the same RTL and synthesized netlist. Two items still fail: one eigen path
misses setup by 0.100 ns at the slow corner, and two SRAM data inputs see 0.76 ns of slew
against 0.595 ns. The routed utilization is 60.2% against 53%. The DRC deck passed on run 011's
GDS and was not run again on run 012's, whose wires were all routed again by its ECO stage.
signoff/pending lists the misses with their figures.

## Targets and results

| Item | Target | Result | Run |
|---|---|---|---|
| Clock | core_clk 8.333 ns at slow_1p08V_125C, both modes | setup -0.100 ns on 1 eigen endpoint, hold +0.053 ns, sign-off timing with max RC at slow and min RC at fast | 012 |
| Size | about 32,000 cells | 31,929 standard cells after synthesis at EIGEN_BITS 12 (31,113 without buffers and ties) | 011 |
| Macros | six 512x64 SRAMs | six RM_IHPSG13_1P_512x64_c2_bm_bist, 900,614 um2 | 012 |
| Utilization | 53%, which sets the outline | 53% placed (outline 3,680 by 920 um set from it), 60.2% routed with tree, hold and port buffers | 005, 012 |
| Throughput | one pixel per cycle | 1,000 pixels per 1,000 cycles | bench workload |
| Fixed latency | at most 48 cycles | 45 cycles, equal on every beat | bench workload |
| Luma input and output delay | 3.3 ns / 3.3 ns | met in setup and hold at every corner | 012 |
| AXI4-Lite input and output delay | 9.2 ns of 16.7 ns | met (the request is registered before the decode since run 011) | 012 |
| SRAM landing margin (R10) | positive at the slow corner, loads within 150 um | +0.93 ns or more at placement, every A_DOUT load within 41 um | 011 |
| Idle power | standard cells at most 15% of full load | 4.2% (4.58 of 109.9 mW) | 012 |
| Partial load | at most 65% of full load | 64.8% of standard-cell power (71.2 of 109.9 mW), 61.9% with the SRAMs | 012 |
| Flops behind clock gates | at least 90% | 96.9% (8,160 of 8,417) | 012 |
| Operand isolation | at most 10% of the textured toggle rate | steering inputs 0.02%, gain inputs 0.03% (RTL simulation) | 011 |
| Static IR drop | at most 3% per rail | 0.20% (2.4 mV) (sign-off, workload power) | 012 |
| Clock-pin slew | at most 150 ps at typical | 141 ps | 012 |
| Scan | eight chains, all flops | eight chains of 1,052 or 1,053 flops; shift simulation passes on the routed netlist | 012 |
| DRC | no violation | 0 on run 011's GDS; not run on run 012's | 011 |
| Sign-off | SIGNOFF PASS | not reached; open items in signoff/pending | 012 |

Power figures come from the routed netlist with its parasitics and each bench run's own
activity, at the typical corner. The SRAM power in the totals is an estimate from the SRAM
Liberty. The mutation check passes with three survivors, which the specification lists with
their findings (section Mutants that survive).

## Using it

You need the installed tools that the flow and checks call: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit in `$PDK_ROOT` and the OpenROAD flow's ihp-sg13g2 platform in `$FLOW_HOME`, and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case regeneration, bench, coverage and mutants by `signoff`, the flow through global placement with its layout and constraint checks, and `signoff --early` on the placed database |
| `make cases` | regenerate the bench cases in tests/cases from the model |
| `make synth floorplan pdn place cts route eco final` | the flow stage by stage, a database after each in build/sharpen; `eco` repairs hold, capacitance, clock-leaf slew and the always-running clock trunk on the extracted routes and routes the block again |
| `make signoff` | rebuild to GDS, then run the sign-off command in both modes and the project's own checks beside it |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in build/sharpen/handoff |
| `make scan-sim xcheck power gated-flops isolation utilization` | the project's own checks, one at a time |
| `make check-floorplan ODB=...` | floorplan and scan targets on a placed database |

`.ci/run` installs the Debian packages it needs and calls `make ci`. The full rebuild and
sign-off (`make signoff`) takes about four and a half hours with 8 threads (the flow and its ECO stage about 2.7 hours, the DRC deck about 1.7) and is not part of CI.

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
| runs/ | run table and records, and signoff.csv, the figures written by `signoff run --record` |
