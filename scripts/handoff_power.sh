#!/usr/bin/env bash
# Hand-off power reports
set -u -o pipefail

build=${BUILD_DIR:?}
handoff=${HANDOFF_DIR:?}
power_dir=${POWER_DIR:-$build/power}
summary=${POWER_LOG:-$build/logs/power.log}
database=$build/7_final.odb
reports=(workload.power.json partial.power.json idle.power.json)

fail() {
  echo "power: $1"
  echo "power: FAIL"
  exit 1
}

# Run the three loads again unless every report is newer than the database
stale=0
for report in "${reports[@]}" ; do
  [[ $power_dir/$report -nt $database ]] || stale=1
done
[[ $summary -nt $database ]] || stale=1
grep -q "^power: netlist of $database " "$summary" 2> /dev/null || stale=1
if [[ $stale -eq 1 ]]; then
  echo "power: reports in $power_dir are missing or older than $database, running the three loads"
  mkdir -p "$(dirname "$summary")"
  ODB=$database WORK_DIR=$power_dir scripts/power_ratios.sh 2>&1 | tee "$summary"
fi

# Check that every load finished, whatever its ratio
# A ratio above its limit is a result to hand over, so it stops nothing here.
for report in "${reports[@]}"; do
  [[ -s $power_dir/$report && $power_dir/$report -nt $database ]] || fail "no current $power_dir/$report"
done
ratios=$(grep -c "of full load, limit" "$summary")
[[ $ratios -eq 3 ]] || fail "$summary gives $ratios of the three ratios"

# Copy the reports and the summary
mkdir -p "$handoff/power"
cp "${reports[@]/#/$power_dir/}" "$handoff/power/"
grep "^power: " "$summary" > "$handoff/power/summary.txt"
grep "of full load" "$summary"
echo "power: copied ${reports[*]} and summary.txt to $handoff/power"
