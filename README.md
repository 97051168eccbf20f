# Sharpening stage

`sharpen` is the structure-tensor sharpening stage of the camera ISP's luma path. It estimates
the local orientation and coherence of the image from a smoothed gradient tensor, steers a
second-derivative detail term along that orientation, blends it with a difference of Gaussians
by coherence, and adds it back to each pixel through an 8x8 gain table. It takes one 12-bit pixel
per cycle at 120 MHz on lines of up to 1,920 pixels, with a fixed latency of two line periods
plus 47 cycles. It is one flat block on IHP SG13G2 with six 512x64 SRAMs (four luma lines, two
gradient lines), explicit clock gates and operand isolation, laid out as a 4:1 strip of
3,680 by 920 um.

![Routed block, run 019](runs/019_final.png)

Run 019 is one whole `make signoff` from a clean checkout of commit 39816fa with build/ empty.
The sign-off command gives **SIGNOFF PASS** on it: setup and hold are met in both modes at every
corner with extracted max and min RC parasitics, no net breaks an antenna rule, the DRC deck with
its extra rule sets finds nothing, and LVS passes. Every one of the project's own checks passes
too: power, clock gating and gate activity, isolation, scan shift, the four-state check, the lane
proof and the utilization of the placed design. The block is **signed off** in run 019, which is
release 1.0.1 below. runs/019_signoff.rst gives the run, and runs/runs.rst lists every run.

## Targets and results

| Item | Target | Result | Run, commit |
|---|---|---|---|
| Clock | core_clk 8.333 ns at slow_1p08V_125C, both modes | setup +0.030 ns, hold +0.073 ns, sign-off timing with max RC at slow and min RC at fast | 019, 39816fa |
| Size | about 32,000 cells | 32,371 standard cells after synthesis at EIGEN_BITS 12 | 019, 39816fa |
| Macros | six 512x64 SRAMs | six RM_IHPSG13_1P_512x64_c2_bm_bist, 900,614 um2 | 019, 39816fa |
| Utilization | 53% placed, which sets the outline (within 2 points) | 54.4% placed; 61.4% routed, of which the clock tree adds 4.66 and hold cells 2.28 points (outline 3,680 by 920 um, set from the 53% of run 005) | 019, 39816fa |
| Throughput | one pixel per cycle | 1,000 pixels per 1,000 cycles | 019, 39816fa (bench) |
| Fixed latency | at most 48 cycles | 47 cycles, equal on every beat | 019, 39816fa (bench) |
| Luma input and output delay | 3.3 ns / 3.3 ns | met in setup and hold at every corner | 019, 39816fa |
| AXI4-Lite input and output delay | 9.2 ns of 16.7 ns | met in setup and hold at every corner | 019, 39816fa |
| SRAM landing margin (R10) | positive at the slow corner, loads within 150 um | +0.918 ns or more on the extracted routes | 019, 39816fa |
| SRAM input slew | at most 0.595 ns | met on every pin | 019, 39816fa |
| Idle power | standard cells at most 15% of full load | 4.3% (4.95 of 114.8 mW) | 019, 39816fa |
| Partial load | at most 65% of full load | 63.1% of standard-cell power (72.4 of 114.8 mW), 60.5% with the SRAMs | 019, 39816fa |
| Flops behind clock gates | at least 90% | 96.8% (8,678 of 8,966) | 019, 39816fa |
| Clock gates closed when idle | the rules under Clock gating in the specification | activity and SRAM gates pass on the idle, partial and gaps runs of the RTL, and both gate mutants are rejected | 019, 39816fa |
| Operand isolation | at most 10% of the textured toggle rate | steering inputs 0.02%, gain inputs 0.03% (RTL simulation) | 019, 39816fa |
| Static IR drop | at most 3% per rail | 0.14% (1.7 mV) on each rail (sign-off, workload power) | 019, 39816fa |
| Scan | eight chains, all flops | eight chains of 1,120 or 1,121 flops, shift simulation passes on the routed netlist | 019, 39816fa |
| DRC | no violation | 0 (DRC deck with the extra rule sets on the GDS) | 019, 39816fa |
| Antenna | no violation | 0 nets | 019, 39816fa |
| Timing models | never optimistic against the block | inputs and outputs within 1 ps of the block at every corner | 019, 39816fa |
| Sign-off | SIGNOFF PASS and every own check | SIGNOFF PASS, and with `--release`; every own check passes | 019, 39816fa |

Power figures come from the routed netlist with its parasitics and each bench run's own
activity, at the typical corner. The SRAM power in the totals is an estimate from the SRAM
Liberty.

## What sign-off leaves out

The sign-off command notes what its checks did not cover. These notes hold for run 019.

