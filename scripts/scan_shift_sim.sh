#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/sharpen}
out_dir=${SCAN_DIR:-build/scan}
jobs=${NUM_THREADS:-4}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
start=$SECONDS

fail() {
  echo "scan-sim: $*"
  echo "SCAN FAIL"
  exit 1
}

# Check the tools and kit files
for tool in openroad verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cell_file=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitive_file=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$cell_file" "$primitive_file" "${sram_models[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# Pick the database
database=${DB:-}
if [[ -z $database ]]; then
  if [[ -f $build/7_final.odb ]]; then
    database=$build/7_final.odb
  else
    database=$(ls -t "$build"/6_route.odb "$build"/5_cts.odb "$build"/4_place.odb 2> /dev/null | head -1 || true)
  fi
fi
[[ -n $database && -f $database ]] || fail "no database found in $build"
echo "scan-sim: database $database"
mkdir -p "$out_dir"

# Write the netlist and trace the chains
DB=$database OUT_DIR=$out_dir timeout 600 openroad -no_init -no_splash -threads 1 -exit \
  tests/scan/scan_netlist.tcl > "$out_dir/netlist.log" 2>&1 \
  || { cat "$out_dir/netlist.log"; fail "chain trace failed"; }
grep "^scan-sim:" "$out_dir/netlist.log"
netlist=${NETLIST:-$out_dir/netlist.v}
[[ -f $netlist ]] || fail "missing netlist $netlist"
echo "scan-sim: simulating $netlist"

# Check that every sequential cell in the netlist has a model here
# The kit's own sequential models never switch in Verilator (see tests/scan/scan_cells.v).
used_cells=$(grep -oE '^\s*sg13g2_[a-z0-9_]+' "$netlist" | tr -d ' ' | sort -u)
kit_sequential=$(awk '/^module/ { name = $2 } /delayed_/ { print name }' "$cell_file" | sort -u)
own_models=$(awk '/^module/ { print $2 }' tests/scan/scan_cells.v | sort -u)
missing=$(comm -12 <(echo "$used_cells") <(echo "$kit_sequential") | comm -23 - <(echo "$own_models"))
[[ -z $missing ]] || fail "no model for $(echo $missing)"

# Build the simulation
# The C++ is compiled without optimisation, since the run is short and the build dominates.
echo "scan-sim: building with verilator, $jobs jobs"
timeout 1800 verilator --binary --timing -j "$jobs" --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP -DFUNCTIONAL \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$out_dir/obj" -o scan_sim \
  tests/scan/scan_shift_tb.sv tests/scan/scan_cells.v "$netlist" "${sram_models[@]}" \
  -v "$primitive_file" -v "$cell_file" > "$out_dir/build.log" 2>&1 \
  || { tail -30 "$out_dir/build.log"; fail "verilator build failed, see $out_dir/build.log"; }
echo "scan-sim: built after $((SECONDS - start)) s"

# Shift with the traced lengths
plusargs=()
while read -r chain flops latches inverted; do
  plusargs+=("+length$chain=$flops" "+inverted$chain=$inverted")
done < "$out_dir/chains.txt"
[[ ${#plusargs[@]} -eq 16 ]] || fail "chains.txt lists $((${#plusargs[@]} / 2)) chains, not 8"
status=0
timeout 600 "$out_dir/obj/scan_sim" "${plusargs[@]}" > "$out_dir/scan_sim.log" 2>&1 || status=$?
grep -E "^scan-sim:|^SCAN " "$out_dir/scan_sim.log" || true
if [[ $status -ne 0 ]]; then
  [[ $status -eq 124 ]] && echo "scan-sim: simulation timed out"
  echo "scan-sim: simulation exit status $status after $((SECONDS - start)) s"
  grep -q "^SCAN FAIL" "$out_dir/scan_sim.log" || echo "SCAN FAIL"
  exit 1
fi
if [[ $(grep -c "^SCAN PASS$" "$out_dir/scan_sim.log") -ne 1 ]] || grep -q "^SCAN FAIL" "$out_dir/scan_sim.log"; then
  fail "no pass line in $out_dir/scan_sim.log"
fi
echo "scan-sim: done after $((SECONDS - start)) s"
