#!/usr/bin/env python3
# Derives a small GDS with four pairs of TopMetal2 lines (134/0), of which
# only the first breaks TM2.bR: 8 um lines 4 um apart over 200 um. The others
# are 2 um lines 3 um apart, 8 um lines 4 um apart over 40 um, and 8 um lines
# 6 um apart. The check must fail with exactly one place.
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/phys_checks/cases/tm2_close.gds")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("regent_sfe")
metal = layout.layer(134, 0)
pairs = [
    (8.0, 4.0, 200.0),
    (2.0, 3.0, 200.0),
    (8.0, 4.0, 40.0),
    (8.0, 6.0, 200.0),
]
y = 0.0
for width, spacing, run in pairs:
    top.shapes(metal).insert(db.DBox(0.0, y, 300.0, y + width))
    top.shapes(metal).insert(db.DBox(100.0, y + width + spacing, 100.0 + run, y + 2 * width + spacing))
    y += 2 * width + spacing + 100.0
os.makedirs(os.path.dirname(args.out), exist_ok=True)
layout.write(args.out)
print(f"{args.out}: {len(pairs)} pairs of TopMetal2 lines")
