#!/bin/bash
# Operand isolation toggle rates
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
WORK_DIR=${WORK_DIR:-$ROOT/build/sharpen/isolation}
THREADS=${NUM_THREADS:-2}
LIMIT_PCT=10
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "isolation: $1"
  echo "isolation: FAIL"
  exit 1
}

cd "$ROOT" || fail "cannot enter $ROOT"
mkdir -p "$WORK_DIR" || fail "cannot create $WORK_DIR"

# Multiplier inputs, by module and by multiplier
# in_detail is the gain multiplier port fed straight from the out_detail register of
# steer_blend, so its toggles are those of that register.
STEER_SCOPE=power_top.dut.u_pixel_path.u_steer_blend
STEER_INPUTS="cos2_2 basis1_2 sin2_2 basis2_2 coherence6 difference"
GAIN_SCOPE=power_top.dut.u_pixel_path.u_gain_output
GAIN_INPUTS="gain in_detail"
declare -A INPUTS
INPUTS[steering]="cos2_2 basis1_2 sin2_2 basis2_2"
INPUTS[gain]="gain in_detail"
INPUTS[blend]="coherence6 difference"

# check that each name is still an operand of a product in the RTL
for name in $STEER_INPUTS; do
  grep -Eq "<=.*(\*.*\b$name\b|\b$name\b.*\*)" rtl/steer_blend.sv \
    || fail "$name is no multiplier operand in rtl/steer_blend.sv"
done
for name in $GAIN_INPUTS; do
  grep -Eq "<=.*(\*.*\b$name\b|\b$name\b.*\*)" rtl/gain_output.sv \
    || fail "$name is no multiplier operand in rtl/gain_output.sv"
done
echo "isolation: multiplier operands $STEER_INPUTS $GAIN_INPUTS found in the RTL"

# Build the RTL with the activity top
RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list in design.json"
echo "isolation: building the RTL simulation in $WORK_DIR/obj"
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --trace-vcd --top-module power_top --Mdir "$WORK_DIR/obj" -o power_top \
  tests/power/trace.vlt tests/power/clock_gate_cell.sv \
  "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $RTL_FILES "$ROOT/tb/sharpen_tb.sv" tests/power/power_top.sv > "$WORK_DIR/build.log" 2>&1 \
  || fail "build failed, see $WORK_DIR/build.log"

# Run both frames and count toggles inside their windows
declare -A RATE
for run in workload flat_noise; do
  echo "isolation: running $run"
  log=$WORK_DIR/$run.log
  vcd=$WORK_DIR/$run.vcd
  "$WORK_DIR/obj/power_top" +test=$run +window=frames +dump="$vcd" > "$log" 2>&1
  grep -q "^BENCH PASS" "$log" || fail "$run did not pass the bench, see $log"
  ! grep -q "^power_top: twin" "$log" || fail "the traced design of $run differs from the bench design, see $log"
  window=$(grep "^WINDOW frames" "$log") || fail "$run gave no activity window, see $log"
  read -r _ _ start_ns end_ns cycles <<< "$window"
  echo "isolation: $run window $start_ns to $end_ns ns, $cycles cycles"

  declare -A TOGGLES=()
  counts=$(python3 tests/power/vcd_activity.py toggles "$vcd" "$end_ns" $STEER_SCOPE $STEER_INPUTS &&
           python3 tests/power/vcd_activity.py toggles "$vcd" "$end_ns" $GAIN_SCOPE $GAIN_INPUTS) \
    || fail "cannot count toggles in $vcd"
  while read -r name bits toggles; do
    [[ "$toggles" =~ ^[0-9]+$ ]] || fail "unparsed count in $run: $name $bits $toggles"
    TOGGLES[$name]=$toggles
    echo "isolation: $run $name, $bits bits, $toggles toggles"
  done <<< "$counts"

  for group in steering gain blend; do
    total=0
    for name in ${INPUTS[$group]}; do
      [ -n "${TOGGLES[$name]:-}" ] || fail "no count for $name in $run"
      total=$((total + TOGGLES[$name]))
    done
    RATE[$run.$group]=$(awk -v toggles=$total -v cycles="$cycles" 'BEGIN { printf "%.4f", toggles / cycles }')
    echo "isolation: $run $group inputs ${RATE[$run.$group]} toggles per cycle"
  done
  rm -f "$vcd"
done

# Compare the flat frame with the textured one
status=0
for group in steering gain blend; do
  flat=${RATE[flat_noise.$group]}
  busy=${RATE[workload.$group]}
  awk -v busy="$busy" 'BEGIN { exit !(busy > 0) }' || fail "$group inputs never toggle on the workload"
  ratio=$(awk -v flat="$flat" -v busy="$busy" 'BEGIN { printf "%.2f", 100 * flat / busy }')
  summary="flat_noise/workload $ratio% ($flat against $busy toggles per cycle)"
  if [ $group = blend ]; then
    echo "isolation: blend multiplier inputs $summary, reported only"
  elif awk -v ratio="$ratio" -v limit=$LIMIT_PCT 'BEGIN { exit !(ratio <= limit) }'; then
    echo "isolation: $group multiplier inputs $summary, limit $LIMIT_PCT%: PASS"
  else
    echo "isolation: $group multiplier inputs $summary, limit $LIMIT_PCT%: FAIL"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "isolation: FAIL"
  exit 1
fi
echo "isolation: PASS"
