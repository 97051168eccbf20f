#!/usr/bin/env bash
# Hand-off constraints check in OpenSTA
set -u -o pipefail

handoff=${HANDOFF_DIR:?}
platform=${PLATFORM_DIR:?}
build=${BUILD_DIR:?}
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
status=0

# Read each mode alone with the netlist and the slow libraries
for mode in func shift; do
  session=$handoff/.sdc_check_$mode.tcl
  log=$handoff/.sdc_check_$mode.log
  cat > "$session" << EOF
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $build/lib/${sram}_slow_1p08V_125C.lib
read_verilog $handoff/sharpen.v
link_design sharpen
read_sdc $handoff/sharpen_$mode.sdc
puts "clocks: [lmap clock [all_clocks] {get_name \$clock}]"
EOF
  if ! sta -no_splash -exit "$session" > "$log" 2>&1; then
    echo "sdc: sta failed on sharpen_$mode.sdc, see $log"
    status=1
  elif grep -qiE "warning|error" "$log"; then
    grep -iE "warning|error" "$log" | head -5 | sed 's/^/sdc: /'
    echo "sdc: sharpen_$mode.sdc: FAIL, see $log"
    status=1
  else
    echo "sdc: sharpen_$mode.sdc read by sta without warnings, $(grep '^clocks:' "$log")"
    rm -f "$log"
  fi
  rm -f "$session"
done
exit $status
