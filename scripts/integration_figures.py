#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict

EDGES = ("north", "east", "west", "south")
CLOCKS = ("core_clk", "bus_clk", "tck")
SPEC_DROP_PCT = 2.0  # per rail at 1.25 times peak draw, specification (Power)
RECORDS = {"die": 4, "core": 4, "pin": 6, "tap": 6, "cell": 7, "grid": 6, "top_signal": 2, "end": 0}


class Missing(Exception):
    pass


def read(path, item):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"{path}: {item}: {error.strerror}")


def find(pattern, text, path, item):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{path}: no {item}")
    return match


def um(value):
    return f"{value:,.2f}"


# LAYOUT
# One openroad session dumps the records that every section of the layout
# reads. Tool messages start with "[" and the banner comes before "die".
layout_cache = {}


def layout(build):
    if build in layout_cache:
        return layout_cache[build]
    odb = os.path.join(build, "8_final.odb")
    if not os.path.isfile(odb):
        raise Missing(f"{odb}: routed database: not found")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "integration_figures.tcl")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True,
                                env={**os.environ, "INTEGRATION_DB": odb}, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Missing(f"{odb}: openroad session: {error}")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "end" not in lines:
        last = (result.stderr.strip() or result.stdout.strip() or "no output").splitlines()[-1]
        raise Missing(f"{odb}: openroad session stopped with exit {result.returncode}: {last}")
    records = defaultdict(list)
    started = False
    for line in lines:
        words = line.split()
        started = started or (words[:1] == ["die"])
        if not started or line.startswith("["):
            continue
        if not words or RECORDS.get(words[0]) != len(words) - 1:
            raise Missing(f"{odb}: openroad line not understood: {line}")
        records[words[0]].append(words[1:])
    for kind in ("die", "core", "pin", "tap", "cell", "grid"):
        if not records[kind]:
            raise Missing(f"{odb}: no {kind} records from openroad")
    records["odb"] = odb
    layout_cache[build] = records
    return records


def boxes(records):
    return [(words[:-4], [float(value) for value in words[-4:]]) for words in records]


def pin_edges(build):
    data = layout(build)
    x0, y0, x1, y1 = map(float, data["die"][0])
    edges = defaultdict(list)
    for (name, layer), box in boxes(data["pin"]):
        if box[3] == y1:
            edge = "north"
        elif box[1] == y0:
            edge = "south"
        elif box[2] == x1:
            edge = "east"
        elif box[0] == x0:
            edge = "west"
        else:
            raise Missing(f"{data['odb']}: pin {name} lies on no edge of the die")
        across = edge in ("north", "south")
        position = (box[0] + box[2]) / 2 if across else (box[1] + box[3]) / 2
        edges[edge].append((position, name.replace("\\", ""), layer, box))
    for edge in EDGES:
        if not edges[edge]:
            raise Missing(f"{data['odb']}: no pin on the {edge} edge")
        edges[edge].sort()
    return edges


def port_order(names):
    groups = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and groups and groups[-1][0] == match.group(1):
            base, first, last = groups[-1]
            bit = int(match.group(2))
            step = 0 if first == last else (1 if last > first else -1)
            if abs(bit - last) == 1 and step in (0, bit - last):
                groups[-1][2] = bit
                continue
        groups.append([match.group(1), int(match.group(2)), int(match.group(2))] if match else [name, None, None])
    return " ".join(base if first is None else f"{base}[{first}]" if first == last else f"{base}[{first}:{last}]"
                    for base, first, last in groups)


def pitch_text(positions):
    pitches = Counter(round(second - first, 3) for first, second in zip(positions, positions[1:]))
    return ", ".join(f"{pitch:.2f} um ({count} gaps)" if len(pitches) > 1 else f"{pitch:.2f} um"
                     for pitch, count in sorted(pitches.items()))


# OUTLINE
def outline(args, say):
    data = layout(args.build)
    die = [float(value) for value in data["die"][0]]
    core = [float(value) for value in data["core"][0]]
    margins = {round(core[0] - die[0], 3), round(core[1] - die[1], 3), round(die[2] - core[2], 3),
               round(die[3] - core[3], 3)}
    say(f"die {um(die[2] - die[0])} x {um(die[3] - die[1])} um, core {' / '.join(um(m) for m in sorted(margins))} um "
        f"inside the outline (8_final.odb)")
    say(f"signal pins {len(data['pin'])}, supply taps {len(data['tap'])} (8_final.odb)")


