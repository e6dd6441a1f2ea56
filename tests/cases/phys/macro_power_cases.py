#!/usr/bin/env python3
# Derives bad activity files for scripts/macro_power.py from a sign-off
# run's: one without the BIST memory enable of u_gram_b1, and one cut short
# before its annotation loop.
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--activity", default="build/signoff/regent_sfe/activity/activity.tcl")
parser.add_argument("--out", default="build/phys_checks/cases")
args = parser.parse_args()
with open(args.activity) as handle:
    lines = handle.readlines()

dropped = [line for line in lines if '(u_gram_b1.u_macro.A_BIST_MEN)"' not in line]
if len(dropped) != len(lines) - 1:
    raise SystemExit(f"{args.activity} has no single line for u_gram_b1.u_macro.A_BIST_MEN")
with open(os.path.join(args.out, "macro_power_no_enable.tcl"), "w") as handle:
    handle.writelines(dropped)

with open(os.path.join(args.out, "macro_power_cut.tcl"), "w") as handle:
    handle.writelines(lines[:len(lines) // 2])
print(f"{args.out}: macro_power_no_enable.tcl, macro_power_cut.tcl")
