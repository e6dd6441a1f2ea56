#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

netlist=${1:-build/regent_sfe/8_final.v}
work=${2:-build/bist_sim/cases}
mkdir -p "$work"
cp "$netlist" "$work/netlist.v" || exit 2

# BAD INPUTS
python3 tests/cases/bist_sim/bad_netlist.py "$work/netlist.v" "$work/fail_bit.v" --break fail_bit --macro u_gram_b1 || exit 2
python3 tests/cases/bist_sim/bad_netlist.py "$work/netlist.v" "$work/bist_enable.v" --break bist_enable --macro u_spec0 || exit 2

# Each case must fail for its own reason: the wrong macro expected, the stuck-at of u_gram_b1
# not reported, and the quiet window of u_spec0 broken.
rejected=0
total=0
for case in wrong_macro fail_bit bist_enable idcode; do
  case $case in
    wrong_macro)
      arguments="$work/netlist.v --work $work/good --cases tests/cases/bist_sim/wrong_macro.toml"
      reason="TAP reports {'u_gram_b1': 45}, expected {'u_gram_b0': 45}" ;;
    fail_bit)
      arguments="$work/fail_bit.v --work $work/fail_bit"
      reason="RUN stuck_at: TAP reports no fail, expected {'u_gram_b1': 45}" ;;
    bist_enable)
      arguments="$work/bist_enable.v --work $work/bist_enable"
      reason="RUN clean: u_spec0 made 6400 reads, 6400 writes, 0 functional accesses, 2 A_BIST_EN changes, 2 quiet-window errors" ;;
    idcode)
      # The good netlist against another expected IDCODE (release 1.3's), in one clean run
      arguments="$work/netlist.v --work $work/idcode --cases tests/cases/bist_sim/idcode.toml --expected-idcode 32'h25FE0001"
      reason="RUN clean: ERROR IDCODE read 35fe0001" ;;
  esac
  total=$((total + 1))
  python3 scripts/bist_sim.py $arguments > "$work/$case.log" 2>&1
  code=$?
  verdict=$(tail -n 1 "$work/$case.log")
  if [ $code -ne 0 ] && [[ $verdict == "FAIL bist_sim"* ]] && grep -qF "$reason" "$work/$case.log"; then
    echo "$case: rejected, $(grep -F "$reason" "$work/$case.log" | head -n 1)"
    rejected=$((rejected + 1))
  else
    echo "$case: not rejected for its reason (exit $code), $verdict"
  fi
done

if [ $rejected -eq $total ]; then
  echo "PASS bist_sim-cases $rejected of $total bad inputs rejected for their reason"
else
  echo "FAIL bist_sim-cases $rejected of $total bad inputs rejected for their reason"
  exit 1
fi