# PINS
UNIT_GROUPS = [
    ("ingest registers", "unit", "ingest"),
    ("bus exit registers", "unit", "bus_exit"),
    ("packer registers", "unit", "packer"),
    ("bus entry registers", "unit", "bus_entry"),
    ("bus reset synchronizer", "name", "u_bus_reset_sync."),
    ("core reset synchronizer", "name", "u_core_reset_sync."),
    ("core clock mux", "name", "u_core_clock_mux."),
    ("bus clock mux", "name", "u_bus_clock_mux."),
    ("TAP registers", "unit", "tap"),
]


def pins(args, say):
    edges = pin_edges(args.build)
    say("edge   pins  layer     pitch      first port        last port         span (um)")
    for edge in EDGES:
        entries = edges[edge]
        layers = ", ".join(sorted({layer for _, _, layer, _ in entries}))
        axis = "x" if edge in ("north", "south") else "y"
        say(f"{edge:6s} {len(entries):4d}  {layers:9s} {pitch_text([entry[0] for entry in entries]):10s} "
            f"{entries[0][1]:17s} {entries[-1][1]:17s} {axis} {um(entries[0][0])} to {um(entries[-1][0])}")
    say(f"pins in all {sum(len(entries) for entries in edges.values())}")
    sizes = Counter((round(box[2] - box[0], 3), round(box[3] - box[1], 3)) for entries in edges.values()
                    for _, _, _, box in entries)
    say("pin shapes " + ", ".join(f"{width:g} x {height:g} um ({count})" for (width, height), count in sizes.items()))
    for edge in EDGES:
        say(f"order {edge}: {port_order([entry[1] for entry in edges[edge]])}")

    data = layout(args.build)
    say("")
    say("logic behind the pins, cell centres in 8_final.odb (um): registers by unit_of_name of flow/units.tcl "
        "(sourced), the synchronizers and muxes by instance name")
    cells = [(words[0].replace("\\", ""), words[1], words[2] == "1", box) for words, box in boxes(data["cell"])]
    for title, kind, key in UNIT_GROUPS:
        xs, ys = [], []
        for name, unit, register, box in cells:
            if (kind == "unit" and unit == key and register) or (kind == "name" and name.startswith(key)):
                xs.append((box[0] + box[2]) / 2)
                ys.append((box[1] + box[3]) / 2)
        if not xs:
            raise Missing(f"{data['odb']}: no cell of the {title} ({kind} {key})")
        say(f"  {title} ({kind} {key}, {len(xs)} cell{'s' if len(xs) > 1 else ''}): x {min(xs):.0f} to {max(xs):.0f}, "
            f"y {min(ys):.0f} to {max(ys):.0f}, centre ({sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f})")


# SUPPLY
def supply(args, say):
    data = layout(args.build)
    die = [float(value) for value in data["die"][0]]
    core = [float(value) for value in data["core"][0]]
    area = (die[2] - die[0]) * (die[3] - die[1])
    grid = boxes(data["grid"])

    def stub(layer, box):
        return layer == "TopMetal2" and (box[1] == die[1] or box[3] == die[3])

    for layer, vertical in (("TopMetal1", True), ("TopMetal2", False)):
        for net in ("VDD", "VSS"):
            straps = [box for (name, shape_layer), box in grid if name == net and shape_layer == layer
                      and not stub(layer, box) and ((box[3] - box[1] > box[2] - box[0]) == vertical)]
            if len(straps) < 2:
                raise Missing(f"{data['odb']}: fewer than two {layer} straps of {net}")
            centres = sorted({round((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2, 3) for box in straps})
            widths = sorted({round(box[2] - box[0] if vertical else box[3] - box[1], 3) for box in straps})
            say(f"{layer} {net}: {len(centres)} straps {'north-south' if vertical else 'east-west'}, "
                f"{'/'.join(f'{width:g}' for width in widths)} um wide, pitch {pitch_text(centres)}")
        covered = sum((box[2] - box[0]) * (box[3] - box[1]) for (_, shape_layer), box in grid if shape_layer == layer)
        say(f"{layer} grid covers {100 * covered / area:.1f}% of the die")
    reach = max((max(core[0] - box[0], core[1] - box[1], box[2] - core[2], box[3] - core[3]), layer)
                for (_, layer), box in grid if not stub(layer, box))
    say(f"grid reaches {reach[0]:.2f} um beyond the core ({reach[1]}), tap stubs aside")

    path = os.path.join(args.base or args.build, "power_sources.toml")
    try:
        sources = tomllib.loads(read(path, "supply taps"))["power"]["sources"]
    except (KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"{path}: no [power] sources: {error}")
    middle = (die[1] + die[3]) / 2
    taps = {}
    for net in ("VDD", "VSS"):
        if net not in sources:
            raise Missing(f"{path}: no sources.{net}")
        for point in sources[net]:
            if not (isinstance(point, list) and len(point) == 3 and point[0] == "TopMetal2"):
                raise Missing(f"{path}: source of {net} not understood: {point}")
            taps.setdefault((net, "north" if point[2] > middle else "south"), []).append(point)
    say(f"taps {sum(len(points) for points in taps.values())}; centres from power_sources.toml, stubs and straps "
        f"from 8_final.odb")
    for edge in ("north", "south"):
        outermost = {}
        for net in ("VDD", "VSS"):
            straps = [box for (name, layer), box in grid if name == net and layer == "TopMetal2"
                      and not stub(layer, box) and box[2] - box[0] > box[3] - box[1]]
            outermost[net] = max(straps, key=lambda box: box[1] if edge == "north" else -box[1])
        outer = max(outermost, key=lambda net: outermost[net][1] if edge == "north" else -outermost[net][1])
        for net in ("VSS", "VDD") if edge == "north" else ("VDD", "VSS"):
            if (net, edge) not in taps:
                continue
            points = sorted(taps[(net, edge)], key=lambda point: point[1])
            stubs = sorted({(box[1], box[3]) for (name, layer), box in boxes(data["tap"]) if name == net
                            and any(box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3] for point in points)})
            if len(stubs) != 1:
                raise Missing(f"{data['odb']}: {net} stubs on the {edge} edge do not share one y range: {stubs}")
            strap = outermost[net]
            say(f"  {net} {edge}: x {', '.join(um(point[1]) for point in points)}; source y "
                f"{', '.join(sorted({f'{point[2]:.2f}' for point in points}))}; stub y {um(stubs[0][0])} to "
                f"{um(stubs[0][1])}; strap fed y {um(strap[1])} to {um(strap[3])}, "
                f"{'outermost' if net == outer else 'inside the cut ' + outer + ' strap'}")
    if set(taps) != {(net, edge) for net in ("VDD", "VSS") for edge in ("north", "south")}:
        say(f"  taps per rail and edge: {', '.join(f'{net} {edge}' for net, edge in sorted(taps))} only")


