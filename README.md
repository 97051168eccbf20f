# Sharpening stage

`sharpen` is the structure-tensor sharpening stage of the camera ISP's luma path. It estimates
the local orientation and coherence of the image from a smoothed gradient tensor, steers a
second-derivative detail term along that orientation, blends it with a difference of Gaussians
by coherence, and adds it back to each pixel through an 8x8 gain table. It takes one 12-bit pixel
per cycle at 120 MHz on lines of up to 1,920 pixels, with a fixed latency of two line periods
plus 45 cycles. It is one flat block on IHP SG13G2 with six 512x64 SRAMs (four luma lines, two
gradient lines), explicit clock gates and operand isolation, laid out as a 4:1 strip of
3,500 by 875 um.

![Placed block](runs/003_place.png)

The block is **not signed off**. It is synthesised, floorplanned and placed at full size; the
clock tree, routing and sign-off runs are still open (see Status).

## Targets and results

| Item | Target | Result | Run |
|---|---|---|---|
| Clock | core_clk 8.333 ns at slow_1p08V_125C | placed setup WNS +0.003 ns, TNS 0 (OCV 5%, uncertainty, estimated wires, ideal clocks) | runs 003 |
| Size | about 32,000 cells | 30,321 logic cells after synthesis at EIGEN_BITS 12 (31,170 with buffers), 35,058 placed | runs 001, 003 |
| Macros | six 512x64 SRAMs | six RM_IHPSG13_1P_512x64_c2_bm_bist, 900,614 um2 | runs 003 |
| Utilization | 53% | 56% after placement repair | runs 003 |
| Throughput | one pixel per cycle | 1,000 pixels per 1,000 cycles | bench workload |
| Fixed latency | at most 48 cycles | 45 cycles, equal on every beat | bench workload |
| Luma input and output delay | 3.3 ns / 3.3 ns | constrained; met at placement with ideal clocks | runs 003 |
| AXI4-Lite input and output delay | 9.2 ns of 16.7 ns | constrained; met at placement with ideal clocks | runs 003 |
| SRAM landing margin | positive (R10) | +0.54 ns (L1) to +0.94 ns at placement | runs 003 |
| Idle power | standard cells at most 15% of full load | not measured yet | |
| Partial load | at most 65% of full load | not measured yet | |
| Flops behind clock gates | at least 90% | not measured yet by the project's script | |
| Operand isolation | at most 10% of the textured toggle rate | not measured yet | |
| Static IR drop | at most 3% per rail | not measured yet | |
| Sign-off | SIGNOFF PASS in func and shift | not run on a routed layout | |

## Using it

You need the installed tools that the flow and checks call: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit in `$PDK_ROOT` and the OpenROAD flow's ihp-sg13g2 platform in `$FLOW_HOME`, and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case regeneration, bench and mutants by `signoff`, the flow through global placement with its layout and constraint checks, and `signoff --early` on the placed database |
| `make cases` | regenerate the bench cases in tests/cases from the model |
| `make synth floorplan pdn place cts route final` | the flow stage by stage, a database after each in build/sharpen |
| `make check-floorplan ODB=...` | floorplan and scan targets on a placed database |

`.ci/run` installs the Debian packages it needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python model and the case generator |
| tb/, tests/ | testbench, generated cases, eigen unit bench |
| constraints/ | SDC for the func and shift modes |
| flow/, scripts/, Makefile | the Tcl flow and the project's own layout checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| runs/ | run table and records |

## Status

Open items, each with its figure, stand in signoff/pending once a whole sign-off run has been
made. Not run yet: clock tree and routing of the EIGEN_BITS 12 netlist, GDS, a whole `signoff run`
in both modes, the project's power, isolation, scan-shift and four-state scripts, coverage.