- Equivalence of the RTL and the routed netlist is proved for all but 15 of 29,059 compare points.
  The 15 are register bits of the filter bank's sums (`gyy[10]` to `gyy[17]` and seven bits of
  `wide_sum`), which its SAT run leaves undecided at its conflict limit, and they rest on 64
  random runs of 20,000 cycles with no difference. No key of the configuration moves that limit
  (patience = 16 gave the same 15 points on run 018's netlist), so this stays a weakness. The
  netlist is proved equal to the synthesised netlist at every point.
- Both equivalence checks compare with scan_en at 0. Shift mode is covered by the scan shift
  simulation through every chain and by shift-mode timing, not by a proof.
- DRC and LVS take the six SRAMs as black boxes from the kit and check them only at their edges.
  DRC does not check metal density, which is left to the chip's fill.
- The mutation check set aside six mutants by its own rule, without proof, because each changes
  only a RAM's idle pins, unused reads, the order of words or scan mode. Three survivors remain in
  its report, and a fourth appears in some draws. The specification lists all four (section
  Mutants that survive) with the check or proof of this project that covers each.
- Power leaves out glitches, because the activity comes from a simulation without cell delays.
  IR drop is static, with ideal supplies at the TopMetal1 pins. Max and min RC are the nominal
  extraction scaled by 1.12 and 0.88.

## Release 1.0.1

Release 1.0.1 is the design, flow and checks of commit 39816fa, built in run 019 from a clean
checkout. The commits after it add only the records of that run and the tools that CI installs
or looks for on behalf of the new checks (GNU patch, Z3, yosys-smtbmc). The make target ran the
sign-off command with SIGNOFF PASS (29 checks, the DRC deck with its extra rule sets included) and
every own check passed. `signoff run signoff/sharpen.toml --release` on the same build gave
SIGNOFF PASS (30 checks; at this size a release runs the DRC deck without the extra rule sets).
`make handoff RUN=019` wrote the views from run 019's final database: GDS, checked LEF abstract,
routed netlist with and without supply pins, func and shift SDC, timing models at the three
corners, max and min RC SPEF, the idle, partial and full-load power reports with their summary, a
scan description, and a MANIFEST with the run, commit and checksum of each view.
`make handoff-compare` finds no model optimistic against the block.

Changes since release 1.0, with the design and layout unchanged:

- Utilization is judged where the specification defines it, on the placed design, within 2
  points of 53%. The routed figure is printed beside it with the area that each kind of cell adds.
- The timing models' input setup and hold checks carry the block's 5% on-chip variation, and the
  integration notes say how chip-level derates apply to the model's instance.
  `make handoff-compare` fails on any model more than 1 ps optimistic.
- A gate activity check runs the bench in its own top and checks the activity gate and the SRAM
  wrapper gates against the specification. It rejects the two gate mutants that survive the
  sign-off bench.
- The gradient store's lane-compare survivor is proved equal at the store outputs by k-induction.

## Release 1.0

Release 1.0 is commit 92be747, built in run 018. It gave SIGNOFF PASS and `--release` SIGNOFF
PASS, but its utilization check read the routed database against 53% and failed, so it was not
signed off. The layout of run 019 equals it.

## Using it

You need the installed tools that the flow and checks call: `signoff` (the sign-off command),
Yosys with read_slang, yosys-smtbmc with Z3, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, GNU patch, the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow's ihp-sg13g2
platform in `$FLOW_HOME`, and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case regeneration, bench, coverage and mutants by `signoff`, the gate activity check with its mutants, the lane proof, the flow through global placement with its layout and constraint checks, and `signoff --early` on the placed database |
| `make cases` | regenerate the bench cases in tests/cases from the model |
| `make synth floorplan pdn place cts route eco final` | the flow stage by stage, a database after each in build/sharpen; `eco` repairs hold, capacitance, clock-leaf slew and the always-running clock trunk on the extracted routes and routes the block again |
| `make signoff` | rebuild to GDS, then run the sign-off command in both modes and the project's own checks beside it; `SIGNOFF_FLAGS=--record` also writes runs/signoff.csv |
| `make handoff` | the hand-off views of the final database in build/sharpen/handoff (GDS, checked LEF, netlists, SDC, Liberty for each corner, max and min RC SPEF, power reports, scan description, manifest); it runs no flow stage |
| `make handoff-compare` | port timing of each hand-off model against the block; fails on a model more than 1 ps optimistic |
| `make scan-sim xcheck power gated-flops isolation utilization gate-activity gate-activity-mutants prove-lane` | the project's own checks, one at a time |
| `make check-floorplan ODB=...` | floorplan and scan targets on a placed database |

`.ci/run` installs the Debian packages it needs and calls `make ci`, which took 11 to 14 minutes
here. The full rebuild and sign-off (`make signoff`) took 3 h 34 min with 8 threads in run 019
(2 h 1 min to the GDS, of which the ECO stage took 62 min, and the sign-off command about 1 h 33
min after it, most of it in the extra DRC rule sets) and is not part of CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python model and the case generator |
| tb/, tests/ | testbench, generated cases, eigen unit bench, and the sources of the scan, four-state, power, gate activity and lane proof checks |
| constraints/ | SDC for the func and shift modes |
| flow/, scripts/, Makefile | the Tcl flow and the project's own checks |
| signoff/ | sign-off configuration and the specification's locked limits (an open item would be listed in signoff/pending) |
| runs/ | run table and records, and signoff.csv, the figures written by `signoff run --record` |
