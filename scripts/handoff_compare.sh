#!/usr/bin/env bash
# Port timing of the hand-off models against the block
set -u -o pipefail

build=${BUILD_DIR:?}
handoff=${HANDOFF_DIR:?}
platform=${PLATFORM_DIR:?}
threads=${NUM_THREADS:-4}
work=${COMPARE_DIR:-$build/handoff_compare}
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
instance=u_block
declare -A cell_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
mkdir -p "$work"

fail() {
  echo "compare: $1"
  echo "compare: FAIL"
  exit 1
}

# Count every budget from the clock port edge, without the input driver
# Both sessions then see the same port delays, and the difference in slack is the model's
# own error at that port.
grep -v "^set_driving_cell" "$handoff/sharpen_func.sdc" \
  | sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' > "$work/compare.sdc"
! grep -q reference_pin "$work/compare.sdc" || fail "reference pins left in $work/compare.sdc"

# Wrap the model in a top with the same ports
awk '/^ *(input|output) / { print } /^ *wire / { exit }' "$handoff/sharpen.v" > "$work/ports.v"
{
  echo "module sharpen_top ($(sed -E 's/.* ([^ ]+);$/\1/' "$work/ports.v" | paste -sd, -));"
  cat "$work/ports.v"
  echo " sharpen $instance ($(sed -E 's/.* ([^ ]+);$/.\1(\1)/' "$work/ports.v" | paste -sd, -));"
  echo "endmodule"
} > "$work/sharpen_top.v"

# Report the worst slack of each port group
cat > "$work/groups.tcl" << 'EOF'
set groups [list \
  "luma in" [get_ports s_axis_luma_* -filter "direction == input"] from \
  "luma out" [concat [get_ports s_axis_luma_tready] [get_ports m_axis_luma_*]] to \
  "AXI in" [get_ports s_axil_* -filter "direction == input"] from \
  "AXI out" [get_ports s_axil_* -filter "direction == output"] to]
foreach {name ports side} $groups {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1]
    set slack none
    set clocks ""
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [format %.4f [get_property $path slack]]
      set clocks "[get_name [get_property $path startpoint_clock]] to [get_name [get_property $path endpoint_clock]]"
    }
    puts "compare: $::view $::corner {$name} $check $slack {$clocks}"
  }
}

# Report the paths between the two clocks, whose slack is the port skew they allow
if {$::view eq "block"} {
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      puts "crossing: $::corner $from to $to $check $slack"
    }
  }
}
EOF

for corner in slow typ fast; do
  cell_lib=$platform/lib/sg13g2_stdcell_${cell_corner[$corner]}.lib
  sram_lib=$build/lib/${sram}_${sram_corner[$corner]}.lib

  # Time the block on the routed database
  echo "compare: timing the block at $corner"
  cat > "$work/block_$corner.tcl" << EOF
set ::view block
set ::corner $corner
read_liberty $cell_lib
read_liberty $sram_lib
read_db $build/7_final.odb
read_spef $build/7_final_$corner.spef
read_sdc $work/compare.sdc
source $work/groups.tcl
EOF
  openroad -no_init -no_splash -threads "$threads" -exit "$work/block_$corner.tcl" > "$work/block_$corner.log" 2>&1 \
    || fail "block session failed, see $work/block_$corner.log"

  # Time the model of the same corner
  # The instance is derated as the integration notes, section Hand-off views, tell the chip.
  echo "compare: timing sharpen_$corner.lib"
  cat > "$work/model_$corner.tcl" << EOF
set ::view model
set ::corner $corner
read_liberty $cell_lib
read_liberty $handoff/sharpen_$corner.lib
read_verilog $work/sharpen_top.v
link_design sharpen_top
read_sdc $work/compare.sdc
set_timing_derate -early -cell_delay 0.95 [get_cells $instance]
set_timing_derate -late -cell_delay 1.05 [get_cells $instance]
set_timing_derate -early -cell_check 1.0 [get_cells $instance]
set_timing_derate -late -cell_check 1.0 [get_cells $instance]
source $work/groups.tcl
EOF
  sta -no_splash -exit "$work/model_$corner.tcl" > "$work/model_$corner.log" 2>&1 \
    || fail "model session failed, see $work/model_$corner.log"
  grep "^crossing:" "$work/block_$corner.log"
done

# Tabulate the slacks and judge each model
# A model may be pessimistic, but a slack above the block's by more than 1 ps would pass
# paths at the top that the block fails.
grep -h "^compare:" "$work"/block_*.log "$work"/model_*.log > "$work/slacks.txt"
python3 - "$work/slacks.txt" << 'EOF'
import re, sys
slack = {}
unparsed = 0
for line in open(sys.argv[1]):
    match = re.match(r"compare: (\S+) (\S+) \{(.*)\} (\S+) (\S+) \{(.*)\}$", line.rstrip("\n"))
    if not match:
        print("compare: unparsed line: " + line.rstrip("\n"))
        unparsed += 1
        continue
    view, corner, group, check, value, clocks = match.groups()
    slack[(view, corner, group, check)] = value
    slack[(view + " clocks", corner, group, check)] = clocks
failures = unparsed
print("compare: %-5s %-9s %-6s %8s %8s %8s  %-22s %s" % ("corner", "ports", "check", "block", "model", "model-block", "clocks", "verdict"))
for corner in ("slow", "typ", "fast"):
    for group in ("luma in", "luma out", "AXI in", "AXI out"):
        for check in ("setup", "hold"):
            block = slack.get(("block", corner, group, check), "missing")
            model = slack.get(("model", corner, group, check), "missing")
            clocks = slack.get(("block clocks", corner, group, check), "")
            figures = []
            for value in (block, model):
                try:
                    figures.append("%.3f" % float(value))
                except ValueError:
                    figures.append(value)
            try:
                difference = round(float(model) - float(block), 4)
                shown = tuple(figures) + ("%+.3f" % (round(difference, 3) + 0.0),)
            except ValueError:
                difference = None
                shown = tuple(figures) + ("n/a",)
            if difference is None:
                verdict = "FAIL, no figure"
            elif difference > 0.001:
                verdict = "FAIL, optimistic"
            elif difference < -0.001:
                verdict = "pessimistic by %.3f" % -difference
            else:
                verdict = "match"
            if verdict.startswith("FAIL"):
                failures += 1
            print("compare: %-5s %-9s %-6s %8s %8s %8s  %-22s %s" % ((corner, group, check) + shown + (clocks, verdict)))
sys.exit(1 if failures else 0)
EOF
status=$?
[ $status -eq 0 ] || fail "a model is optimistic or a figure is missing"
echo "compare: PASS"
