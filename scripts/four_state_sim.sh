#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

cd "$(dirname "$0")/.."
source_root=${SOURCE_ROOT:-.}
out_dir=${XCHECK_DIR:-build/xcheck}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
start=$SECONDS

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

# Check the tools and kit files
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cell_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
cell_libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
)
for file in "${cell_models[@]}" "${cell_libs[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$out_dir"

# List the RTL
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#rtl_files[@]} -gt 0 ]] || fail "design.json lists no RTL"
for index in "${!rtl_files[@]}"; do
  rtl_files[index]=$source_root/${rtl_files[index]}
  [[ -f ${rtl_files[index]} ]] || fail "missing ${rtl_files[index]}"
done
echo "xcheck: ${#rtl_files[@]} RTL files from $source_root"

# Translate the RTL to plain Verilog
# Icarus cannot elaborate parts of this RTL (packed arrays written by both continuous and
# procedural assignments, enum casts), so Yosys's SystemVerilog reader lowers it first. Its
# muxes spread an unknown select to the output, where an if statement would pick a branch, so
# the check errs on the side of reporting X.
parameters=()
if [[ -n ${EIGEN_BITS:-} ]]; then
  parameters=(-G "EIGEN_BITS=$EIGEN_BITS")
fi
{
  for lib in "${cell_libs[@]}"; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang --top sharpen ${parameters[*]} ${rtl_files[*]}"
  echo "hierarchy -check -top sharpen"
  echo "proc"
  echo "write_verilog -noattr $out_dir/sharpen_rtl.v"
} > "$out_dir/translate.ys"
yosys -q -l "$out_dir/translate.log" -s "$out_dir/translate.ys" > /dev/null \
  || fail "RTL translation failed, see $out_dir/translate.log"
echo "xcheck: RTL lowered to $out_dir/sharpen_rtl.v after $((SECONDS - start)) s"

# Compile with the kit's clock gate and SRAM models
# Icarus prints a "sorry" note for every ifnone timing path in the kit's cell file. Timing
# paths are not simulated here, so those lines are kept off the console.
if ! iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out_dir/xcheck.vvp" \
    tests/xcheck/xcheck_tb.sv "$out_dir/sharpen_rtl.v" "${cell_models[@]}" > "$out_dir/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out_dir/compile.log" | head -20
  fail "compile failed, see $out_dir/compile.log"
fi
grep -v "sorry: ifnone" "$out_dir/compile.log" || true
echo "xcheck: compiled after $((SECONDS - start)) s"

# Run
status=0
timeout 300 vvp -n "$out_dir/xcheck.vvp" > "$out_dir/xcheck.log" 2>&1 || status=$?
grep -v "^FATAL\|^ *Time:" "$out_dir/xcheck.log" || true
if [[ $status -ne 0 ]]; then
  [[ $status -eq 124 ]] && echo "xcheck: simulation timed out"
  echo "xcheck: simulation exit status $status after $((SECONDS - start)) s"
  grep -q "^XCHECK FAIL" "$out_dir/xcheck.log" || echo "XCHECK FAIL"
  exit 1
fi
if [[ $(grep -c "^XCHECK PASS$" "$out_dir/xcheck.log") -ne 1 ]] || grep -q "^XCHECK FAIL" "$out_dir/xcheck.log"; then
  fail "no pass line in $out_dir/xcheck.log"
fi
echo "xcheck: done after $((SECONDS - start)) s"
