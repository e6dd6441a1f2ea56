#!/usr/bin/env python3
# Derives a bad run for scripts/check_ir_second.py from a good one: the same
# report with the worst VDD drop raised to 25 mV (2.08% of 1.2 V).
import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--run", default="build/phys_checks/signoff_second")
parser.add_argument("--out", default="build/phys_checks/cases/ir_second_25mv")
args = parser.parse_args()
os.makedirs(os.path.join(args.out, "ir"), exist_ok=True)
shutil.copy(os.path.join(args.run, "report.json"), args.out)
for net in ("VDD", "VSS"):
    with open(os.path.join(args.run, "ir", f"{net}.log")) as handle:
        text = handle.read()
    if net == "VDD":
        text = re.sub(r"(Worstcase IR drop\s*:\s*)\S+", r"\g<1>2.50e-02", text)
    with open(os.path.join(args.out, "ir", f"{net}.log"), "w") as handle:
        handle.write(text)
# The run's activity and instance power stand as they are, for its adders
for folder in ("activity", "power"):
    link = os.path.join(args.out, folder)
    if not os.path.lexists(link):
        os.symlink(os.path.abspath(os.path.join(args.run, folder)), link)
print(f"{args.out}: worst VDD drop 25 mV")
