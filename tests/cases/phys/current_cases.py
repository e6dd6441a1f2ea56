#!/usr/bin/env python3
# Derives a bad current report for scripts/check_current_density.py: the
# sign-off run's segment currents with every TopMetal2 segment 15 times as
# large, which puts the TopMetal2 straps near the taps over 70% of the LEF
# limit (144% on run r12).
import argparse
import csv
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--ir", default="build/signoff/regent_sfe/ir")
parser.add_argument("--out", default="build/phys_checks/cases/current_tm2_x15")
parser.add_argument("--second-of", help="also write a run folder beside --out with these currents, "
                                        "drawing 1 mW less than this report")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

for net in ("VDD", "VSS"):
    with open(os.path.join(args.ir, f"{net}.current.csv"), newline="") as source, \
         open(os.path.join(args.out, f"{net}.current.csv"), "w", newline="") as target:
        reader = csv.reader(source)
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(next(reader))
        for row in reader:
            if row[0] == row[3] == "TopMetal2":
                row[6] = f"{float(row[6]) * 15:.4e}"
            writer.writerow(row)
print(f"{args.out}: TopMetal2 segment currents times 15")

# SECOND RUN
# A run folder with these currents that draws less than the given report,
# so that the check must judge it although another run draws more.
if args.second_of:
    run = args.out + "_second"
    os.makedirs(run, exist_ok=True)
    with open(args.second_of) as handle:
        report = json.load(handle)
    report["figures"]["power_mw"] = float(report["figures"]["power_mw"]) - 1.0
    with open(os.path.join(run, "report.json"), "w") as handle:
        json.dump(report, handle)
    link = os.path.join(run, "ir")
    if not os.path.lexists(link):
        os.symlink(os.path.abspath(args.out), link)
    print(f"{run}: draws {report['figures']['power_mw']:.2f} mW")
