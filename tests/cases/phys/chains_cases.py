#!/usr/bin/env python3
# Derives two bad inputs for scripts/check_chains.py from a good chain file
# and netlist: a chain file with two flops moved from chain 5 to chain 2,
# and a netlist in which chain 3 bypasses its 400th flop.
import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--chains", default="build/regent_sfe/scan_chains.txt")
parser.add_argument("--netlist", default="build/regent_sfe/8_final.v")
parser.add_argument("--out", default="build/phys_checks/cases")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# MOVED FLOPS
blocks = {}
order = []
comments = []
with open(args.chains) as handle:
    for line in handle:
        if line.startswith("#"):
            comments.append(line)
        elif line.startswith("chain"):
            chain = int(line.split()[1])
            order.append(chain)
            blocks[chain] = [line]
        elif line.strip():
            blocks[chain].append(line)
moved = [line for line in blocks[5][1:] if not line.split()[0] == "lockup"][-2:]
blocks[5] = [line for line in blocks[5] if line not in moved]
length = sum(1 for line in blocks[2][1:] if line.split()[0] != "lockup")
for line in moved:
    length += 1
    blocks[2].append(f"  {length} {line.split()[1]} {line.split()[2]}\n")
for chain in (2, 5):
    count = sum(1 for line in blocks[chain][1:] if line.split()[0] != "lockup")
    blocks[chain][0] = re.sub(r"length \d+", f"length {count}", blocks[chain][0])
with open(os.path.join(args.out, "chains_moved.txt"), "w") as handle:
    handle.writelines(comments)
    for chain in order:
        handle.writelines(blocks[chain])

# BYPASSED FLOP
flops = [line.split()[1] for line in blocks[3][1:] if line.split()[0] != "lockup"]
skipped, following = (name.replace("\\", "") for name in flops[399:401])
with open(args.netlist) as handle:
    text = handle.read()


def statement(name):
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name)
    found = re.search(r"\n\s*sg13g2_\w+\s+" + escaped + r"\s*\([^;]*;", text)
    if not found:
        raise SystemExit(f"{name} not found in {args.netlist}")
    return found


tie_net = re.search(r"sg13g2_tielo\s+\S+\s*\(\.L_LO\(([^()\s]+)\)", text).group(1)
first = statement(skipped)
scan_input = re.search(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)", first.group(0)).group(1)
text = text[:first.start()] + first.group(0).replace(f".SCD({scan_input}", f".SCD({tie_net}", 1) + text[first.end():]
second = statement(following)
text = text[:second.start()] + re.sub(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)", lambda _: f".SCD({scan_input})",
                                      second.group(0), count=1) + text[second.end():]
with open(os.path.join(args.out, "chains_bypassed.v"), "w") as handle:
    handle.write(text)
print(f"chains_moved.txt: two flops of chain 5 moved to chain 2")
print(f"chains_bypassed.v: chain 3 bypasses {skipped}")
