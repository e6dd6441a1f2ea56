#!/usr/bin/env python3
# Derives a bad current report for scripts/check_current_density.py: the
# sign-off run's segment currents with every TopMetal2 segment 15 times as
# large, which puts the TopMetal2 straps near the taps at about 78% of the
# LEF limit.
import argparse
import csv
import os

parser = argparse.ArgumentParser()
parser.add_argument("--ir", default="build/signoff/regent_sfe/ir")
parser.add_argument("--out", default="build/phys_checks/cases/current_tm2_x15")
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
