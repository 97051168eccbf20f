# Sharpening stage

`sharpen` is the structure-tensor sharpening stage of the camera ISP's luma path. It estimates
the local orientation and coherence of the image from a smoothed gradient tensor, steers a
second-derivative detail term along that orientation, blends it with a difference of Gaussians
by coherence, and adds it back to each pixel through an 8x8 gain table. It takes one 12-bit pixel
per cycle at 120 MHz on lines of up to 1,920 pixels, with a fixed latency of two line periods
plus 47 cycles. It is one flat block on IHP SG13G2 with six 512x64 SRAMs (four luma lines, two
gradient lines), explicit clock gates and operand isolation, laid out as a 4:1 strip of
3,680 by 920 um.

![Routed block, run 023](runs/023_final.png)

Run 023 is one whole `make signoff` from a clean checkout of commit 1d2ab33 with build/ empty,
the design of release 1.0.1 with a clock tree designed for the strip.
The sign-off command gives **SIGNOFF PASS** on it: setup and hold are met in both modes at every
corner with extracted max and min RC parasitics, no net breaks an antenna rule, the DRC deck with
its extra rule sets finds nothing, and LVS passes. Every one of the project's own checks passes
too: power, clock gating and gate activity, isolation, scan shift, the four-state check, the lane
proof, the utilization of the placed design and the clock-tree check. The block is **signed off**
in run 023, which is release 1.1 below. runs/023_release.rst gives the run, and runs/runs.rst lists
every run.

## Targets and results

| Item | Target | Result | Run, commit |
|---|---|---|---|
| Clock | core_clk 8.333 ns at slow_1p08V_125C, both modes | setup +0.185 ns, hold +0.084 ns, sign-off timing with max RC at slow and min RC at fast | 023, 1d2ab33 |
| Size | the specification's planned size of 32,000 cells, which the sign-off size check holds to 1.5 times (48,000 logic cells, buffers and ties aside) | 31,552 logic cells after synthesis at EIGEN_BITS 12 (32,365 with buffers and ties) | 024, 1d2ab33 |
| Macros | six 512x64 SRAMs | six RM_IHPSG13_1P_512x64_c2_bm_bist, 900,614 um2 | 023, 1d2ab33 |
| Utilization | 53% placed, which sets the outline (within 2 points) | 54.4% placed; 56.7% routed, of which the clock tree adds 1.01 and hold cells 1.25 points (outline 3,680 by 920 um, set from the 53% of run 005) | 023, 1d2ab33 |
| Throughput | one pixel per cycle | 1,000 pixels per 1,000 cycles | 023, 1d2ab33 (bench) |
| Fixed latency | at most 48 cycles | 47 cycles, equal on every beat | 023, 1d2ab33 (bench) |
| Luma input and output delay | 3.3 ns / 3.3 ns | met in setup and hold at every corner | 023, 1d2ab33 |
| AXI4-Lite input and output delay | 9.2 ns of 16.7 ns | met in setup and hold at every corner | 023, 1d2ab33 |
| SRAM landing margin (R10) | positive at the slow corner, loads within 150 um | +0.605 ns or more on the extracted routes (flow extraction) | 023, 1d2ab33 |
| SRAM input slew | at most 0.595 ns | met on every pin | 023, 1d2ab33 |
| Idle power | standard cells at most 15% of full load | 4.7% (3.15 of 67.6 mW) | 023, 1d2ab33 |
| Partial load | at most 65% of full load | 63.4% of standard-cell power (42.9 of 67.6 mW), 59.2% with the SRAMs | 023, 1d2ab33 |
| Flops behind clock gates | at least 90% | 96.8% (8,678 of 8,966) | 023, 1d2ab33 |
| Clock gates closed when idle | the rules under Clock gating in the specification | activity and SRAM gates pass on the idle, partial and gaps runs of the RTL, and both gate mutants are rejected | 023, 1d2ab33 |
| Operand isolation | at most 10% of the textured toggle rate | steering inputs 0.02%, gain inputs 0.03% (RTL simulation) | 023, 1d2ab33 |
| Static IR drop | at most 3% per rail | 0.08% (0.96 mV on VSS, 0.94 mV on VDD; sign-off, workload power) | 023, 1d2ab33 |
| Scan | eight chains, all flops | eight chains of 1,120 or 1,121 flops, shift simulation passes on the routed netlist | 023, 1d2ab33 |
| DRC | no violation | 0 (DRC deck with the extra rule sets on the GDS) | 023, 1d2ab33 |
| Antenna | no violation | 0 nets | 023, 1d2ab33 |
| Timing models | never optimistic against the block | inputs and outputs within 1 ps of the block at every corner | 023, 1d2ab33 |
| Clock tree | the targets of section Clock tree in the specification | every row of `make clock-tree` passes (Release 1.1 below) | 023, 1d2ab33 |
| Sign-off | SIGNOFF PASS and every own check | SIGNOFF PASS, and with `--release`; every own check passes | 023, 1d2ab33 |

