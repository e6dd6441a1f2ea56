#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import macro_power  # noqa: E402

# Legend order of flow/units.tcl
UNITS = ["ingest", "lane0", "lane1", "lane2", "lane3", "lane4", "lane5", "lane6", "lane7", "update",
         "recon", "packer", "sequencer", "bus_entry", "bus_mid", "bus_exit", "tap", "bist", "pins",
         "clock", "other"]
CLASSES = ["clock buffers and dummy loads", "clock gates", "clock muxes", "gated registers",
           "ungated registers", "macros", "hold delay cells", "repair buffers", "other logic",
           "fill cells"]
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
# Parts of the unit "bist" by instance name: flow/units.tcl names them by
# these prefixes, and the March sequencers' output registers take the names
# of the top-level nets that they drive (ref_op_data and the like). Cells
# that the map joined to the unit by connection are counted apart.
BIST_PARTS = [("BIST collars", re.compile(r"^u_collar_")), ("BIST controller", re.compile(r"^u_bist_ctrl\.")),
              ("March sequencers", re.compile(r"^u_march_|^(ref|gram|spec)_(op|compare)_(data|addr|men|wen|ren|en)\b"))]
BIST_JOINED = "joined by connection"
CLOCK_TRANSITION_NS = 0.1  # assumed at every register clock pin, for the estimate only


def finish(verdict, message):
    print(f"{verdict} power_breakdown {message}")
    sys.exit(0 if verdict == "PASS" else 1)


# SIGN-OFF POWER FOLDER
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows[fields[0]] = (fields[1], float(fields[5]) * 1e3)
            except (IndexError, ValueError):
                raise ValueError(f"{path} line {number} not understood: {line.strip()[:120]}")
            if len(fields) != 6:
                raise ValueError(f"{path} line {number} not understood: {line.strip()[:120]}")
    return rows


def read_groups(path):
    groups = defaultdict(set)
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in ("sequential", "clock"):
                groups[words[1]].add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                continue
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise ValueError(f"{path} line {number} not understood: {line.strip()[:120]}")
    if not finished:
        raise ValueError(f"{path} has no SCRIPT FINISHED, so it may be cut short")
    return groups


def read_map(path):
    units = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "unit", "clock_pin", "clock_source"]:
            raise ValueError(f"{path}: columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in UNITS or fields[3] not in ("gated", "ungated", "-"):
                raise ValueError(f"{path} line {number} not understood: {line.strip()[:120]}")
            units[fields[0]] = (fields[1], fields[2], fields[3])
    return units


# LIBERTY
# Only what the classes need: whether a cell holds state, its clock pin,
# and that pin's internal energy per rise and fall.
def braced(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def table_value(group, kind):
    found = re.search(rf"{kind}\s*\(\s*(\w+)\s*\)\s*\{{", group)
    if not found:
        raise ValueError(f"no {kind} table")
    body = braced(group, found.start())
    values = [float(value) for value in re.findall(r"[-\d.eE+]+", re.search(r"values\s*\(([^)]*)\)", body).group(1))]
    if found.group(1) == "scalar":
        return values[0]
    index = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    if len(index) != len(values):
        raise ValueError(f"{kind} table has {len(values)} values for {len(index)} transitions")
    if CLOCK_TRANSITION_NS <= index[0]:
        return values[0]
    for left in range(len(index) - 1):
        if index[left] <= CLOCK_TRANSITION_NS <= index[left + 1]:
            share = (CLOCK_TRANSITION_NS - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])
    return values[-1]


def read_liberty(path, needed):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or 'voltage_unit : "1V"' not in text:
        raise ValueError(f"{path}: internal energy is not in pF times V squared")
    cells = {}
    for found in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        if found.group(1) not in needed:
            continue
        body = braced(text, found.start())
        state = re.search(r"\b(ff|latch)\s*\(", body) is not None
        clock_pin, energy = None, None
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = braced(body, pin.start())
            if not re.search(r"clock\s*:\s*true", pin_body):
                continue
            groups = [braced(pin_body, power.start())
                      for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_body)]
            if not groups:
                raise ValueError(f"{path}: {found.group(1)} pin {pin.group(1)} has no internal power")
            # The when conditions are averaged with equal weight.
            energy = sum(table_value(group, "rise_power") + table_value(group, "fall_power")
                         for group in groups) / len(groups)
            clock_pin = pin.group(1)
        cells[found.group(1)] = (state, clock_pin, energy)
    missing = sorted(needed - set(cells))
    if missing:
        raise ValueError(f"{path} has no cell {missing[0]}")
    return cells