# PEAK DRAW AND STATIC DROP
def report_json(args):
    path = os.path.join(args.signoff, "report.json")
    try:
        return path, json.loads(read(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: not JSON: {error}")


def group(report, name, path):
    try:
        return report["checks"][name]
    except (KeyError, TypeError):
        raise Missing(f"{path}: no {name} group")


def item(checks, name, path, group_name):
    for entry in checks.get("items", []):
        if entry.get("name") == name:
            return entry["text"]
    raise Missing(f"{path}: no item {name} in the {group_name} group")


def figure(checks, name, path, group_name):
    try:
        return float(checks["figures"][name]["value"])
    except (KeyError, TypeError, ValueError):
        raise Missing(f"{path}: no figure {name} in the {group_name} group")


def show(run, say):
    say(f"{run['workload']}: {run['power']:.2f} mW ({run['source']})")
    for rail, (percent, millivolts, place) in run["drops"].items():
        say(f"  {rail} {percent:.3f}% ({millivolts:.2f} mV), at 1.25 times {1.25 * percent:.3f}%"
            + (f", worst at {place}" if place else ""))


def peak_draw(args, say):
    path, report = report_json(args)
    power, ir = group(report, "power", path), group(report, "ir", path)
    total = item(power, "total", path, "power")
    workload = find(r"^[\d.]+ mW on the run (\S+), mode (\w+),", total, path, "workload in the power item total")
    log = os.path.join(args.signoff, "ir", "VDD.log")
    voltage = float(find(r"Supply voltage\s*:\s*(\S+)\s*V", read(log, "supply voltage"), log, "supply voltage").group(1))
    signoff_run = {"source": f"{path} (power, ir)", "workload": f"{workload.group(1)}, mode {workload.group(2)}",
                   "power": figure(power, "power_mw", path, "power"), "drops": {}}
    for rail in ("VDD", "VSS"):
        text = item(ir, f"drop/{rail}", path, "ir")
        drop = find(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text, path,
                    f"drop and place in the ir item drop/{rail}")
        signoff_run["drops"][rail] = (float(drop.group(1)), float(drop.group(2)),
                                      f"{drop.group(3)} ({float(drop.group(4)):.0f}, {float(drop.group(5)):.0f})")
    show(signoff_run, say)

    log = os.path.join(args.build, "logs", "own_ir_second.log")
    text = read(log, "own check ir_second")
    second = find(r"^run \S+: ([\d.]+) mW on the run (\S+), mode (\w+),", text, log, "power line of the second run")
    second_voltage = float(find(r"^limit [\d.]+% of ([\d.]+) V", text, log, "limit line with the supply").group(1))
    if abs(voltage - second_voltage) > 1e-6:
        raise Missing(f"{log}: supply {second_voltage} V against {voltage} V in {args.signoff}/ir/VDD.log")
    second_run = {"source": log, "workload": f"{second.group(2)}, mode {second.group(3)}",
                  "power": float(second.group(1)), "drops": {}}
    for rail in ("VDD", "VSS"):
        row = find(rf"^{rail}\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s*$", text, log, f"drop row of {rail}")
        second_run["drops"][rail] = (float(row.group(2)), float(row.group(1)), None)
    verdict = find(r"^(PASS|FAIL) ir_second .*$", text, log, "verdict line")
    show(second_run, say)
    say(f"  {verdict.group(0)}")

    runs = (signoff_run, second_run)
    peak = max(runs, key=lambda run: run["power"])
    current = peak["power"] / voltage
    say(f"peak draw {peak['workload']}: {peak['power']:.2f} mW, {current:.1f} mA per rail at {voltage:g} V; "
        f"at 1.25 times {1.25 * peak['power']:.1f} mW, {1.25 * current:.1f} mA")
    for rail in ("VDD", "VSS"):
        worst = max(runs, key=lambda run: run["drops"][rail][0])
        used = 1.25 * worst["drops"][rail][0]
        left = SPEC_DROP_PCT - used
        say(f"{rail}: {used:.2f}% of the {SPEC_DROP_PCT:g}% used at 1.25 times ({worst['workload']}), "
            f"{left:.2f}% ({10 * left * voltage:.1f} mV) left for the chip")


# CLOCKS
def insertion(path):
    text = read(path, "timing model")
    delays = {}
    headers = list(re.finditer(r'\bpin\("([^"]+)"\)', text))
    for header, following in zip(headers, headers[1:] + [None]):
        if header.group(1) not in CLOCKS:
            continue
        body = text[header.end():following.start() if following else len(text)]
        for sense, kind, value in re.findall(r'timing_sense\s*:\s*(\w+)\s*;\s*timing_type\s*:\s*(min|max)_clock_tree_path'
                                             r'\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)', body):
            key = (header.group(1), sense, kind)
            if key in delays:
                raise Missing(f"{path}: two {kind}_clock_tree_path groups of {header.group(1)}, {sense}")
            delays[key] = float(value)
    return delays


def clocks(args, say):
    rows = [("core_clk", "positive_unate", "core_clk"), ("bus_clk", "positive_unate", "bus_clk"),
            ("tck", "positive_unate", "tck, rising-edge registers"),
            ("tck", "negative_unate", "tck, after the falling edge (tdo, tdo_en)")]
    libraries = {corner: os.path.join(args.build, "views", f"regent_sfe_{corner}.lib") for corner in ("slow", "fast")}
    delays = {corner: insertion(path) for corner, path in libraries.items()}
    path, report = report_json(args)
    arrivals = group(report, "clocks", path).get("figures", {})
    sdc = os.path.join(args.build, "views", "regent_sfe_func.sdc")
    references = defaultdict(set)
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]",
                                 read(sdc, "reference pins")):
        references[clock].add(pin)

    say("insertion delay (ns), min_clock_tree_path to max_clock_tree_path, cell_rise, from "
        "regent_sfe_slow.lib and regent_sfe_fast.lib")
    for clock, sense, title in rows:
        spans = []
        for corner, path_lib in libraries.items():
            low, high = (delays[corner].get((clock, sense, kind)) for kind in ("min", "max"))
            if low is None or high is None:
                raise Missing(f"{path_lib}: no min and max clock tree path of {clock}, {sense}, cell_rise")
            spans.append(f"{corner} {low:.3f} to {high:.3f}")
        say(f"  {title}: {', '.join(spans)}")
    say(f"mean arrival at the registers (ns), mode func, from {path} (clocks)")
    for clock in CLOCKS:
        means = []
        for corner in ("slow", "fast"):
            names = [name for name in arrivals if re.fullmatch(rf"clock_arrival_{clock}_func_{corner}_\w+_ns", name)]
            if len(names) != 1:
                raise Missing(f"{path}: {len(names)} figures clock_arrival_{clock}_func_{corner}_*_ns in the clocks group")
            means.append(f"{corner} {figure(group(report, 'clocks', path), names[0], path, 'clocks'):.3f} ({names[0]})")
        say(f"  {clock}: {', '.join(means)}")
    say(f"reference pins in {sdc}")
    for clock in CLOCKS:
        if not references[clock]:
            raise Missing(f"{sdc}: no -reference_pin for clock {clock}")
        say(f"  {clock}: {', '.join(sorted(references[clock]))}")

    report_path = os.path.join(args.base or args.build, "reports", "5_shift_hold_bus_clock.txt")
    steps = re.findall(r"^\s*(\d+) buffers: \d+ bus registers at ([\d.]+) ns, \d+ core registers at ([\d.]+) ns",
                       read(report_path, "bus clock buffers"), re.M)
    if not steps or int(steps[0][0]) != 0:
        raise Missing(f"{report_path}: no line for 0 buffers")
    count, bus, core = steps[-1]
    placed = sum(1 for words in layout(args.build)["cell"] if words[0].startswith("bus_clock_delay"))
    say(f"bus clock delay buffers: {count}, {float(bus) - float(steps[0][1]):.2f} ns at slow (bus registers "
        f"{steps[0][1]} to {bus} ns below the mux, core registers {core} ns), from {report_path}; "
        f"{placed} bus_clock_delay cells in 8_final.odb")


