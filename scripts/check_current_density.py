#!/usr/bin/env python3
# Run under openroad -python, which provides the odb module.
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

import odb

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10000
SLACK = 5
REACH = 2000


def finish(verdict, message):
    print(f"{verdict} current_density {message}")
    sys.stdout.flush()
    os._exit(0 if verdict == "PASS" else 1)


# TECHNOLOGY LIMITS
# Routing layers carry mA per um of width. The kit states the cut values
# as mA per via (process specification, maximum current densities), and the
# LEF holds the same numbers.
def read_limits(path):
    layers = []
    limits = {}
    kinds = {}
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            start = re.match(r"LAYER\s+(\S+)$", text)
            if start and current is None:
                current = start.group(1)
                continue
            if current is None:
                continue
            if re.match(rf"END\s+{re.escape(current)}$", text):
                if kinds.get(current) in ("ROUTING", "CUT"):
                    layers.append(current)
                current = None
                continue
            kind = re.match(r"TYPE\s+(\w+)\s*;", text)
            if kind:
                kinds[current] = kind.group(1)
            if text.startswith("DCCURRENTDENSITY"):
                value = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", text)
                if not value:
                    raise ValueError(f"{current}: DCCURRENTDENSITY not understood: {text}")
                limits[current] = float(value.group(1))
    cut_between = {}
    for index in range(1, len(layers) - 1):
        below, cut, above = layers[index - 1], layers[index], layers[index + 1]
        if kinds[cut] == "CUT" and kinds[below] == kinds[above] == "ROUTING":
            cut_between[(below, above)] = cut
            cut_between[(above, below)] = cut
    return limits, kinds, cut_between


