#!/bin/bash
# IDCODE cases of the RTL bench: the bench's expected IDCODE comes from
# design.json's bench define EXPECTED_IDCODE, not from the RTL. The bench's
# tap run is built with Verilator, as sign-off builds it, three times:
#   good        the sources as they are                       must pass
#   rtl_25fe    rtl/sfe_tap.sv's IDCODE at release 1.3's value  must fail on IDCODE
#   no_define   the bench without EXPECTED_IDCODE             must not build
# Usage: tests/cases/idcode/run.sh [WORK]
set -u -o pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=${1:-build/idcode_cases}
rm -rf "$work"; mkdir -p "$work"
command -v verilator > /dev/null || { echo "FAIL idcode-cases verilator not on PATH"; exit 1; }

# The bench's files and defines from design.json, the SRAM models that
# signoff/regent_sfe.toml gives the macros, and tests/cases/idcode/cells.sv
# for the two kit cells that the RTL instantiates
read_design() {
  python3 - "$1" <<'PY'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
if sys.argv[1] == "files":
    print(" ".join(design["files"] + bench["files"]))
elif sys.argv[1] == "defines":
    print("\n".join(f"-D{name}={value}" for name, value in bench.get("defines", {}).items()))
else:
    print(bench["top"])
PY
}
files=$(read_design files) || { echo "FAIL idcode-cases design.json not read"; exit 1; }
top=$(read_design top)
mapfile -t defines < <(read_design defines)
printf '%s\n' "${defines[@]}" | grep -q "^-DEXPECTED_IDCODE=32'h35FE0001$" \
  || { echo "FAIL idcode-cases design.json's EXPECTED_IDCODE is not 32'h35FE0001: ${defines[*]}"; exit 1; }
idcode_line="localparam logic \[31:0\] IDCODE = 32'h35FE0001;"
grep -q "$idcode_line" rtl/sfe_tap.sv || { echo "FAIL idcode-cases rtl/sfe_tap.sv has no line '$idcode_line'"; exit 1; }

# build NAME DEFINES...: a copy of rtl/ and tb/ in WORK/NAME (made once), built there
build() {
  local name=$1; shift
  if [ ! -d "$work/$name/rtl" ]; then mkdir -p "$work/$name"; cp -r rtl tb "$work/$name/"; fi
  (cd "$work/$name" && timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-ZERODLY --timescale 1ns/1ps --top-module "$top" --Mdir obj -o bench \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
     -DFUNCTIONAL -DUNIT_DELAY= "$@" "$root/tests/cases/idcode/cells.sv" tb/sram_fault_models.sv $files) > "$work/$name/build.log" 2>&1
}
run_tap() {
  (timeout 300 "$work/$1/obj/bench" +test=tap +seed=5 +period_ns=8.333) > "$work/$1/run.log" 2>&1
}

rejected=0
# good
if build good "${defines[@]}" && run_tap good && grep -q "^BENCH PASS$" "$work/good/run.log" \
   && ! grep -q "BENCH FAIL" "$work/good/run.log"; then
  echo "good: passes the tap run"
else
  echo "FAIL idcode-cases the good sources do not pass the tap run, see $work/good"
  exit 1
fi
# rtl_25fe
sed_case="s/IDCODE = 32'h35FE0001;/IDCODE = 32'h25FE0001;/"
mkdir -p "$work/rtl_25fe"; cp -r rtl tb "$work/rtl_25fe/"
sed -i "$sed_case" "$work/rtl_25fe/rtl/sfe_tap.sv"
grep -q "IDCODE = 32'h25FE0001;" "$work/rtl_25fe/rtl/sfe_tap.sv" || { echo "FAIL idcode-cases rtl_25fe not made"; exit 1; }
build rtl_25fe "${defines[@]}" || { echo "FAIL idcode-cases rtl_25fe did not build, see $work/rtl_25fe"; exit 1; }
run_tap rtl_25fe
if grep -q "BENCH FAIL: IDCODE 25fe0001" "$work/rtl_25fe/run.log"; then
  echo "rtl_25fe: rejected, $(grep -m 1 'BENCH FAIL' "$work/rtl_25fe/run.log")"
  rejected=$((rejected + 1))
else
  echo "rtl_25fe: not rejected on IDCODE, $(tail -n 1 "$work/rtl_25fe/run.log")"
fi
# no_define
nodefine=()
for define in "${defines[@]}"; do [[ $define == -DEXPECTED_IDCODE=* ]] || nodefine+=("$define"); done
if build no_define "${nodefine[@]}"; then
  echo "no_define: not rejected, the bench built without EXPECTED_IDCODE"
elif grep -q "EXPECTED_IDCODE" "$work/no_define/build.log"; then
  echo "no_define: rejected, $(grep -m 1 'EXPECTED_IDCODE' "$work/no_define/build.log")"
  rejected=$((rejected + 1))
else
  echo "no_define: the build failed for another reason, see $work/no_define/build.log"
fi

if [ $rejected -eq 2 ]; then
  echo "PASS idcode-cases the good sources pass, 2 of 2 bad inputs rejected"
else
  echo "FAIL idcode-cases $rejected of 2 bad inputs rejected"
  exit 1
fi