# OBSTRUCTIONS AND EDGES
def obstructions(args, say):
    data = layout(args.build)
    top = data["top_signal"]
    if top:
        say(f"signal nets on TopMetal1 or TopMetal2: {len(top)}, for example "
            + ", ".join(f"{net} ({layer})" for net, layer in top[:5]))
    else:
        say("signal nets on TopMetal1 or TopMetal2: none (8_final.odb, every signal wire and via)")
    edges = pin_edges(args.build)
    density = {}
    for edge in EDGES:
        entries = edges[edge]
        span = entries[-1][0] - entries[0][0]
        density[edge] = len(entries) / span if span > 0 else float("inf")
        say(f"  {edge}: {len(entries)} pins in {um(span)} um on {entries[0][2]}, {density[edge]:.3f} pins per um")
    pitches = {edge: round(min(second[0] - first[0] for first, second in zip(edges[edge], edges[edge][1:])), 3)
               for edge in EDGES if len(edges[edge]) > 1}
    finest = min(pitches.values())
    at_finest = [edge for edge in pitches if pitches[edge] == finest]
    say(f"densest edge by pins per um of span: {max(density, key=density.get)}; finest pitch {finest:.2f} um on "
        f"{', '.join(at_finest)}, most pins at it on {max(at_finest, key=lambda edge: len(edges[edge]))}")


