#!/bin/bash
# Each physical check must reject its bad input. The inputs are derived from
# the current build into build/phys_checks/cases.
set -o pipefail
BUILD=${BUILD:-build/regent_sfe}
SIGNOFF_RUN=${SIGNOFF_RUN:-build/signoff/regent_sfe}
SECOND_RUN=${SECOND_RUN:-build/phys_checks/signoff_second}
WHOLE_RUN=${WHOLE_RUN:-build/phys_checks/signoff_whole}
FITTING_WINDOW=(${FITTING_WINDOW:-64839.073 241931.989})
WINDOW="--from-ns ${FITTING_WINDOW[0]} --to-ns ${FITTING_WINDOW[1]}"
CASES=build/phys_checks/cases
mkdir -p $CASES
: > $CASES/derive.log
failures=0

# A bad input that cannot be derived stops the run, so that no check is
# seen to fail on a missing file
derive() {
  "$@" >> $CASES/derive.log 2>&1 || { echo "FAIL phys_cases cannot derive a case: $*"; exit 1; }
}

# Run a check on a bad input; it must exit non-zero with a FAIL line that
# gives the case's own reason, not a missing file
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

# UTILIZATION
rm -f $CASES/utilization_wide_core.odb
derive env CASE_IN=$BUILD/2_floorplan.odb CASE_OUT=$CASES/utilization_wide_core.odb \
  openroad -no_init -exit tests/cases/phys/utilization_wide_core.tcl
test -s $CASES/utilization_wide_core.odb || { echo "FAIL phys_cases no utilization case"; exit 1; }
expect_fail utilization_wide_core 'utilization [0-9.]+% at the start' env UTILIZATION_DB=$CASES/utilization_wide_core.odb \
  openroad -no_init -exit scripts/check_utilization.tcl

# SCAN CHAINS
derive python3 tests/cases/phys/chains_cases.py --chains $BUILD/scan_chains.txt --netlist $BUILD/8_final.v --out $CASES
expect_fail chains_moved 'chains .* faults' python3 scripts/check_chains.py --chains $CASES/chains_moved.txt --netlist $BUILD/8_final.v
expect_fail chains_bypassed 'chains .* faults' python3 scripts/check_chains.py --chains $BUILD/scan_chains.txt --netlist $CASES/chains_bypassed.v
# A reference netlist whose register off the chains has another name
sed 's/\\test_mode\$_DFFE_PN0P_ /\\test_mode_renamed$_DFFE_PN0P_ /' $BUILD/8_final.v > $CASES/chains_reference.v
grep -q 'test_mode_renamed' $CASES/chains_reference.v || { echo "FAIL phys_cases cannot derive the chain reference case"; exit 1; }
expect_fail chains_reference 'chains .* faults' python3 scripts/check_chains.py --chains $BUILD/scan_chains.txt \
  --netlist $BUILD/8_final.v --reference $CASES/chains_reference.v

# CURRENT DENSITY
derive python3 tests/cases/phys/current_cases.py --ir $SIGNOFF_RUN/ir --out $CASES/current_tm2_x15 \
  --second-of $SIGNOFF_RUN/report.json
expect_fail current_tm2_x15 'current_density [0-9]+ segments over' openroad -python -no_init -exit scripts/check_current_density.py \
  --ir $CASES/current_tm2_x15 --odb $BUILD/8_final.odb
expect_fail current_second_run 'current_density [0-9]+ segments over in .*current_tm2_x15_second' \
  openroad -python -no_init -exit scripts/check_current_density.py \
  --runs $SIGNOFF_RUN,$CASES/current_tm2_x15_second --odb $BUILD/8_final.odb

# TOPMETAL2 SPACING
derive $PYTHON_EXE tests/cases/phys/tm2_cases.py --out $CASES/tm2_close.gds
expect_fail tm2_close 'tm2_spacing closest parallel spacing [0-9.]+ um, under' $PYTHON_EXE scripts/check_tm2_spacing.py --gds $CASES/tm2_close.gds

# MACRO POWER
derive python3 tests/cases/phys/macro_power_cases.py --activity $SIGNOFF_RUN/activity/activity.tcl --out $CASES
expect_fail macro_power_no_enable 'macro_power no activity for u_gram_b1.u_macro.A_BIST_MEN' python3 scripts/macro_power.py \
  --activity $CASES/macro_power_no_enable.tcl --instances $SIGNOFF_RUN/power/instances.tsv
expect_fail macro_power_cut 'macro_power .* ends without the annotation loop' python3 scripts/macro_power.py \
  --activity $CASES/macro_power_cut.tcl --instances $SIGNOFF_RUN/power/instances.tsv

# SECOND WORKLOAD
derive python3 tests/cases/phys/ir_second_cases.py --run $SECOND_RUN --out $CASES/ir_second_25mv
expect_fail ir_second_25mv 'ir_second worst rail' python3 scripts/check_ir_second.py --reuse --out $CASES/ir_second_25mv $WINDOW
expect_fail ir_second_bist_run 'ir_second the run in .* is not the' python3 scripts/check_ir_second.py --reuse --out $SIGNOFF_RUN \
  $WINDOW
derive python3 tests/cases/phys/low_power_cases.py --run $SIGNOFF_RUN --out $CASES/ir_second_low
expect_fail ir_second_peak 'ir_second .* draws .* more than' python3 scripts/check_ir_second.py --reuse --out $SECOND_RUN \
  $WINDOW --compare $CASES/ir_second_low/report.json
