#!/bin/bash
# Clock gate activity
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
WORK_DIR=${WORK_DIR:-$ROOT/build/sharpen/gates}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
THREADS=${NUM_THREADS:-2}
MUTANTS=${MUTANTS:-0}
RUNS="idle partial gaps"
SRAM_MODELS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATES="unit_gate u_line_store.u_l0 u_line_store.u_l1 u_line_store.u_l2 u_line_store.u_l3 u_gradient_store.u_g0 u_gradient_store.u_g1"
FAILURE_LINES=6

say() {
  echo "gate_activity: $1"
}

fail() {
  say "$1"
  say "FAIL"
  exit 1
}

cd "$ROOT" || fail "cannot enter $ROOT"
mkdir -p "$WORK_DIR" || fail "cannot create $WORK_DIR"
WORK_DIR=$(cd "$WORK_DIR" && pwd)
for tool in verilator python3 patch; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done

# Check the design on each mutant, which the check must reject
# Each patch changes the sram_512x64 or sharpen module, so the SRAM mutant reaches all six
# wrappers, not u_line_store.u_l0 alone.
if [ "$MUTANTS" = 1 ]; then
  status=0
  for patch_file in tests/cases/gate_mutants/sram_gate_enable.patch tests/cases/gate_mutants/activity_wake.patch; do
    name=$(basename "$patch_file" .patch)
    [ -r "$patch_file" ] || fail "cannot read $patch_file"
    say "mutant $name from $patch_file"
    rm -rf "$WORK_DIR/$name"
    mkdir -p "$WORK_DIR/$name" || fail "cannot create $WORK_DIR/$name"
    cp -r "$RTL_DIR" "$WORK_DIR/$name/rtl" || fail "cannot copy $RTL_DIR"
    patch -d "$WORK_DIR/$name" -p1 --batch --forward < "$patch_file" > "$WORK_DIR/$name/patch.log" 2>&1 \
      || fail "$patch_file does not apply, see $WORK_DIR/$name/patch.log"
    [ "$name" = sram_gate_enable ] && say "$name changes the sram_512x64 module, so every SRAM wrapper carries it"
    mutant_dir=$WORK_DIR/$name
    WORK_DIR=$mutant_dir/build RTL_DIR=$mutant_dir/rtl MUTANTS=0 NUM_THREADS=$THREADS "$0" \
      2>&1 | sed "s/^gate_activity: /gate_activity: [$name] /" | tee "$WORK_DIR/$name/check.log"

    # Count it as rejected only when every run reached its gate verdict and one failed
    judged=$(grep -Ec "^gate_activity: \[$name\] [a-z_]+: gate rules (PASS|FAIL)$" "$WORK_DIR/$name/check.log")
    rejected=$(grep -Ec "^gate_activity: \[$name\] [a-z_]+: gate rules FAIL$" "$WORK_DIR/$name/check.log")
    if [ "$judged" -ne $(wc -w <<< "$RUNS") ]; then
      say "mutant $name: only $judged of the runs reached a gate verdict, see $WORK_DIR/$name/check.log: FAIL"
      status=1
    elif [ "$rejected" -eq 0 ]; then
      say "mutant $name survived the gate rules: FAIL"
      status=1
    else
      say "mutant $name rejected by the gate rules in $rejected runs: PASS"
    fi
  done
  [ $status -eq 0 ] || fail "the check did not reject every mutant by its gate rules"
  say "PASS"
  exit 0
fi

for input in "$RTL_DIR" "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/power/clock_gate_cell.sv \
  tests/gates/gate_top.sv tb/sharpen_tb.sv design.json; do
  [ -r "$input" ] || fail "cannot read $input"
done

# Build the RTL with the gate top
# The clock-gate cell comes from its own model, because the kit's model is built on a UDP.
RTL_FILES=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/", 1)[1] for name in json.load(open("design.json"))["files"]))' "$RTL_DIR") \
  || fail "cannot read the file list in design.json"
for file in $RTL_FILES; do
  [ -r "$file" ] || fail "cannot read $file"
done
say "building the RTL from $RTL_DIR in $WORK_DIR/obj"
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module gate_top --Mdir "$WORK_DIR/obj" -o gate_top tests/power/clock_gate_cell.sv \
  "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $RTL_FILES tb/sharpen_tb.sv tests/gates/gate_top.sv > "$WORK_DIR/build.log" 2>&1 \
  || fail "build failed, see $WORK_DIR/build.log"

# Run each case and read its gate figures
status=0
for run in $RUNS; do
  say "running $run"
  log=$WORK_DIR/$run.log
  timeout 300 "$WORK_DIR/obj/gate_top" +test=$run > "$log" 2>&1
  grep -q "^BENCH PASS" "$log" || fail "$run did not pass the bench, see $log"
  grep -q "^GATES \(PASS\|FAIL\)$" "$log" || fail "$run gave no gate verdict, see $log"

  edges=$(sed -n "s/^gate_top: \[$run\] \([0-9]*\) edges checked after reset release$/\1/p" "$log")
  [[ "$edges" =~ ^[0-9]+$ && $edges -gt 0 ]] || fail "no edge count in $log"
  say "$run: $edges edges checked after reset release"
  for gate in $GATES; do
    line=$(grep "^GATE $gate " "$log") || fail "no count for $gate in $log"
    if [ "$gate" = unit_gate ]; then
      read -r _ _ _ passed _ windows _ skipped _ failures <<< "$line"
      [[ "$passed$windows$skipped$failures" =~ ^[0-9]+$ ]] || fail "unparsed line in $log: $line"
      say "$run: activity gate passed $passed edges, $windows blanking windows checked, $skipped skipped, $failures failed"
      [ "$windows" -gt 0 ] || { say "$run: no blanking window was checked"; status=1; }
    else
      read -r _ _ _ passed _ accesses _ failures <<< "$line"
      [[ "$passed$accesses$failures" =~ ^[0-9]+$ ]] || fail "unparsed line in $log: $line"
      say "$run: $gate passed $passed edges for $accesses accesses, $failures failed edges"
    fi
  done

  if grep -q "^GATES PASS$" "$log"; then
    say "$run: gate rules PASS"
  else
    grep "^gate_top: \[$run\] cycle" "$log" | head -$FAILURE_LINES | sed 's/^gate_top: /gate_activity: /'
    say "$run: gate rules FAIL"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  say "FAIL"
  exit 1
fi
say "PASS"
