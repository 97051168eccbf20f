# Sharpening stage

`sharpen` is the structure-tensor sharpening stage of the camera ISP's luma path. It estimates
the local orientation and coherence of the image from a smoothed gradient tensor, steers a
second-derivative detail term along that orientation, blends it with a difference of Gaussians
by coherence, and adds it back to each pixel through an 8x8 gain table. It takes one 12-bit pixel
per cycle at 120 MHz on lines of up to 1,920 pixels, with a fixed latency of two line periods
plus 47 cycles. It is one flat block on IHP SG13G2 with six 512x64 SRAMs (four luma lines, two
gradient lines), explicit clock gates and operand isolation, laid out as a 4:1 strip of
3,680 by 920 um.

![Routed block, run 018](runs/018_final.png)

Run 018 is one whole `make signoff` from a clean checkout of commit 92be747 with build/ empty.
The sign-off command gives **SIGNOFF PASS** on it: setup and hold are met in both modes at every
corner with extracted max and min RC parasitics, no net breaks an antenna rule, the DRC deck with
its extra rule sets finds nothing, and LVS passes. Every power, clock-gating, isolation, scan and
four-state target passes. The block is still **not signed off** by the project's own definition,
because the routed utilization is 61.4% against the 53% that set the outline (58% allowed).
signoff/pending lists it with the four attempts made, and runs/018_clean_release.rst gives the
run.

## Targets and results

| Item | Target | Result | Run, commit |
|---|---|---|---|
| Clock | core_clk 8.333 ns at slow_1p08V_125C, both modes | setup +0.030 ns, hold +0.073 ns, sign-off timing with max RC at slow and min RC at fast | 018, 92be747 |
| Size | about 32,000 cells | 32,371 standard cells after synthesis at EIGEN_BITS 12 | 018, 92be747 |
| Macros | six 512x64 SRAMs | six RM_IHPSG13_1P_512x64_c2_bm_bist, 900,614 um2 | 018, 92be747 |
| Utilization | 53%, which sets the outline | 54% placed, 61.4% routed with tree, hold and port buffers (outline 3,680 by 920 um, set from the 53% of run 005) | 018, 92be747 |
| Throughput | one pixel per cycle | 1,000 pixels per 1,000 cycles | 018, 92be747 (bench) |
| Fixed latency | at most 48 cycles | 47 cycles, equal on every beat | 018, 92be747 (bench) |
| Luma input and output delay | 3.3 ns / 3.3 ns | met in setup and hold at every corner | 018, 92be747 |
| AXI4-Lite input and output delay | 9.2 ns of 16.7 ns | met in setup and hold at every corner | 018, 92be747 |
| SRAM landing margin (R10) | positive at the slow corner, loads within 150 um | +0.918 ns or more on the extracted routes | 018, 92be747 |
| SRAM input slew | at most 0.595 ns | met on every pin | 018, 92be747 |
| Idle power | standard cells at most 15% of full load | 4.3% (4.95 of 114.8 mW) | 018, 92be747 |
| Partial load | at most 65% of full load | 63.1% of standard-cell power (72.4 of 114.8 mW), 60.5% with the SRAMs | 018, 92be747 |
| Flops behind clock gates | at least 90% | 96.8% (8,678 of 8,966) | 018, 92be747 |
| Operand isolation | at most 10% of the textured toggle rate | steering inputs 0.02%, gain inputs 0.03% (RTL simulation) | 018, 92be747 |
| Static IR drop | at most 3% per rail | 0.14% (1.7 mV) on each rail (sign-off, workload power) | 018, 92be747 |
| Scan | eight chains, all flops | eight chains of 1,120 or 1,121 flops, shift simulation passes on the routed netlist | 018, 92be747 |
| DRC | no violation | 0 (DRC deck with the extra rule sets on the GDS) | 018, 92be747 |
| Antenna | no violation | 0 nets | 018, 92be747 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and with `--release`; the utilization check fails | 018, 92be747 |

Power figures come from the routed netlist with its parasitics and each bench run's own
activity, at the typical corner. The SRAM power in the totals is an estimate from the SRAM
Liberty. The mutation check passes with four survivors, which the specification lists with
their findings (section Mutants that survive).

## Release 1.0

Release 1.0 is commit 92be747, built in run 018 from a clean checkout. The make target ran the
sign-off command with SIGNOFF PASS (29 checks, the DRC deck with its extra rule sets included),
and `signoff run signoff/sharpen.toml --release` on the same build gave SIGNOFF PASS (30 checks;
at this size a release runs the DRC deck without the extra rule sets). `make handoff` wrote the
views from run 018's final database: GDS, checked LEF abstract, routed netlist with and without
supply pins, func and shift SDC, timing models at the three corners, max and min RC SPEF, the
idle, partial and full-load power reports with their summary, a scan description, and a MANIFEST
with the run, commit and checksum of each view. The routed utilization stays open in the release.

## Using it

You need the installed tools that the flow and checks call: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit in `$PDK_ROOT` and the OpenROAD flow's ihp-sg13g2 platform in `$FLOW_HOME`, and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case regeneration, bench, coverage and mutants by `signoff`, the flow through global placement with its layout and constraint checks, and `signoff --early` on the placed database |
| `make cases` | regenerate the bench cases in tests/cases from the model |
| `make synth floorplan pdn place cts route eco final` | the flow stage by stage, a database after each in build/sharpen; `eco` repairs hold, capacitance, clock-leaf slew and the always-running clock trunk on the extracted routes and routes the block again |
| `make signoff` | rebuild to GDS, then run the sign-off command in both modes and the project's own checks beside it; `SIGNOFF_FLAGS=--record` also writes runs/signoff.csv |
| `make handoff` | the hand-off views of the final database in build/sharpen/handoff (GDS, checked LEF, netlists, SDC, Liberty for each corner, max and min RC SPEF, power reports, scan description, manifest); it runs no flow stage |
| `make scan-sim xcheck power gated-flops isolation utilization` | the project's own checks, one at a time |
| `make check-floorplan ODB=...` | floorplan and scan targets on a placed database |

`.ci/run` installs the Debian packages it needs and calls `make ci`. The full rebuild and
sign-off (`make signoff`) took 3 h 42 min with 8 threads in run 018 (1 h 43 min to the GDS, of
which the ECO stage took 51 min, and the sign-off command about 2 h, most of it in the extra DRC
rule sets) and is not part of CI.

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
