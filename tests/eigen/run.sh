#!/bin/bash
# Eigen unit bench
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$(mktemp -d)}
mkdir -p "$BUILD_DIR"
VECTORS=${VECTORS:-$ROOT/tests/cases/eigen}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BITS=${BITS:-8 10 12}

failed=0
for bits in $BITS; do
  echo "eigen unit: building EIGEN_BITS=$bits in $BUILD_DIR/E$bits"

  # build one model per width
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -GEIGEN_BITS="$bits" --top-module eigen_tb \
      --Mdir "$BUILD_DIR/E$bits" -o eigen_tb \
      "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
      "$ROOT/rtl/clock_gate.sv" "$ROOT/rtl/square_root_steps.sv" \
      "$ROOT/rtl/reciprocal_steps.sv" "$ROOT/rtl/eigen.sv" \
      "$ROOT/tests/eigen/eigen_tb.sv" > "$BUILD_DIR/E$bits.build.log" 2>&1; then
    echo "eigen unit: build failed, see $BUILD_DIR/E$bits.build.log"
    failed=1
    continue
  fi

  # run against the model's vectors
  echo "eigen unit: running EIGEN_BITS=$bits"
  "$BUILD_DIR/E$bits/eigen_tb" +vectors="$VECTORS/E$bits.hex" | tee "$BUILD_DIR/E$bits.log" | grep -v "^- "
  if ! grep -q "^UNIT PASS" "$BUILD_DIR/E$bits.log"; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "eigen unit: FAIL"
  exit 1
fi
echo "eigen unit: PASS"
