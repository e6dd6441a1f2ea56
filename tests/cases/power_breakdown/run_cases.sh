#!/bin/bash
# scripts/power_breakdown.py must stop on a missing file, an unparsed line
# and an instance without a class, and its BIST goal must reject the BIST
# window, in which every BIST clock gate is open. The inputs are derived from a sign-off
# run and the unit map of its database into build/power_breakdown/cases.
set -o pipefail
BUILD=${BUILD:-build/regent_sfe}
SIGNOFF_RUN=${SIGNOFF_RUN:-build/signoff/regent_sfe}
CASES=build/power_breakdown/cases
rm -rf $CASES
mkdir -p $CASES
failures=0

UNIT_DB=$BUILD/8_final.odb UNIT_MAP=$CASES/unit_map.tsv openroad -no_init -exit flow/unit_map.tcl > $CASES/unit_map.log 2>&1
test -s $CASES/unit_map.tsv || { echo "FAIL power_breakdown_cases no unit map, see $CASES/unit_map.log"; exit 1; }

expect_fail() {
  local name=$1
  local reason=$2
  shift 2
  "$@" > $CASES/$name.log 2>&1
  local code=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL) ' $CASES/$name.log | tail -n 1)
  if [[ $code -ne 0 && $verdict =~ ^FAIL\ $reason ]]; then
    echo "$name: rejected: $verdict"
  else
    echo "$name: NOT rejected for its reason (exit $code): $verdict, see $CASES/$name.log"
    failures=$((failures + 1))
  fi
}

# Each case is a copy of the run's power folder with one fault
case_folder() {
  mkdir -p $CASES/$1/power
  ln -sf $(realpath $SIGNOFF_RUN/activity) $CASES/$1/activity
  ln -sf $(realpath $SIGNOFF_RUN/report.json) $CASES/$1/report.json
  cp $SIGNOFF_RUN/power/instances.tsv $SIGNOFF_RUN/power/clocks.log $CASES/$1/power/
}

case_folder no_clocks
rm $CASES/no_clocks/power/clocks.log
expect_fail no_clocks 'power_breakdown .*clocks.log' python3 scripts/power_breakdown.py \
  --power $CASES/no_clocks/power --map $CASES/unit_map.tsv

case_folder cut_line
sed -i '1000s/\t[^\t]*$//' $CASES/cut_line/power/instances.tsv
expect_fail cut_line 'power_breakdown .*instances.tsv line 1000 not understood' python3 scripts/power_breakdown.py \
  --power $CASES/cut_line/power --map $CASES/unit_map.tsv

# A register whose clock source the map lacks has no class
register=$(awk '$2 == "sequential" && $3 !~ /u_macro$/ {print $3; exit}' $SIGNOFF_RUN/power/clocks.log)
awk -F'\t' -v name="$register" '$1 != name' $CASES/unit_map.tsv > $CASES/unit_map_no_register.tsv
case_folder no_class
expect_fail no_class 'power_breakdown instance [^ ]+ \([^ ]+\) has no class' python3 scripts/power_breakdown.py \
  --power $CASES/no_class/power --map $CASES/unit_map_no_register.tsv

# The goal of the fitting window on the BIST window's run
expect_fail bist_window 'power_breakdown BIST collars, controller and March sequencers .* over their goal' \
  python3 scripts/power_breakdown.py --power $SIGNOFF_RUN/power --map $CASES/unit_map.tsv --bist-goal 0.5

if [[ $failures -ne 0 ]]; then
  echo "FAIL power_breakdown_cases $failures bad inputs not rejected"
  exit 1
fi
echo "PASS power_breakdown_cases every bad input rejected"
