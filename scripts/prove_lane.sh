#!/usr/bin/env bash
# Gradient store lane proof
set -euo pipefail

cd "$(dirname "$0")/.."
out_dir=${PROVE_LANE_DIR:-build/prove_lane}
proof=tests/proofs/gradient_lane
time_limit=${PROVE_LANE_TIMEOUT:-600}
solver=${PROVE_LANE_SOLVER:-z3}
start=$SECONDS

fail() {
  echo "prove_lane: $*"
  echo "prove_lane: FAIL"
  exit 1
}

progress() {
  echo "prove_lane: [$((SECONDS - start)) s] $*"
}

# check the tools and files
for tool in yosys yosys-smtbmc "$solver" timeout sed grep; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in rtl/gradient_store.sv rtl/sram_512x64.sv rtl/clock_gate.sv "$proof/lane_miter.sv" \
            "$proof/sram_macro.sv" "$proof/gate_cell.sv" "$proof/lane.ys" "$proof/lane.smtc"; do
  [[ -f $file ]] || fail "$file not found"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Build the mutant from a copy of the store. The read compare constant can be changed to see
# the check fail, for example PROVE_LANE_MUTANT="2'd3".
mutant_lane=${PROVE_LANE_MUTANT:-"2'd0"}
read_line="assign read    = (real_column & (lane == 2'd1)) | (in_valid & in_flush2);"
mutant_line="assign read    = (real_column & (lane == ${mutant_lane})) | (in_valid & in_flush2);"
[[ $(grep -cF "$read_line" rtl/gradient_store.sv) == 1 ]] \
  || fail "read compare not found once in rtl/gradient_store.sv"
sed -e 's/^module gradient_store (/module gradient_store_mutant (/' \
    -e "s/(real_column \& (lane == 2'd1)) | (in_valid \& in_flush2)/(real_column \& (lane == ${mutant_lane})) | (in_valid \& in_flush2)/" \
    rtl/gradient_store.sv > "$out_dir/gradient_store_mutant.sv"
[[ $(grep -cF "$mutant_line" "$out_dir/gradient_store_mutant.sv") == 1 ]] \
  || fail "mutant edit did not apply"
[[ $(grep -c '^module gradient_store_mutant (' "$out_dir/gradient_store_mutant.sv") == 1 ]] \
  || fail "module rename did not apply"
[[ $(diff rtl/gradient_store.sv "$out_dir/gradient_store_mutant.sv" | grep -c '^>') == 2 ]] \
  || fail "mutant differs from the store in more than two lines"
progress "mutant built, read compare lane == $mutant_lane"

# write the model
cp rtl/gradient_store.sv rtl/sram_512x64.sv rtl/clock_gate.sv "$out_dir/"
cp "$proof"/*.sv "$proof/lane.ys" "$out_dir/"
(cd "$out_dir" && timeout "$time_limit" yosys -q -l yosys.log lane.ys > /dev/null 2>&1) \
  || fail "yosys failed, see $out_dir/yosys.log"
grep -q 'yosys-smt2-memory mutant.u_g0.u_macro.memory 9 64' "$out_dir/lane.smt2" \
  || fail "mutant G0 memory missing from the model"
progress "model written"

# Run one smtbmc mode and require its PASSED status.
run_smtbmc() {
  local name=$1
  shift
  local status=0
  timeout "$time_limit" yosys-smtbmc -s "$solver" "$@" --smtc "$proof/lane.smtc" \
    "$out_dir/lane.smt2" > "$out_dir/$name.log" 2>&1 || status=$?
  tr '\r' '\n' < "$out_dir/$name.log" | grep -o '##.*' | tail -n 3 | sed 's/^/    /'
  [[ $status == 124 ]] && fail "$name timed out after $time_limit s"
  [[ $status == 0 ]] && grep -q 'Status: PASSED' "$out_dir/$name.log" \
    || fail "$name did not pass, see $out_dir/$name.log"
}

# check the invariant states for two steps
progress "base case, 2 steps from any state that meets the invariant without a pending restart"
run_smtbmc base -t 2 --dump-vcd "$out_dir/base.vcd"
progress "base case passed"

# prove the induction step
progress "induction step, depth 2, every flop free"
run_smtbmc induction -i -t 2 --dump-vcd "$out_dir/induction.vcd"
progress "induction step passed"

# Reach six columns of a line, which shows that the input rules leave real traces, and a
# difference after a line start without flush columns.
progress "covers, six columns of a line and a restart difference"
run_smtbmc cover -c -t 20 --dump-vcd "$out_dir/cover%.vcd"
[[ $(grep -c 'Reached cover statement' "$out_dir/cover.log") == 2 ]] || fail "a cover was not reached"
progress "both covers reached"

echo "prove_lane: PASS"