expect_fail ir_second_adder 'ir_second the adder for RM_IHPSG13_1P_64x64_c2_bm_bist is' python3 scripts/check_ir_second.py \
  --reuse --out $SECOND_RUN $WINDOW --macro-mw RM_IHPSG13_1P_64x64_c2_bm_bist=0.7496
expect_fail ir_second_goal 'ir_second goal clock_power_mw [0-9.]+ mW, over its 1 mW' python3 scripts/check_ir_second.py \
  --reuse --out $WHOLE_RUN --whole-run --goal clock_power_mw=1.0
sed -E 's/^(macro_mw\.RM_IHPSG13_1P_512x16_c2_bm_bist = ).*/\10.5305/' signoff/regent_sfe.toml > $CASES/stale_adder.toml
expect_fail ir_second_signoff_adder 'ir_second sign-off run: the adder for RM_IHPSG13_1P_512x16_c2_bm_bist is' \
  python3 scripts/check_ir_second.py --reuse --out $SECOND_RUN $WINDOW --config $CASES/stale_adder.toml \
  --compare $SIGNOFF_RUN/report.json

# POWER WINDOWS
# The window of sign-off's workload is not carried into the second run,
# and a run must be counted over the window asked for.
expect_fail ir_second_no_window 'ir_second .* has a window, and none is given for the second run' \
  python3 scripts/check_ir_second.py --out $CASES/ir_second_no_window
expect_fail ir_second_other_window 'ir_second the run in .* counts activity in the window' python3 scripts/check_ir_second.py \
  --reuse --out $SECOND_RUN --from-ns ${FITTING_WINDOW[0]} --to-ns 286205.218
expect_fail ir_second_whole_window 'ir_second the run in .* counts activity in the window .*, not over the whole run' \
  python3 scripts/check_ir_second.py --reuse --out $SECOND_RUN --whole-run
expect_fail power_windows_stale 'power_windows the fitting run: configured' python3 scripts/power_windows.py --reuse \
  --work build/power_windows --fitting ${FITTING_WINDOW[0]} 286205.218

# Windows that overrun their phase, counted by sign-off itself: the BIST
# window 100 cycles past the last access of the 64x64 macros, and the
# fitting window over the next two pixels, which take in the reference
# reload. The macro power script must reject both by its phase guard.
late_end=$(awk -F' = ' '/^to_ns = / {printf "%.3f", $2 + 100 * 8.333}' signoff/regent_sfe.toml)
sed -E "s/^to_ns = .*/to_ns = $late_end/" signoff/regent_sfe.toml > $CASES/bist_window_late.toml
sed -E "s/^to_ns = .*/to_ns = 350802.634/" ${SECOND_RUN}_config/regent_sfe.toml > $CASES/fitting_window_reload.toml
grep -q "^to_ns = $late_end" $CASES/bist_window_late.toml && grep -q "^to_ns = 350802.634" $CASES/fitting_window_reload.toml \
  || { echo "FAIL phys_cases cannot derive the window cases"; exit 1; }
for name in bist_window_late fitting_window_reload; do
  signoff run $CASES/$name.toml --only power --out $CASES/${name}_run > $CASES/${name}_run.log 2>&1 &
done
wait
for name in bist_window_late fitting_window_reload; do
  grep -q "^PASS  power" $CASES/${name}_run.log || { echo "FAIL phys_cases no power run for $name, see $CASES/${name}_run.log"; exit 1; }
done
expect_fail bist_window_late 'macro_power the window is not the bist phase: u_gram_a0.u_macro takes BIST accesses' \
  python3 scripts/macro_power.py --run $CASES/bist_window_late_run --phase bist
expect_fail fitting_window_reload 'macro_power the window is not the fitting phase: u_ref0.u_macro accessed' \
  python3 scripts/macro_power.py --run $CASES/fitting_window_reload_run --phase fitting

# CLOCK SLEW
expect_fail clock_slew_limit 'clock_slew [0-9]+ clock pins over the limit of 0.050 ns' python3 scripts/check_clock_slew.py \
  --odb $BUILD/8_final.odb --spef-prefix $BUILD/8_final_ --sdc flow/constraints/regent_sfe.sdc \
  tests/cases/phys/clock_limit/limit.sdc --out $CASES/clock_slew_limit
rm -f $CASES/clock_slew_weak_buffer.odb $CASES/clock_slew_weak_buffer.txt
derive env CASE_IN=$BUILD/8_final.odb CASE_OUT=$CASES/clock_slew_weak_buffer.odb CASE_PIN=$CASES/clock_slew_weak_buffer.txt \
  openroad -no_init -exit tests/cases/phys/clock_slew_weak_buffer.tcl
test -s $CASES/clock_slew_weak_buffer.txt || { echo "FAIL phys_cases no weak clock buffer case"; exit 1; }
expect_fail clock_slew_weak_buffer "clock_slew [0-9]+ clock pins over the limit .*, driven by $(cat $CASES/clock_slew_weak_buffer.txt)\$" \
  python3 scripts/check_clock_slew.py --odb $CASES/clock_slew_weak_buffer.odb --spef-prefix $BUILD/8_final_ \
  --out $CASES/clock_slew_weak_buffer

if [[ $failures -ne 0 ]]; then
  echo "FAIL phys_cases $failures bad inputs not rejected"
  exit 1
fi
echo "PASS phys_cases every bad input rejected"