# DATABASE SHAPES
class Shapes:
    def __init__(self):
        self.boxes = defaultdict(list)

    def add(self, layer, box, width, what, cuts=0, cut_area=0.0):
        entry = (box, width, what, cuts, cut_area)
        x0, y0, x1, y1 = box
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.boxes[(layer, bx, by)].append(entry)

    def at(self, layer, point):
        x, y = point
        return [entry for entry in self.boxes.get((layer, x // BUCKET, y // BUCKET), [])
                if entry[0][0] - SLACK <= x <= entry[0][2] + SLACK and entry[0][1] - SLACK <= y <= entry[0][3] + SLACK]

    def nearest(self, layer, points, reach):
        # The solver's via nodes can sit just outside the via, where each
        # metal's node grid falls; the closest via within reach is taken.
        best = None
        for x, y in points:
            for bx in range(x // BUCKET - 1, x // BUCKET + 2):
                for by in range(y // BUCKET - 1, y // BUCKET + 2):
                    for entry in self.boxes.get((layer, bx, by), []):
                        x0, y0, x1, y1 = entry[0]
                        distance = max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
                        if distance <= reach and (best is None or distance < best[0]):
                            best = (distance, entry)
        return best[1] if best else None


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def net_shapes(block, net, cut_between):
    shapes = Shapes()
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                layer = box.getTechLayer().getName()
                shapes.add(layer, rect(box), min(box.getDX(), box.getDY()), "grid")
                continue
            via = box.getTechVia() or box.getBlockVia()
            by_layer = defaultdict(list)
            for part in via.getBoxes():
                by_layer[part.getTechLayer().getName()].append(part)
            for (below, above), cut in cut_between.items():
                if below in by_layer and above in by_layer and cut in by_layer:
                    parts = by_layer[cut]
                    area = sum(part.getDX() * part.getDY() for part in parts)
                    shapes.add(cut, rect(box), 0, "via", len(parts), area)
                    break
            else:
                raise ValueError(f"via {via.getName()} at {rect(box)} has no cut between two metals")
    for inst in block.getInsts():
        master = inst.getMaster()
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
                continue
            what = "macro pin" if master.isBlock() else "cell pin"
            transform = inst.getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.isVia():
                        continue
                    corners = [odb.Point(geometry.xMin(), geometry.yMin()),
                               odb.Point(geometry.xMax(), geometry.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.x() for corner in corners)
                    ys = sorted(corner.y() for corner in corners)
                    shapes.add(geometry.getTechLayer().getName(), (xs[0], ys[0], xs[1], ys[1]),
                               min(xs[1] - xs[0], ys[1] - ys[0]), what)
    return shapes


# RUNS
# The limit holds at peak draw, and each of the sign-off runs given is the
# window of one workload's highest sustained draw, so every run is judged.
def run_powers(runs):
    powers = {}
    for run in runs:
        path = os.path.join(run, "report.json")
        try:
            with open(path) as handle:
                powers[run] = float(json.load(handle)["figures"]["power_mw"])
        except (OSError, KeyError, TypeError, ValueError) as error:
            raise ValueError(f"no power in {path}: {error}")
    return powers


def widest(entries):
    return max(entries, key=lambda entry: entry[1]) if entries else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="build/signoff/regent_sfe,build/phys_checks/signoff_second",
                        help="sign-off output folders, each of which is judged")
    parser.add_argument("--ir", help="a current report folder to judge in place of the runs'")
    parser.add_argument("--odb", default="build/regent_sfe/8_final.odb")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--fraction", type=float, default=0.70)
    args = parser.parse_args()
    if args.ir is None:
        try:
            powers = run_powers(args.runs.split(","))
        except ValueError as error:
            finish("FAIL", str(error))
        reports = {os.path.join(run, "ir"): f"{run} ({power:.2f} mW)" for run, power in powers.items()}
    else:
        reports = {args.ir: args.ir}

    try:
        limits, kinds, cut_between = read_limits(args.lef)
    except (OSError, ValueError) as error:
        finish("FAIL", f"technology LEF {args.lef}: {error}")
    database = odb.dbDatabase.create()
    if not os.path.isfile(args.odb):
        finish("FAIL", f"cannot read {args.odb}")
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"database {args.odb}, limits {args.lef}")
    print(f"allowed: {100 * args.fraction:.0f}% of DCCURRENTDENSITY AVERAGE "
          f"(mA per um of width on metal, mA per via cut on vias)")
    net_names = args.nets.split(",")
    all_shapes = {}
    for net_name in net_names:
        net = block.findNet(net_name)
        if net is None:
            finish("FAIL", f"{args.odb} has no net {net_name}")
        try:
            all_shapes[net_name] = net_shapes(block, net, cut_between)
        except ValueError as error:
            finish("FAIL", f"{net_name}: {error}")

    figures = []
    failures = []
    segments = 0
    for report, label in reports.items():
        print()
        print(f"current report {report}: {label}")
        result = judge(report, label, net_names, all_shapes, limits, kinds, cut_between, dbu, args)
        figures.append(result[0])
        segments += result[1]
        if result[2]:
            failures.append(result[2])
    if failures:
        finish("FAIL", "; ".join(failures + [figure for figure in figures if figure not in " ".join(failures)]))
    finish("PASS", f"{segments} segments in {len(reports)} runs, " + "; ".join(figures))


def judge(report, label, net_names, all_shapes, limits, kinds, cut_between, dbu, args):
    worst = {}
    over = []
    unmatched = []
    nearby = 0
    totals = defaultdict(int)
    area_reading = {}
    for net_name in net_names:
        path = os.path.join(report, f"{net_name}.current.csv")
        if not os.path.isfile(path):
            finish("FAIL", f"no current report {path}")
        shapes = all_shapes[net_name]
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != COLUMNS:
                finish("FAIL", f"{path}: columns {header}, expected {COLUMNS}")
            rows = 0
            for number, row in enumerate(reader, 2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    first = (round(float(x0) * dbu), round(float(y0) * dbu))
                    second = (round(float(x1) * dbu), round(float(y1) * dbu))
                    milliamps = abs(float(amperes)) * 1000.0
                except ValueError:
                    finish("FAIL", f"{path} line {number} not understood: {row}")
                rows += 1

                # SEGMENT LIMIT
                if layer0 == layer1:
                    layer = layer0
                    if kinds.get(layer) != "ROUTING":
                        finish("FAIL", f"{path} line {number}: {layer} is no routing layer")
                    both = [entry for entry in shapes.at(layer, first) if entry in shapes.at(layer, second)]
                    if both:
                        entry = widest(both)
                        box = entry[0]
                        if first[1] == second[1] and first[0] != second[0]:
                            width = box[3] - box[1]
                        elif first[0] == second[0] and first[1] != second[1]:
                            width = box[2] - box[0]
                        else:
                            width = entry[1]
                        what = entry[2]
                    else:
                        ends = [widest(shapes.at(layer, first)), widest(shapes.at(layer, second))]
                        if None in ends:
                            unmatched.append(f"{net_name} {layer} ({x0}, {y0}) to ({x1}, {y1})")
                            continue
                        entry = min(ends, key=lambda end: end[1])
                        width, what = entry[1], entry[2]
                    if layer not in limits:
                        finish("FAIL", f"{args.lef} gives {layer} no DCCURRENTDENSITY")
                    limit = limits[layer] * width / dbu
                    detail = f"{width / dbu:.3f} um wide"
                else:
                    layer = cut_between.get((layer0, layer1))
                    if layer is None:
                        finish("FAIL", f"{path} line {number}: no cut layer between {layer0} and {layer1}")
                    vias = shapes.at(layer, first) + shapes.at(layer, second)
                    if vias:
                        entry = max(set(vias), key=vias.count)
                    else:
                        entry = shapes.nearest(layer, [first, second], REACH)
                        nearby += 1
                    if entry is None:
                        unmatched.append(f"{net_name} {layer} ({x0}, {y0}) to ({x1}, {y1})")
                        continue
                    cuts, cut_area = entry[3], entry[4] / dbu / dbu
                    if layer not in limits:
                        finish("FAIL", f"{args.lef} gives {layer} no DCCURRENTDENSITY")
                    limit = limits[layer] * cuts
                    what = "via"
                    detail = f"{cuts} cuts"
                    ratio = milliamps / (limits[layer] * cut_area) if cut_area else 0.0
                    if ratio > area_reading.get(layer, (0.0,))[0]:
                        area_reading[layer] = (ratio, milliamps, cut_area)

                ratio = milliamps / limit if limit > 0 else float("inf")
                totals[(net_name, layer)] += 1
                key = (net_name, layer)
                if key not in worst or ratio > worst[key][0]:
                    worst[key] = (ratio, milliamps, limit, detail, what, f"({x0}, {y0})")
                if ratio > args.fraction:
                    over.append((ratio, net_name, layer, milliamps, limit, detail, f"({x0}, {y0})"))
            if rows == 0:
                finish("FAIL", f"{path} has no segments")

    # REPORT
    print(f"{'net':4s} {'layer':10s} {'segments':>8s} {'worst mA':>9s} {'limit mA':>9s} {'share':>6s}  shape, place")
    for (net_name, layer), (ratio, milliamps, limit, detail, what, place) in sorted(worst.items()):
        print(f"{net_name:4s} {layer:10s} {totals[(net_name, layer)]:8d} {milliamps:9.4f} {limit:9.3f} "
              f"{100 * ratio:5.1f}%  {what} {detail}, {place}")
    for layer, (ratio, milliamps, cut_area) in sorted(area_reading.items()):
        print(f"note: read as mA per um2 of cut, {layer} would be at {100 * ratio:.1f}% "
              f"({milliamps:.4f} mA through {cut_area:.3f} um2)")
    if nearby:
        print(f"vias taken as the closest within {REACH / dbu:g} um of their nodes: {nearby}")
    for item in unmatched[:10]:
        print(f"  no shape of the database under {item}")
    for ratio, net_name, layer, milliamps, limit, detail, place in sorted(over, reverse=True)[:20]:
        print(f"  over: {net_name} {layer} {milliamps:.4f} mA of {limit:.3f} mA ({100 * ratio:.1f}%), {detail}, {place}")

    ratio, *_ = max(worst.values())
    name = max(worst, key=lambda key: worst[key][0])
    figure = (f"{label}: worst {100 * ratio:.1f}% of the LEF limit ({name[0]} {name[1]}), "
              f"allowed {100 * args.fraction:.0f}%")
    failure = None
    if unmatched:
        failure = f"{len(unmatched)} segments lie on no shape of the database in {figure}"
    elif over:
        failure = f"{len(over)} segments over in {figure}"
    return figure, sum(totals.values()), failure


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        finish("FAIL", f"stopped: {type(error).__name__}: {error}")
