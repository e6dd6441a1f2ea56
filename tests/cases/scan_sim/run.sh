#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."

netlist=${1:-build/regent_sfe/8_final.v}
chains=${2:-build/regent_sfe/scan_chains.txt}
work=build/scan_sim/bad
mkdir -p $work
cp "$netlist" $work/netlist.v || exit 2
cp "$chains" $work/chains.txt || exit 2

# BAD INPUTS
derive="python3 tests/cases/scan_sim/derive.py"
$derive swap $work/chains.txt $work/chains_swapped.txt || exit 2
$derive cut $work/netlist.v $work/chains.txt $work/netlist_cut.v || exit 2
$derive reset $work/netlist.v $work/chains.txt $work/netlist_reset.v || exit 2

# Each case must end in FAIL, so this script passes only if all three fail
status=0
for case in swapped cut reset; do
  case $case in
    swapped) arguments="--netlist $work/netlist.v --chains $work/chains_swapped.txt" ;;
    cut) arguments="--netlist $work/netlist_cut.v --chains $work/chains.txt" ;;
    reset) arguments="--netlist $work/netlist_reset.v --chains $work/chains.txt" ;;
  esac
  python3 scripts/scan_sim.py $arguments --work $work/$case > $work/$case.log 2>&1
  code=$?
  verdict=$(tail -n 1 $work/$case.log)
  echo "$case: exit $code, $verdict"
  if [ $code -eq 0 ] || [[ $verdict != FAIL* ]]; then
    echo "$case: the check did not fail"
    status=1
  fi
done
exit $status
