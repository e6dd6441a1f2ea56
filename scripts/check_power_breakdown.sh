#!/bin/bash
# Usage: scripts/check_power_breakdown.sh BIST_RUN FITTING_RUN WHOLE_RUN GOAL_MW
set -o pipefail
BUILD=${BUILD:-build/regent_sfe}
OUT=build/power_breakdown
if [[ $# -ne 4 ]]; then
  echo "FAIL power_breakdown usage: $0 BIST_RUN FITTING_RUN WHOLE_RUN GOAL_MW"
  exit 1
fi

# BAD CASES
# They write the unit map of the final database, which the breakdowns share
BUILD=$BUILD SIGNOFF_RUN=$1 tests/cases/power_breakdown/run_cases.sh || exit 1

# BREAKDOWNS
for entry in bist:$1 fitting:$2 whole:$3; do
  name=${entry%%:*}
  run=${entry#*:}
  options=()
  [[ $name == fitting ]] && options=(--bist-goal $4)
  python3 scripts/power_breakdown.py --power $run/power --map $OUT/cases/unit_map.tsv "${options[@]}" > $OUT/$name.txt 2>&1
  code=$?
  echo "$name window: $(tail -n 1 $OUT/$name.txt) ($OUT/$name.txt)"
  if [[ $code -ne 0 ]]; then
    echo "FAIL power_breakdown the $name breakdown failed"
    exit 1
  fi
done
echo "PASS power_breakdown $(tail -n 1 $OUT/fitting.txt | sed 's/^PASS power_breakdown //') in the fitting window"
