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

# IDCODE: the good netlist against another expected IDCODE (release 1.3's),
# as a netlist at that value would stand against this bench
total=$((total + 1))
python3 "$root/scripts/xsim.py" "$netlist" --work "$work/idcode" --expected-idcode "32'h25FE0001" > "$work/idcode.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "^xsim: IDCODE read 35fe0001" "$work/idcode.log"; then
  echo "idcode: rejected, $(grep -m 1 '^xsim: IDCODE read' "$work/idcode.log")"
  rejected=$((rejected + 1))
else
  echo "idcode: not rejected on the IDCODE read (exit $status), $(tail -n 1 "$work/idcode.log")"
fi

if [ $rejected -eq $total ]; then
  echo "PASS xsim-cases $rejected of $total bad inputs rejected, each on its own output or the IDCODE read"
else
  echo "FAIL xsim-cases $rejected of $total bad inputs rejected, each on its own output or the IDCODE read"
  exit 1
fi