def classify(name, cell, groups, units, liberty):
    if cell in macro_power.DATASHEET:
        return "macros"
    if FILL.match(cell):
        return "fill cells"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if name in groups["clock"] and cell.startswith("sg13g2_mux2"):
        return "clock muxes"
    if name in groups["sequential"]:
        source = units.get(name, (None, None, None))[2]
        if source in ("gated", "ungated"):
            return f"{source} registers"
        return None
    if name in groups["clock"] or name.startswith("clkload"):
        return "clock buffers and dummy loads"
    if liberty[cell][0]:
        return None
    if cell.startswith("sg13g2_dlygate"):
        return "hold delay cells"
    if cell.startswith("sg13g2_buf_"):
        return "repair buffers"
    if cell.startswith("sg13g2_"):
        return "other logic"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", default="build/signoff/regent_sfe/power",
                        help="sign-off power folder with instances.tsv and clocks.log")
    parser.add_argument("--activity", help="default: activity/activity.tcl beside the power folder")
    parser.add_argument("--report", help="default: report.json beside the power folder")
    parser.add_argument("--map", required=True, help="instance to unit map written by flow/unit_map.tcl")
    parser.add_argument("--bist-goal", type=float, metavar="MW",
                        help="a ceiling on the BIST collars, controller and March sequencers together")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"),
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    args = parser.parse_args()
    run = os.path.dirname(os.path.normpath(args.power))
    activity = args.activity or os.path.join(run, "activity", "activity.tcl")
    report_path = args.report or os.path.join(run, "report.json")

    try:
        instances = read_instances(os.path.join(args.power, "instances.tsv"))
        groups = read_groups(os.path.join(args.power, "clocks.log"))
        units = read_map(args.map)
        pins = macro_power.read_activity(activity)
        with open(report_path) as handle:
            signoff_mw = float(json.load(handle)["figures"]["power_mw"])
        cells = {cell for cell, _ in instances.values()
                 if cell.startswith("sg13g2_") and not FILL.match(cell)}
        liberty = read_liberty(args.liberty, cells)
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        finish("FAIL", str(error))

    stray = sorted(set(units) - set(instances))
    if stray:
        finish("FAIL", f"{len(stray)} instances of the map are not in the power folder, first {stray[0]}")

    # CLASS AND UNIT OF EACH INSTANCE
    by_unit = defaultdict(lambda: [0, 0.0])
    by_class = defaultdict(lambda: [0, 0.0])
    by_bist_part = defaultdict(lambda: [0, 0.0])
    clock_pin_mw = defaultdict(float)
    liberty_macro_mw = 0.0
    liberty_total_mw = 0.0
    for name, (cell, total_mw) in instances.items():
        liberty_total_mw += total_mw
        kind = classify(name, cell, groups, units, liberty)
        if kind is None:
            finish("FAIL", f"instance {name} ({cell}) has no class")
        if kind == "macros":
            try:
                functional, bist = macro_power.access_rate(pins, name)
            except ValueError as error:
                finish("FAIL", str(error))
            liberty_macro_mw += total_mw
            total_mw = macro_power.datasheet_mw(cell, functional, bist)
            unit = "macros"
        elif kind == "fill cells":
            unit = "fill cells"
        elif name in units:
            unit = units[name][0]
        else:
            finish("FAIL", f"instance {name} ({cell}) has no unit in {args.map}")
        if kind.endswith("registers"):
            _, clock_pin, energy_pj = liberty[cell]
            if clock_pin != units[name][1]:
                finish("FAIL", f"{name}: the map traced pin {units[name][1]}, the Liberty clock pin is {clock_pin}")
            rate = pins.get(f"{name}.{clock_pin}")
            if rate is None:
                finish("FAIL", f"no activity for {name}.{clock_pin}")
            clock_pin_mw[kind] += energy_pj * 1e-12 * rate[0] / 2 * 1e3
        by_unit[unit][0] += 1
        by_unit[unit][1] += total_mw
        if unit == "bist":
            part = next((label for label, pattern in BIST_PARTS if pattern.match(name.lstrip("\\"))), BIST_JOINED)
            by_bist_part[part][0] += 1
            by_bist_part[part][1] += total_mw
        by_class[kind][0] += 1
        by_class[kind][1] += total_mw

    # A run made with the macro adders reports the datasheet total, one
    # without them the Liberty total.
    total = sum(mw for _, mw in by_class.values())
    if abs(total - signoff_mw) <= 0.01:
        basis = "the datasheet macro power (run with the macro adders)"
    elif abs(liberty_total_mw - signoff_mw) <= 0.01:
        basis = "the macros' Liberty power"
    else:
        finish("FAIL", f"sign-off reports {signoff_mw:.3f} mW, the instances add up to {liberty_total_mw:.3f} mW "
                       f"with the macros' Liberty power and {total:.3f} mW with their datasheet power")

    # REPORT
    print(f"power {args.power}, activity {activity}, map {args.map}")
    print(f"sign-off power {signoff_mw:.3f} mW, with {basis}")
    print(f"macros {liberty_macro_mw:.3f} mW by Liberty, {by_class['macros'][1]:.3f} mW by datasheet; "
          f"total {liberty_total_mw:.3f} mW and {total:.3f} mW")
    print()
    print(f"{'unit':32s} {'cells':>7s} {'mW':>8s} {'%':>6s}")
    for unit in UNITS + ["macros", "fill cells"]:
        count, mw = by_unit.get(unit, (0, 0.0))
        label = "macros (datasheet)" if unit == "macros" else unit
        print(f"{label:32s} {count:7d} {mw:8.3f} {100 * mw / total:6.2f}")
    print(f"{'total':32s} {sum(count for count, _ in by_unit.values()):7d} {total:8.3f} {100.0:6.2f}")
    print()
    print(f"{'unit bist by part':32s} {'cells':>7s} {'mW':>8s} {'%':>6s}")
    for label in [label for label, _ in BIST_PARTS] + [BIST_JOINED]:
        count, mw = by_bist_part.get(label, (0, 0.0))
        print(f"{'  ' + label:32s} {count:7d} {mw:8.3f} {100 * mw / total:6.2f}")
    print()
    print(f"{'class':42s} {'cells':>7s} {'mW':>8s} {'%':>6s}")
    for kind in CLASSES:
        count, mw = by_class.get(kind, (0, 0.0))
        label = "macros (datasheet)" if kind == "macros" else kind
        print(f"{label:42s} {count:7d} {mw:8.3f} {100 * mw / total:6.2f}")
        if kind.endswith("registers"):
            print(f"{'  of which clock pin internal (estimate)':42s} {'':7s} {clock_pin_mw[kind]:8.3f} "
                  f"{100 * clock_pin_mw[kind] / total:6.2f}")
        if kind == "macros":
            print(f"{'  macros by Liberty, not in the total':42s} {'':7s} {liberty_macro_mw:8.3f} "
                  f"{100 * liberty_macro_mw / total:6.2f}")
    print(f"{'total':42s} {len(instances):7d} {total:8.3f} {100.0:6.2f}")
    print(f"note: clock pin internal power from {os.path.basename(args.liberty)} at a "
          f"{CLOCK_TRANSITION_NS:g} ns clock transition, every when condition weighted equally")
    message = f"{len(instances)} instances, {total:.3f} mW with the datasheet macro figures"

    # GOAL
    # The cells that the map joined to unit bist by connection are not
    # counted, since they are top-level logic that the gates do not cover.
    if args.bist_goal is not None:
        bist_mw = sum(by_bist_part.get(label, (0, 0.0))[1] for label, _ in BIST_PARTS)
        print(f"goal BIST collars, controller and March sequencers: {bist_mw:.3f} mW, at most {args.bist_goal:g} mW")
        if bist_mw > args.bist_goal:
            finish("FAIL", f"BIST collars, controller and March sequencers {bist_mw:.3f} mW, over their goal of "
                           f"{args.bist_goal:g} mW")
        message += f", BIST collars, controller and March sequencers {bist_mw:.3f} mW"
    finish("PASS", message)


if __name__ == "__main__":
    main()
