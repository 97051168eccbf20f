#!/usr/bin/env bash
# Hand-off manifest
set -u -o pipefail

handoff=${HANDOFF_DIR:?}
run=${RUN:?}
commit=${COMMIT:?}
views=(sharpen.gds sharpen.lef sharpen.v sharpen_pg.v sharpen_func.sdc sharpen_shift.sdc
  sharpen_slow.lib sharpen_typ.lib sharpen_fast.lib sharpen_max.spef sharpen_min.spef scan.txt
  power/workload.power.json power/partial.power.json power/idle.power.json power/summary.txt)

# Check that every view is there
cd "$handoff" || exit 1
missing=0
for view in "${views[@]}"; do
  if [[ ! -s $view ]]; then
    echo "manifest: $view is missing or empty"
    missing=1
  fi
done
if [[ $missing -eq 1 ]]; then
  echo "manifest: FAIL"
  exit 1
fi

# List each view with its run, commit and checksum
{
  echo "# sharpen hand-off, run $run, commit $commit"
  echo "# view run commit sha256"
  for view in "${views[@]}"; do
    echo "$view $run $commit $(sha256sum "$view" | cut -d' ' -f1)"
  done
} > MANIFEST
echo "manifest: ${#views[@]} views of run $run, commit $commit, in $handoff/MANIFEST"