# NOT COVERED, AND ESTIMATES
def estimates(args, say):
    path, report = report_json(args)
    say(f"macro power of the sign-off workload: {figure(group(report, 'power', path), 'macro_power_mw', path, 'power'):.2f} mW "
        f"({path}, power)")
    log = os.path.join(args.build, "logs", "own_ir_second.log")
    run = find(r"^run (\S+): [\d.]+ mW on the run (\S+), mode (\w+),", read(log, "own check ir_second"), log,
               "power line of the second run")
    second = os.path.join(run.group(1), "report.json")
    try:
        second_report = json.loads(read(second, "second run's report"))
    except json.JSONDecodeError as error:
        raise Missing(f"{second}: not JSON: {error}")
    say(f"macro power of the second run ({run.group(2)}, mode {run.group(3)}): "
        f"{figure(group(second_report, 'power', second), 'macro_power_mw', second, 'power'):.2f} mW ({second}, power)")


SECTIONS = [
    ("Regent-SFE integration notes", outline),
    ("Pins", pins),
    ("Supply", supply),
    ("Peak draw and static drop", peak_draw),
    ("Clocks", clocks),
    ("Obstructions and edges", obstructions),
    ("Not covered, and estimates", estimates),
]


def main():
    parser = argparse.ArgumentParser(description="Figures of one run for doc/integration.rst")
    parser.add_argument("--build", required=True, help="flow folder with 8_final.odb, views/, reports/, logs/")
    parser.add_argument("--signoff", required=True, help="sign-off output folder with report.json")
    parser.add_argument("--base", help="for an ECO's folder: the flow folder of the database that the ECO started "
                        "from, which holds the floorplan's power_sources.toml and the tree stage's reports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A section stops at its first missing item and the next one runs, so
    # that one missing source does not hide the figures of the others.
    lines = [f"build {os.path.abspath(args.build)}", f"sign-off {os.path.abspath(args.signoff)}"]
    if args.base:
        lines.append(f"base {os.path.abspath(args.base)}")
    failures = []
    for title, section in SECTIONS:
        lines += ["", title, "-" * len(title)]
        try:
            section(args, lambda text: lines.append(text))
        except Missing as error:
            lines.append(f"STOPPED: {error}")
            failures.append(f"{title}: {error}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"integration_figures: {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
