#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write a copy of a netlist with one BIST connection broken")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--break", dest="fault", choices=["fail_bit", "bist_enable"], required=True)
parser.add_argument("--macro", default="u_gram_b1")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
name = re.escape(arguments.macro[2:])

# fail_bit ties the D pin of the collar's fail register to 0, so the macro can never report a fail.
# bist_enable drives the macro's A_BIST_EN from its A_BIST_MEN, so BIST access starts with no quiet cycle.
if arguments.fault == "fail_bit":
    instance = re.compile(r"^\s*sg13g2_\w+\s+\\u_collar_" + name + r"\.fail\$\S*\s*\(.*?\);", re.M | re.S)
else:
    instance = re.compile(r"^\s*RM_IHPSG13_\w+\s+\\u_" + name + r"\.u_macro\s*\(.*?\);", re.M | re.S)
matches = instance.findall(text)
if len(matches) != 1:
    sys.exit(f"found {len(matches)} instances for {arguments.macro}")

if arguments.fault == "fail_bit":
    broken, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", matches[0])
else:
    enable = re.search(r"\.A_BIST_MEN\(([^()]*)\)", matches[0])
    if not enable:
        sys.exit(f"no A_BIST_MEN on {arguments.macro}")
    # A function as replacement, because escaped net names begin with a backslash
    broken, count = re.subn(r"\.A_BIST_EN\([^()]*\)", lambda _: f".A_BIST_EN({enable.group(1)})", matches[0])
if count != 1:
    sys.exit(f"pin to break not found once in {arguments.macro}")

Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(text.replace(matches[0], broken))
print(f"{arguments.fault} of {arguments.macro} broken in {arguments.output}")