Power figures come from the routed netlist with its parasitics and each bench run's own
activity, at the typical corner. The SRAM power in the totals is an estimate from the SRAM
Liberty.

## What sign-off leaves out

The sign-off command notes what its checks did not cover. These notes hold for run 023.

- Equivalence of the RTL and the routed netlist is proved for all but 16 of 29,083 compare points
  (run 019: 15 of 29,059). They are register bits of the filter bank's sums (`gyy[10]` and up, and
  bits of `wide_sum`), which its SAT run leaves undecided at its conflict limit, and they rest on 64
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

## Release 1.1

Release 1.1 is commit 1d2ab33, built in run 023 from a clean checkout; run 022 built the same
commit with the same figures. It is power and area recovery on release 1.0.1: the RTL, outline,
floorplan, sign-off constraints and locked limits are unchanged, and the clock tree is the
designed tree of the specification, section Clock tree (inverter trunk to eight column taps, a
copy of each clock gate per column, levelled fan-out, axi_clk matched by structure). `make
signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS (29 checks) with every own check passing,
`make clock-tree` included. `signoff run signoff/sharpen.toml --release` on the same build gave
SIGNOFF PASS (30 checks). Run 024 ran the size check on the same commit's netlist with the
limits file at the planned 32,000 cells, and it passes (runs/024_size_limit.rst). `make handoff RUN=023` wrote the views listed under release 1.0.1 from
run 023's final database, and `make handoff-compare` finds no model optimistic against the block.

| Item | Run 019 | Target | Run 023 |
|---|---|---|---|
| core_clk mean insertion delay, slow corner (largest sink) | 3.775 ns | at most 2.5 ns | 2.112 ns (2.384 ns) |
| Tree cells added after placement | 3,928 cells, 149,632 um2 | at most 1,964 cells and 74,816 um2 | 1,803 cells, 32,385 um2 |
| Clock group of full-load standard-cell power, typical, routed | 62.9 mW | at most 44.0 mW | 17.3 mW |
| Idle and partial load, shares of full load | 4.3%, 63.1% | 15%, 65% | 4.7%, 63.4% |
| Hold cells at the clock-tree stage | 2,060 | at most 1,030 | 735 (817 crossing cells apart) |
| Hold cells after the ECO, crossing cells apart | 4,477 | at most 2,238 | 1,634 (821 crossing cells) |
| Port skew tolerated in functional mode, axi_clk later / core_clk later | 0.223 ns / 0.151 ns | at least 0.30 ns each way | 0.397 ns / 0.350 ns |
| Setup / hold slack at sign-off | +0.030 / +0.073 ns | met | +0.185 / +0.084 ns |
| Routed utilization (not judged) | 61.4% | - | 56.7% |

The run 019 column of the skew row is what `make clock-tree` measures on run 019's database; the
integration notes of release 1.0.1 gave 0.14 ns and 0.23 ns, which were run 015's figures. One
point of the plan is not met: after routing the column means of core_clk span 0.271 ns at the slow
corner against the plan's budget of 0.25 ns (0.214 ns at the clock-tree stage), because the
easternmost column of 84 registers arrives early; no check judges it, and sign-off's clocks check
passes. runs/023_cts_clock.png and runs/023_final_clock.png show the clock network at the
clock-tree stage and after routing. Run 021, of the commit before, failed sign-off's electrical
check on twelve SRAM input pins driven by hold delay cells, which commit 1d2ab33 buffers in the ECO.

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
| `make synth floorplan pdn place cts route eco final` | the flow stage by stage, a database after each in build/sharpen; `cts` builds the designed clock tree; `eco` repairs hold (with the crossing-path margin), capacitance, slew at SRAM inputs and clock leaves on the extracted routes and routes the block again, leaving the trunk and fan-out levels as built |
| `make signoff` | rebuild to GDS, then run the sign-off command in both modes and the project's own checks beside it; `SIGNOFF_FLAGS=--record` also writes runs/signoff.csv |
| `make handoff` | the hand-off views of the final database in build/sharpen/handoff (GDS, checked LEF, netlists, SDC, Liberty for each corner, max and min RC SPEF, power reports, scan description, manifest); it runs no flow stage |
| `make handoff-compare` | port timing of each hand-off model against the block; fails on a model more than 1 ps optimistic |
| `make scan-sim xcheck power gated-flops isolation utilization gate-activity gate-activity-mutants prove-lane clock-tree` | the project's own checks, one at a time |
| `make clock-image STAGE=5_cts` | picture of the clock network of a stage's database in build/sharpen |
| `make clock-buffers` | the buffer table of the specification, section Clock tree, from the kit's slow Liberty |
| `make check-floorplan ODB=...` | floorplan and scan targets on a placed database |

`.ci/run` installs the Debian packages it needs and calls `make ci`, which took 9 to 15 minutes
here. The full rebuild and sign-off (`make signoff`) took 1 h 12 min with 8 threads in run 023
(29 min to the GDS, and the sign-off command after it, of which the DRC deck with its extra rule
sets took 43 min) and is not part of CI. Run 019 took 3 h 34 min.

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
