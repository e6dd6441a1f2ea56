#!/bin/bash
# Sign-off folder without report.json
build=${1:-build/regent_sfe}
signoff=${2:-build/signoff/regent_sfe}
copy=${TMPDIR:-/tmp}/integration_figures_no_report

rm -rf "$copy"
mkdir -p "$copy/signoff"
for entry in "$signoff"/*; do
  [ "$(basename "$entry")" = report.json ] || ln -s "$(realpath "$entry")" "$copy/signoff/"
done

if python3 scripts/integration_figures.py --build "$build" --signoff "$copy/signoff" \
    --out "$copy/figures.txt" > "$copy/stdout" 2> "$copy/stderr"; then
  echo "no_report: not rejected, see $copy/figures.txt"
  exit 1
fi
if grep -q "^integration_figures: Clocks: .*/report.json: sign-off report: " "$copy/stderr"; then
  echo "no_report: rejected"
  cat "$copy/stderr"
  exit 0
fi
echo "no_report: rejected, but not for report.json, see $copy/stderr"
exit 1
