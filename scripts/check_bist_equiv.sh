#!/bin/bash
# Usage: scripts/check_bist_equiv.sh [--output FOLDER] [--jobs N] [--full]
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=build/bist_equiv
jobs=4
full=0
while [ $# -gt 0 ]; do
  case $1 in
    --output) work=${2:?}; shift 2 ;;
    --jobs) jobs=${2:?}; shift 2 ;;
    --full) full=1; shift ;;
    *) echo "usage: scripts/check_bist_equiv.sh [--output FOLDER] [--jobs N] [--full]"; echo "FAIL bist-equiv bad argument $1"; exit 1 ;;
  esac
done
case $work in /*) ;; *) work=$root/$work ;; esac
case $work in / | "$root" | "$root/" | "$root"/rtl* | "$root"/formal*) echo "FAIL bist-equiv $work is not a build folder"; exit 1 ;; esac

fail() {
  echo "FAIL bist-equiv $*"
  exit 1
}
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "--jobs $jobs is not a count"

# TOOLS AND SOURCES
for tool in sby yosys yosys-abc yosys-smtbmc z3 python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not on PATH"
done
proof_dir=formal/bist_equiv
sources="rtl/sfe_sync.sv rtl/sfe_bist_ctrl.sv rtl/sfe_bist_march.sv rtl/sfe_bist_collar.sv
  $proof_dir/bist_equiv.sby $proof_dir/bist_equiv.sv $proof_dir/bist_equiv_geometry.sv $proof_dir/sfe_clock_gate_formal.sv
  $proof_dir/sfe_bist_ctrl_reference.sv $proof_dir/sfe_bist_march_reference.sv $proof_dir/sfe_bist_collar_reference.sv"
for file in $sources; do
  [ -f "$file" ] || fail "$file missing"
done
rm -rf "$work"
mkdir -p "$work" || fail "$work not made"

# REFERENCE COPIES
# The committed copies are what the proofs read. Where the checkout has the
# baseline commit, they are generated again and must match.
if git cat-file -e d9d2b5a^{commit} 2> /dev/null; then
  "$proof_dir/make_reference.sh" "$work/reference" > "$work/reference.log" 2>&1 \
    || fail "make_reference.sh failed, see $work/reference.log"
  for module in sfe_bist_collar sfe_bist_march sfe_bist_ctrl; do
    cmp -s "$work/reference/${module}_reference.sv" "$proof_dir/${module}_reference.sv" \
      || fail "$proof_dir/${module}_reference.sv differs from the baseline's rtl/$module.sv"
  done
  echo "reference: the three copies match commit d9d2b5a"
else
  echo "reference: commit d9d2b5a not in this checkout, the committed copies are used unchanged"
fi

# BAD CASES
# Each case is a copy of the sources in which one line of one file is
# replaced, and it runs the same proof. A line that is not found exactly
# once stops the check.
make_case() {
  local name=$1 file=$2 line=$3 replacement=$4
  local tree=$work/$name/tree
  mkdir -p "$tree/rtl" "$tree/$proof_dir"
  cp rtl/sfe_sync.sv rtl/sfe_bist_ctrl.sv rtl/sfe_bist_march.sv rtl/sfe_bist_collar.sv "$tree/rtl/"
  cp "$proof_dir"/*.sv "$proof_dir"/*.sby "$tree/$proof_dir/"
  python3 - "$tree/$file" "$line" "$replacement" 2>&1 <<'PY' || fail "case $name: the transform of $file failed"
import sys
path, line, replacement = sys.argv[1:4]
text = open(path).read()
if text.count(line) != 1:
    sys.exit(f"{line} found {text.count(line)} times")
open(path, "w").write(text.replace(line, replacement))
PY
  diff "$file" "$tree/$file" > "$work/$name/transform.diff"
  [ "$(grep -c '^>' "$work/$name/transform.diff")" -eq 1 ] || fail "case $name: the transform did not change exactly one line"
}

# drain closes the gate at the edge that enters DRAIN, late opens it one edge
# after status_clear
active="active_q <= state_d != IDLE && state_d != HOLD && state_d != DONE;"
make_case drain rtl/sfe_bist_ctrl.sv "$active" \
  "active_q <= state_d != IDLE && state_d != HOLD && state_d != DONE && state_d != DRAIN && state_d != LEAVE && state_d != CLEAR;"
make_case late rtl/sfe_bist_ctrl.sv "$active" "active_q <= state_q != IDLE && state_q != HOLD && state_q != DONE;"

# A_BIST_REN held high survives the testbench, whose SRAM model writes
# when A_BIST_WEN and A_BIST_REN are both high and whose reads are compared
# only in read cycles (mutants check, release 2.0).
make_case read_enable rtl/sfe_bist_collar.sv "bist_ren_q <= op_ren;" "bist_ren_q <= 1'b1;"
cases="drain late read_enable"

# RUNS
# ABC's pdr, yosys and z3 are single threaded, so at most JOBS runs share the machine.
run_sby() {
  local name=$1 tree=$2 task=$3
  local start=$SECONDS
  (cd "$tree" && timeout --kill-after=30 1800 sby -f -d "$work/$name/sby" "$proof_dir/bist_equiv.sby" "$task") \
    > "$work/$name/sby.log" 2>&1
  echo $? > "$work/$name/exit"
  echo $((SECONDS - start)) > "$work/$name/seconds"
}

# --full adds the proof of all three geometries on one controller (about four minutes).
proofs="gram ref spec"
[ $full -eq 1 ] && proofs="all $proofs"
runs=()
for name in $proofs; do
  runs+=("$name:$root:$name")
done
for name in $cases; do
  runs+=("$name:$work/$name/tree:gram")
done
for run in "${runs[@]}"; do
  IFS=: read -r name tree task <<< "$run"
  mkdir -p "$work/$name"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_sby "$name" "$tree" "$task" &
done
wait

# RESULTS
# A run counts by sby's own status file, its exit code and its last log line,
# which must all agree.
status_of() {
  local name=$1
  local status exit_code last
  status=$(awk 'NR == 1 {print $1}' "$work/$name/sby/status" 2> /dev/null)
  exit_code=$(cat "$work/$name/exit" 2> /dev/null)
  last=$(tail -n 1 "$work/$name/sby/logfile.txt" 2> /dev/null)
  if [ "$status" = PASS ] && [ "$exit_code" = 0 ] && [[ $last == *"DONE (PASS, rc=0)" ]]; then
    echo PASS
  elif [ "$status" = FAIL ] && [ "$exit_code" = 2 ] && [[ $last == *"DONE (FAIL, rc=2)" ]]; then
    echo FAIL
  else
    echo "UNDECIDED (status '${status:-none}', exit ${exit_code:-none})"
  fi
}

failed_assertions() {
  grep -o "failed assertion [^ ]*" "$work/$1/sby/logfile.txt" 2> /dev/null | sed 's/.*\.//' | sort -u | paste -s -d ' '
}

passed=0
proof_count=$(wc -w <<< "$proofs")
for name in $proofs; do
  result=$(status_of "$name")
  detail=
  [ "$result" = FAIL ] && detail="on $(failed_assertions "$name"), see $work/$name/sby"
  printf '%-11s proof  %-9s %5s s  %s\n' "$name" "$result" "$(cat "$work/$name/seconds")" "$detail" | sed 's/ *$//'
  [ "$result" = PASS ] && passed=$((passed + 1))
done

# A bad case counts as rejected when sby ends on FAIL with a failed assertion
# and its trace, since the proof of the unchanged sources passes in this run.
rejected=0
case_count=$(wc -w <<< "$cases")
for name in $cases; do
  result=$(status_of "$name")
  failed=$(failed_assertions "$name")
  if [ "$result" = FAIL ] && [[ $failed =~ _equal ]] && ls "$work/$name/sby"/engine_*/trace*.vcd > /dev/null 2>&1; then
    verdict="rejected on $failed"
    rejected=$((rejected + 1))
  else
    verdict="not rejected"
  fi
  printf '%-11s case   %-9s %5s s  %s\n' "$name" "$result" "$(cat "$work/$name/seconds")" "$verdict"
done

if [ $passed -eq "$proof_count" ] && [ $rejected -eq "$case_count" ]; then
  echo "PASS bist-equiv $passed of $proof_count proofs pass, $rejected of $case_count bad cases rejected in $SECONDS s"
else
  echo "FAIL bist-equiv $passed of $proof_count proofs pass, $rejected of $case_count bad cases rejected"
  exit 1
fi
