#!/usr/bin/env python3
# Derives a sign-off run that draws less than the second run, for the peak
# draw rule of scripts/check_ir_second.py: every cell but the macros at no
# power (--scale, 0), the report's power lowered to match, the activity
# unchanged. The macros of the all-macro BIST window alone draw about
# 57 mW, a few mW under the fitting window, so the cells draw nothing.
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--run", default="build/signoff/regent_sfe")
parser.add_argument("--out", default="build/phys_checks/cases/ir_second_low")
parser.add_argument("--scale", type=float, default=0.0)
args = parser.parse_args()
os.makedirs(os.path.join(args.out, "power"), exist_ok=True)

removed = 0.0
with open(os.path.join(args.run, "power", "instances.tsv")) as source, \
        open(os.path.join(args.out, "power", "instances.tsv"), "w") as target:
    target.write(source.readline())
    for line in source:
        fields = line.rstrip("\n").split("\t")
        if not fields[1].startswith("RM_"):
            values = [float(value) for value in fields[2:6]]
            removed += values[3] * (1 - args.scale)
            fields[2:6] = [repr(value * args.scale) for value in values]
        target.write("\t".join(fields) + "\n")

with open(os.path.join(args.run, "report.json")) as handle:
    report = json.load(handle)
report["figures"]["power_mw"] = float(report["figures"]["power_mw"]) - 1000.0 * removed
with open(os.path.join(args.out, "report.json"), "w") as handle:
    json.dump(report, handle)
link = os.path.join(args.out, "activity")
if not os.path.lexists(link):
    os.symlink(os.path.abspath(os.path.join(args.run, "activity")), link)
print(f"{args.out}: cells at {args.scale:g} of their power, {report['figures']['power_mw']:.2f} mW")
