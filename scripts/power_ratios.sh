#!/bin/bash
# Idle and partial-load power against full load
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
WORK_DIR=${WORK_DIR:-$ROOT/build/sharpen/power}
ODB=${ODB:-$ROOT/build/sharpen/7_final.odb}
SPEF=${SPEF:-${ODB%.odb}.spef}
SDC=${SDC_FILE:-constraints/sharpen_func.sdc}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
THREADS=${NUM_THREADS:-2}
IDLE_LIMIT_PCT=15
PARTIAL_LIMIT_PCT=65
CELL_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OPENROAD="openroad -no_init -no_splash -threads $THREADS -exit"
NOTE=""

say() {
  echo "power: $1$NOTE"
}

fail() {
  say "$1"
  say "FAIL"
  exit 1
}

cd "$ROOT" || fail "cannot enter $ROOT"
mkdir -p "$WORK_DIR" || fail "cannot create $WORK_DIR"
for input in "$ODB" "$SDC" "$CELL_LIB" "$SRAM_LIB" "$PLATFORM_DIR/setRC.tcl"; do
  [ -r "$input" ] || fail "cannot read $input"
done

# Write the netlist and check whether the database is routed
cat > "$WORK_DIR/netlist.tcl" << EOF
read_db $ODB
write_verilog $WORK_DIR/netlist.v
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[\$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "routed nets: \$wired"
EOF
$OPENROAD "$WORK_DIR/netlist.tcl" > "$WORK_DIR/netlist.log" 2>&1 || fail "cannot write the netlist, see $WORK_DIR/netlist.log"
wired=$(sed -n 's/^routed nets: \([0-9]*\)$/\1/p' "$WORK_DIR/netlist.log")
[ -n "$wired" ] || fail "no routing count in $WORK_DIR/netlist.log"

# Use the SPEF beside a routed database, else placement estimates marked on every line
if [ -r "$SPEF" ]; then
  PARASITICS=$SPEF
elif [ "$wired" -gt 0 ]; then
  fail "$ODB is routed ($wired nets) but $SPEF is missing"
else
  PARASITICS=""
  NOTE=" [placement estimate, no SPEF]"
fi
say "netlist of $ODB in $WORK_DIR/netlist.v, parasitics from ${PARASITICS:-estimate_parasitics -placement}"

# Build cell models from the Liberty functions
# The clock gate has no function in the Liberty, so it comes from its own model.
yosys -q -p "read_liberty -ignore_miss_func $CELL_LIB; write_verilog -noattr $WORK_DIR/sg13g2_cell_models.v" \
  > "$WORK_DIR/cells.log" 2>&1 || fail "cannot build cell models, see $WORK_DIR/cells.log"
grep -q "^module sg13g2_sdfrbpq_1" "$WORK_DIR/sg13g2_cell_models.v" || fail "no flop model in $WORK_DIR/sg13g2_cell_models.v"

# Build the netlist simulation with the activity top
say "building the netlist simulation in $WORK_DIR/obj"
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --trace-vcd --trace-underscore --top-module power_top --Mdir "$WORK_DIR/obj" -o power_top \
  tests/power/trace.vlt "$WORK_DIR/sg13g2_cell_models.v" tests/power/clock_gate_cell.sv \
  "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$WORK_DIR/netlist.v" "$ROOT/tb/sharpen_tb.sv" tests/power/power_top.sv > "$WORK_DIR/build.log" 2>&1 \
  || fail "build failed, see $WORK_DIR/build.log"

# Run each load and measure its power over its steady window
declare -A STANDARD TOTAL MACRO
for run in workload partial idle; do
  window_kind=frames
  [ $run = idle ] && window_kind=stimulus
  say "running $run on the netlist"
  log=$WORK_DIR/$run.log
  "$WORK_DIR/obj/power_top" +test=$run +window=$window_kind +dump="$WORK_DIR/$run.vcd" > "$log" 2>&1
  grep -q "^BENCH PASS" "$log" || fail "$run did not pass the bench on the netlist, see $log"
  ! grep -q "^power_top: twin" "$log" || fail "the traced netlist of $run differs from the bench design, see $log"
  window=$(grep "^WINDOW $window_kind" "$log") || fail "$run gave no activity window, see $log"
  read -r _ _ start_ns end_ns cycles <<< "$window"
  say "$run window $start_ns to $end_ns ns, $cycles cycles ($window_kind)"

  python3 tests/power/vcd_activity.py nets "$WORK_DIR/$run.vcd" "$end_ns" power_top.dut "$WORK_DIR/$run.nets" \
    > /dev/null || fail "cannot read the $run activity"
  rm -f "$WORK_DIR/$run.vcd"

  ODB=$ODB SDC=$SDC SPEF=$PARASITICS PLATFORM_DIR=$PLATFORM_DIR ACTIVITY=$WORK_DIR/$run.nets \
    REPORT=$WORK_DIR/$run.power.json $OPENROAD tests/power/report_power.tcl > "$WORK_DIR/$run.power.log" 2>&1 \
    || fail "power analysis of $run failed, see $WORK_DIR/$run.power.log"

  # check that every net of the netlist got its activity
  coverage=$(sed -n 's/^activity: \([0-9]*\) of \([0-9]*\) nets over .*/\1 \2/p' "$WORK_DIR/$run.power.log")
  read -r matched nets <<< "$coverage"
  [[ "${matched:-}" =~ ^[0-9]+$ && "${nets:-}" =~ ^[0-9]+$ && $nets -gt 0 ]] \
    || fail "no activity count in $WORK_DIR/$run.power.log"
  clocks=$(sed -n 's/^clocks: //p' "$WORK_DIR/$run.power.log")
  say "$run activity on $matched of $nets nets, clocks ${clocks:-unknown}"
  [ "$matched" -eq "$nets" ] || fail "$((nets - matched)) nets of $run have no activity, see $WORK_DIR/$run.power.log"

  figures=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
power = {group: report[group]["total"] * 1000 for group in ("Total", "Macro", "Clock", "Sequential", "Combinational")}
print("%.3f %.3f %.3f %.3f %.3f %.3f" % (power["Total"], power["Macro"], power["Total"] - power["Macro"],
                                         power["Clock"], power["Sequential"], power["Combinational"]))
' "$WORK_DIR/$run.power.json") || fail "cannot read $WORK_DIR/$run.power.json"
  read -r TOTAL[$run] MACRO[$run] STANDARD[$run] clock sequential combinational <<< "$figures"
  awk -v p="${STANDARD[$run]}" 'BEGIN { exit !(p > 0) }' || fail "$run standard-cell power is not positive"
  say "$run standard cells ${STANDARD[$run]} mW (clock $clock, sequential $sequential, combinational $combinational)"
  say "$run macros ${MACRO[$run]} mW, total ${TOTAL[$run]} mW (estimate from the SRAM Liberty)"
done

# Compare the partial and idle loads with full load
status=0
compare() {
  local name=$1 part=$2 full=$3 limit=$4 label=$5
  local ratio
  ratio=$(awk -v p="$part" -v f="$full" 'BEGIN { printf "%.1f", 100 * p / f }')
  if awk -v r="$ratio" -v l="$limit" 'BEGIN { exit !(r <= l) }'; then
    say "$name $ratio% of full load, limit $limit%$label: PASS"
  else
    say "$name $ratio% of full load, limit $limit%$label: FAIL"
    status=1
  fi
}
compare "idle standard cells" "${STANDARD[idle]}" "${STANDARD[workload]}" $IDLE_LIMIT_PCT ""
compare "partial standard cells" "${STANDARD[partial]}" "${STANDARD[workload]}" $PARTIAL_LIMIT_PCT ""
compare "partial total" "${TOTAL[partial]}" "${TOTAL[workload]}" $PARTIAL_LIMIT_PCT " (estimate from the SRAM Liberty)"

if [ $status -ne 0 ]; then
  say "FAIL"
  exit 1
fi
say "PASS"
