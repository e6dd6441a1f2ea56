#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."

netlist=${1:-build/regent_sfe/views/regent_sfe.v}
chains=${2:-build/regent_sfe/views/regent_sfe_scan.txt}
work=${3:-build/scan_sim/bad}
models=${4:-build/scan_sim/models}
mkdir -p $work
cp "$netlist" $work/netlist.v || exit 2
cp "$chains" $work/chains.txt || exit 2

# BAD INPUTS
# Four damaged copies of the chain definition, two of the netlist
derive="python3 tests/cases/scan_sim/derive.py"
$derive swap $work/chains.txt $work/chains_swapped.txt || exit 2
$derive cycles $work/chains.txt $work/chains_cycles.txt || exit 2
$derive protocol $work/chains.txt $work/chains_protocol.txt || exit 2
$derive lockup $work/chains.txt $work/chains_lockup.txt || exit 2
$derive cut $work/netlist.v $work/chains.txt $work/netlist_cut.v || exit 2
$derive reset $work/netlist.v $work/chains.txt $work/netlist_reset.v || exit 2

# Each case must end in FAIL, and its log must show the case's own cause
status=0
for case in swapped cycles protocol lockup cut reset; do
  netlist_in=$work/netlist.v
  chains_in=$work/chains.txt
  case $case in
    swapped)
      chains_in=$work/chains_swapped.txt
      cause="^MISMATCH load [0-9]+ chain 3 position 40[01] " ;;
    cycles)
      chains_in=$work/chains_cycles.txt
      cause="^FAIL scan_sim .*chain 2 shifts in [0-9]+ cycles, the chain file gives [0-9]+" ;;
    protocol)
      chains_in=$work/chains_protocol.txt
      cause="^FAIL scan_sim protocol: test_mode instruction is 1001 in the chain file, 1000 in the testbench" ;;
    lockup)
      chains_in=$work/chains_lockup.txt
      cause="^FAIL scan_sim lockup \S+ of chain [0-9]+ does not sit between" ;;
    cut)
      netlist_in=$work/netlist_cut.v
      cause="^MISMATCH flush of chain 4: " ;;
    reset)
      netlist_in=$work/netlist_reset.v
      cause="^MISMATCH capture chain 7 position [0-9]+ holds 1, expected 0" ;;
  esac
  python3 scripts/scan_sim.py --netlist $netlist_in --chains $chains_in --work $work/$case --models $models \
    > $work/$case.log 2>&1
  code=$?
  verdict=$(tail -n 1 $work/$case.log)
  echo "$case: exit $code, $verdict"
  if [ $code -eq 0 ] || [[ $verdict != FAIL* ]]; then
    echo "$case: the check did not fail"
    status=1
  elif ! grep -Eq "$cause" $work/$case.log; then
    echo "$case: the check failed, but not on the case's own cause ($cause)"
    status=1
  fi
done
exit $status
