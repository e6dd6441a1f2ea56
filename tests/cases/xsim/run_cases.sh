#!/bin/bash
set -u -o pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)

netlist=${1:-build/regent_sfe/8_final.v}
work=${2:-build/xsim/cases}
cases="tdo_en res_tvalid spec_tready"
rejected=0
total=0

mkdir -p "$work"
for port in $cases; do
  total=$((total + 1))
  if ! python3 "$root/tests/cases/xsim/drop_reset.py" "$netlist" "$port" "$work/$port.v" > "$work/$port.derive.log" 2>&1; then
    echo "$port: no case derived, see $work/$port.derive.log"
    continue
  fi
  grep "tied" "$work/$port.derive.log"

  python3 "$root/scripts/xsim.py" "$work/$port.v" --work "$work/$port" > "$work/$port.log" 2>&1
  status=$?
  result=$(tail -n 1 "$work/$port.log")

  # A case counts only when its first unknown is on the output that lost its reset
  if [ $status -ne 0 ] && [[ "$result" == "FAIL xsim "*"first X $port="* ]]; then
    echo "$port: rejected, $result"
    rejected=$((rejected + 1))
  else
    echo "$port: not rejected (exit $status), $result"
  fi
done

if [ $rejected -eq $total ]; then
  echo "PASS xsim-cases $rejected of $total bad netlists rejected on the output that lost its reset"
else
  echo "FAIL xsim-cases $rejected of $total bad netlists rejected on the output that lost its reset"
  exit 1
fi
