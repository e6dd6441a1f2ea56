#!/usr/bin/env python3
# Run under openroad -python, which provides the odb module.
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict, deque

import odb

SCAN_PINS = {"SCD", "SCE"}


def clean(name):
    return name.replace("\\", "")


# RTL HIERARCHY
# Synthesis flattens the design, and ABC gives its cells no hierarchical
# name. A flop keeps the name of one wire on its output, which can be the
# input port of the unit that reads it, so each flop name is traced through
# the RTL's port connections and assignments to the module that drives it.
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def matching(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced parentheses")


def loop_spans(body):
    spans = []
    pattern = re.compile(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*(\d+)\s*;\s*\w+\s*<\s*(\d+)\s*;"
                         r"[^)]*\)\s*begin\s*:\s*(\w+)")
    for found in pattern.finditer(body):
        depth = 1
        end = len(body)
        for keyword in re.finditer(r"\b(begin|end)\b", body[found.end():]):
            depth += 1 if keyword.group(1) == "begin" else -1
            if depth == 0:
                end = found.end() + keyword.start()
                break
        spans.append({"var": found.group(1), "first": int(found.group(2)),
                      "last": int(found.group(3)) - 1, "label": found.group(4),
                      "start": found.end(), "end": end})
    return spans


def enclosing(spans, position):
    inside = [span for span in spans if span["start"] <= position < span["end"]]
    return max(inside, key=lambda span: span["start"]) if inside else None


def read_rtl(files):
    modules = {}
    for path in files:
        text = strip_comments(open(path).read())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = found.group(1), found.group(2)
            header_end = body.find(");")
            header = body[:header_end]
            ports = {}
            for port in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?"
                                    r"(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)", header):
                ports[port.group(2)] = port.group(1)
            modules[name] = {"ports": ports, "body": body[header_end:]}
    for name, module in modules.items():
        body = module["body"]
        spans = loop_spans(body)
        instances = []
        for found in re.finditer(r"\b(\w+)\s+(?=#\s*\(|\w+\s*\()", body):
            kind = found.group(1)
            if kind not in modules:
                continue
            position = found.end()
            if body[position] == "#":
                position = matching(body, body.index("(", position)) + 1
            label = re.match(r"\s*(\w+)\s*\(", body[position:])
            if not label:
                continue
            open_paren = position + label.end() - 1
            close_paren = matching(body, open_paren)
            connections = {}
            text = body[open_paren + 1:close_paren]
            for port in re.finditer(r"\.(\w+)\s*\(", text):
                end = matching(text, port.end() - 1)
                connections[port.group(1)] = text[port.end():end].strip()
            instances.append({"kind": kind, "name": label.group(1), "connections": connections,
                              "loop": enclosing(spans, found.start())})
        assigns = []
        for found in re.finditer(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+);", body):
            assigns.append({"left": found.group(1).strip(), "right": found.group(2).strip(),
                            "loop": enclosing(spans, found.start())})
        module["instances"] = instances
        module["assigns"] = assigns
        module["arrays"] = set(re.findall(r"\blogic\s+(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)\s*\[[^\]]+\]\s*;", body))
    return modules


def evaluate(text, environment):
    text = text.replace("/", "//")
    try:
        return int(eval(text, {"__builtins__": {}}, environment))
    except Exception:
        return None


def select(expression, environment, arrays=()):
    # identifier, first bit, last bit; bits None when the width is unknown.
    # An element of an unpacked array counts as an identifier of its own.
    found = re.fullmatch(r"(\w+)\s*(.*)", expression.strip(), re.S)
    if not found:
        return None
    name, rest = found.group(1), found.group(2).strip()
    element = re.match(r"\[([^\]]+)\]\s*", rest)
    if name in arrays and element:
        index = evaluate(element.group(1), environment)
        if index is None:
            return None
        name, rest = f"{name}[{index}]", rest[element.end():].strip()
    if rest == "":
        return name, None, None
    part = re.fullmatch(r"\[([^\]]+)\]", rest)
    if not part:
        return None
    inner = part.group(1)
    if "+:" in inner:
        base, width = inner.split("+:")
        base, width = evaluate(base, environment), evaluate(width, environment)
        if base is None or width is None:
            return None
        return name, base, base + width - 1
    if ":" in inner:
        high, low = inner.split(":")
        high, low = evaluate(high, environment), evaluate(low, environment)
        if high is None or low is None:
            return None
        return name, low, high
    bit = evaluate(inner, environment)
    return (name, bit, bit) if bit is not None else None


def loop_values(loop):
    if loop is None:
        return [None]
    return list(range(loop["first"], loop["last"] + 1))


class Hierarchy:
    def __init__(self, modules, top):
        self.modules = modules
        self.kind = {"": top}
        self.origin = {}
        self.expand("", top)

    def expand(self, path, kind):
        for instance in self.modules[kind]["instances"]:
            for value in loop_values(instance["loop"]):
                name = instance["name"]
                if value is not None:
                    name = f"{instance['loop']['label']}[{value}].{name}"
                child = f"{path}.{name}" if path else name
                self.kind[child] = instance["kind"]
                self.origin[child] = (path, instance, value)
                self.expand(child, instance["kind"])

    def driver(self, path, signal, bit, depth=0):
        # the module path that drives bit of signal, and the signal's name there
        if depth > 24 or path not in self.kind:
            return path, signal
        module = self.modules[self.kind[path]]
        for instance in module["instances"]:
            for value in loop_values(instance["loop"]):
                environment = {instance["loop"]["var"]: value} if value is not None else {}
                for port, expression in instance["connections"].items():
                    child_module = self.modules[instance["kind"]]
                    if child_module["ports"].get(port) != "output":
                        continue
                    parsed = select(expression, environment, module["arrays"])
                    if not parsed or parsed[0] != signal:
                        continue
                    name, low, high = parsed
                    child_bit = bit
                    if low is not None and bit is not None:
                        if not low <= bit <= high:
                            continue
                        child_bit = bit - low
                    child = instance["name"]
                    if value is not None:
                        child = f"{instance['loop']['label']}[{value}].{child}"
                    child = f"{path}.{child}" if path else child
                    return self.driver(child, port, child_bit, depth + 1)
        for assign in module["assigns"]:
            for value in loop_values(assign["loop"]):
                environment = {assign["loop"]["var"]: value} if value is not None else {}
                left = select(assign["left"], environment, module["arrays"])
                right = select(assign["right"], environment, module["arrays"])
                if not left or not right or left[0] != signal:
                    continue
                right_bit = bit
                if left[1] is not None and bit is not None:
                    if not left[1] <= bit <= left[2]:
                        continue
                    right_bit = bit - left[1]
                if right[1] is not None and right_bit is not None and right[1] == right[2]:
                    right_bit = right[1]
                elif right[1] is not None and right_bit is not None:
                    right_bit = right[1] + right_bit
                return self.driver(path, right[0], right_bit, depth + 1)
        if module["ports"].get(signal) == "input" and path in self.origin:
            parent, instance, value = self.origin[path]
            environment = {instance["loop"]["var"]: value} if value is not None else {}
            expression = instance["connections"].get(signal)
            parsed = select(expression, environment, self.modules[self.kind[parent]]["arrays"]) if expression else None
            if not parsed:
                return parent, signal
            name, low, high = parsed
            parent_bit = bit
            if low is not None and bit is not None:
                parent_bit = low + bit
            return self.driver(parent, name, parent_bit, depth + 1)
        return path, signal


def split_flop_name(name):
    base = re.sub(r"\$_.*$", "", clean(name))
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", base)
    path = ".".join(parts[:-1])
    wire = parts[-1] if parts else base
    found = re.fullmatch(r"(\w+)((?:\[\d+\])*)", wire)
    if not found:
        return path, wire, None
    indices = re.findall(r"\[(\d+)\]", found.group(2))
    return path, found.group(1), int(indices[-1]) if indices else None


# UNITS
UNIT_PATTERNS = [
    (r"u_ingest(\.|$)", "Ingest"),
    (r"u_engine\.g_lane\[(\d+)\]", "Lane {}"),
    (r"u_engine\.u_update(\.|$)", "Update"),
    (r"u_engine\.u_recon(\.|$)", "Reconstruction"),
    (r"u_engine\.u_sequencer(\.|$)", "Sequencer"),
    (r"u_engine(\.|$)", "Engine memory ports"),
    (r"u_packer(\.|$)", "Packer"),
    (r"u_event_bus(\.|$)", "Event bus"),
    (r"u_tap(\.|$)", "TAP"),
    (r"u_bist_ctrl(\.|$)", "BIST controller"),
    (r"u_march_\w+", "BIST March sequencers"),
    (r"u_collar_\w+", "BIST collars"),
    (r"u_(ref|gram|spec)\w*(\.|$)", "SRAM DOUT registers"),
    (r"u_\w+_reset_sync(\.|$)", "Reset synchronizers"),
]
EVENT_STAGES = {"entry_q": "Event bus entry stage", "mid_q": "Event bus mid stage",
                "exit_q": "Event bus exit stage"}


def unit_of(path, signal=None):
    for pattern, label in UNIT_PATTERNS:
        found = re.match(pattern, path)
        if found:
            if label == "Event bus":
                return EVENT_STAGES.get(signal, label)
            return label.format(*found.groups()[:1]) if "{}" in label else label
    return "Top level"


# CAUSES
def cause_of(name, master):
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if name.startswith("clkload"):
        return "clock_load"
    if name.startswith("clkbuf") or name.startswith("delaybuf") or name.startswith("bus_clock_delay"):
        return "clock_tree"
    if master.startswith("sg13g2_dlygate"):
        return "hold"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if name.startswith("scan_lockup"):
        return "lockup"
    if name.startswith("scan_in_buffer") or name.startswith("scan_out_buffer"):
        return "scan_port_buffer"
    if re.match(r"(input|output)\d+$", name):
        return "port_buffer"
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp") or re.search(r"clock_mux\.u_cell$", name):
        return "clock_gate"
    if not name.startswith("_") and "." not in name and not re.search(r"\$_", name) \
            and re.match(r"sg13g2_(buf|inv)", master):
        return "repair"
    return "logic"


def repair_prefix(name):
    found = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return found.group(0) if found else name


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.cells = []
        for inst in self.block.getInsts():
            master = inst.getMaster()
            name = clean(inst.getName())
            self.cells.append({
                "inst": inst, "name": name, "master": master.getName(),
                "area": master.getWidth() * master.getHeight() / self.dbu ** 2,
                "macro": master.isBlock(),
                "sequential": master.isSequential(),
                "cause": "macro" if master.isBlock() else cause_of(name, master.getName()),
            })
        self.index = {cell["inst"].getId(): number for number, cell in enumerate(self.cells)}

    def connectivity(self):
        # Per cell: input pins with their driver cell or input port, loads
        # as (cell, pin), and the output ports that it drives.
        count = len(self.cells)
        self.inputs = [[] for _ in range(count)]
        self.loads = [[] for _ in range(count)]
        self.port_loads = [[] for _ in range(count)]
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            driver = None
            sinks = []
            for iterm in net.getITerms():
                number = self.index[iterm.getInst().getId()]
                if iterm.isOutputSignal():
                    driver = number
                else:
                    sinks.append((number, iterm.getMTerm().getName()))
            ports_out = [clean(bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
            ports_in = [clean(bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            for number, pin in sinks:
                self.inputs[number].append((pin, driver, ports_in[0] if ports_in else None, net))
            if driver is not None:
                self.loads[driver].extend(sinks)
                self.port_loads[driver].extend(ports_out)


def attribute_units(design, hierarchy):
    cells = design.cells
    unit = [None] * len(cells)
    register_signal = {}
    for number, cell in enumerate(cells):
        if cell["cause"] not in ("logic", "clock_gate", "lockup") or cell["macro"]:
            continue
        name = cell["name"]
        if cell["sequential"] and re.search(r"\$_", name):
            path, wire, bit = split_flop_name(name)
            if hierarchy:
                path, wire = hierarchy.driver(path, wire, bit)
            unit[number] = unit_of(path, wire)
            register_signal[number] = (path, wire)
        elif "." in name:
            unit[number] = unit_of(name.rsplit(".", 1)[0])
    named = sum(1 for value in unit if value)

    # Logic without a name takes the unit of the nearest register or gate
    # that it feeds, and failing that, of the nearest one that feeds it.
    passable = {"logic", "repair", "hold", "port_buffer"}
    frontier = {number for number, value in enumerate(unit) if value}
    while frontier:
        votes = defaultdict(Counter)
        for number in frontier:
            for pin, driver, port, net in design.inputs[number]:
                if driver is None or unit[driver] or pin in SCAN_PINS:
                    continue
                if cells[driver]["cause"] in passable:
                    votes[driver][unit[number]] += 1
        frontier = set()
        for number, counter in votes.items():
            unit[number] = counter.most_common(1)[0][0]
            frontier.add(number)
    backward = sum(1 for value in unit if value) - named
    frontier = {number for number, value in enumerate(unit) if value}
    while frontier:
        votes = defaultdict(Counter)
        for number in frontier:
            for load, pin in design.loads[number]:
                if unit[load] or cells[load]["cause"] not in passable:
                    continue
                votes[load][unit[number]] += 1
        frontier = set()
        for number, counter in votes.items():
            unit[number] = counter.most_common(1)[0][0]
            frontier.add(number)
    forward = sum(1 for value in unit if value) - named - backward
    return unit, register_signal, {"named": named, "backward": backward, "forward": forward}


# LIVENESS
# A cell serves the function if it reaches a functional output port through
# pins other than the scan pins. Scan-only cells reach scan_out alone.
def liveness(design, with_scan):
    cells = design.cells
    live = [False] * len(cells)
    queue = deque()
    for number in range(len(cells)):
        ports = design.port_loads[number]
        if any(with_scan or not port.startswith("scan_out") for port in ports):
            live[number] = True
            queue.append(number)
    while queue:
        number = queue.popleft()
        for pin, driver, port, net in design.inputs[number]:
            if driver is None or live[driver]:
                continue
            if not with_scan and pin in SCAN_PINS:
                continue
            if not with_scan and cells[number]["cause"] in ("lockup", "scan_port_buffer"):
                continue
            live[driver] = True
            queue.append(driver)
    return live


BUFFERING = ("repair", "hold", "port_buffer", "scan_port_buffer")


def through_buffers(design, driver, port):
    # the cell or port behind buffers and delay cells
    for _ in range(400):
        if driver is None:
            return None, port
        cell = design.cells[driver]
        if cell["cause"] not in BUFFERING or not cell["master"].startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return driver, None
        entries = [entry for entry in design.inputs[driver] if entry[0] == "A"]
        if not entries:
            return driver, None
        pin, driver, port, net = entries[0]
    return driver, port


def data_source(design, entry):
    # the net behind buffers and delay cells, named by its driver's pin or port
    pin, driver, port, net = entry
    for _ in range(400):
        if driver is None:
            return f"port {port}"
        cell = design.cells[driver]
        if cell["cause"] not in BUFFERING or not cell["master"].startswith(("sg13g2_buf", "sg13g2_dlygate")):
            if cell["cause"] == "tie":
                return "tie " + cell["master"]
            return net.getId()
        entries = [entry for entry in design.inputs[driver] if entry[0] == "A"]
        if not entries:
            return net.getId()
        pin, driver, port, net = entries[0]
    return None


def clock_root(design, driver, port):
    for _ in range(400):
        if driver is None:
            return f"port {port}"
        cell = design.cells[driver]
        if cell["cause"] != "clock_tree":
            return cell["name"]
        entries = [entry for entry in design.inputs[driver] if entry[0] == "A"]
        if not entries:
            return cell["name"]
        pin, driver, port, net = entries[0]
    return "loop"


def final_sinks(design, number, limit=20000):
    # pins reached through buffers and delay cells
    reached = []
    queue = deque([number])
    seen = {number}
    while queue and len(reached) < limit:
        current = queue.popleft()
        for port in design.port_loads[current]:
            reached.append((None, port))
        for load, pin in design.loads[current]:
            cell = design.cells[load]
            if cell["cause"] in BUFFERING and cell["master"].startswith(("sg13g2_buf", "sg13g2_dlygate")):
                if load not in seen:
                    seen.add(load)
                    queue.append(load)
            else:
                reached.append((load, pin))
    return reached


def read_synth(path):
    counts = Counter()
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                counts[found.group(1)] += 1
    return counts


def design_files(path):
    with open(path) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(path))
    return [os.path.join(root, name) for name in design["files"]], design["top"]


def table(rows, headers):
    widths = [max(len(str(row[column])) for row in rows + [headers]) for column in range(len(headers))]
    lines = ["  ".join(str(value).ljust(widths[column]) if column == 0 else str(value).rjust(widths[column])
                       for column, value in enumerate(headers))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(widths[column]) if column == 0 else str(value).rjust(widths[column])
                               for column, value in enumerate(row)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cell count and area of a routed block by cause and unit")
    parser.add_argument("--odb", default="build/regent_sfe/8_final.odb")
    parser.add_argument("--synth", default="build/regent_sfe/1_synth.v",
                        help="synthesized netlist, for the synthesis count (skipped if missing)")
    parser.add_argument("--design", default="design.json", help="RTL file list, to find the unit of each register")
    parser.add_argument("--rst", action="store_true", help="also print the summary as a reStructuredText table")
    parser.add_argument("--examples", type=int, default=5, help="names printed for each finding")
    parser.add_argument("--copies", action="store_true", help="list every group of equal registers")
    arguments = parser.parse_args()

    design = Design(arguments.odb)
    design.connectivity()
    cells = design.cells
    hierarchy = None
    if arguments.design and os.path.exists(arguments.design):
        files, top = design_files(arguments.design)
        hierarchy = Hierarchy(read_rtl(files), top)
    else:
        print(f"note: no RTL file list at {arguments.design}, so registers take the unit of their own name")
    unit, register_signal, passes = attribute_units(design, hierarchy)
    live = liveness(design, with_scan=False)
    test_live = liveness(design, with_scan=True)

    def area_of(numbers):
        return sum(cells[number]["area"] for number in numbers)

    def registers_in(numbers):
        return sum(1 for number in numbers if cells[number]["sequential"] and "df" in cells[number]["master"])

    def master_area(name):
        master = design.db.findMaster(name)
        return master.getWidth() * master.getHeight() / design.dbu ** 2 if master else None

    def prefix_of(number):
        return repair_prefix(cells[number]["name"])

    by_cause = defaultdict(list)
    for number, cell in enumerate(cells):
        by_cause[cell["cause"]].append(number)
    standard = [number for number, cell in enumerate(cells) if cell["cause"] not in ("macro", "fill")]
    total_count = len(standard)
    total_area = area_of(standard)

    # BREAKDOWN
    logic_units = defaultdict(list)
    for number in by_cause["logic"]:
        logic_units[unit[number] or "Unassigned"].append(number)
    order = ["Ingest"] + [f"Lane {lane}" for lane in range(16)] + [
        "Update", "Reconstruction", "Sequencer", "Engine memory ports", "Packer",
        "Event bus entry stage", "Event bus mid stage", "Event bus exit stage", "Event bus",
        "TAP", "BIST controller", "BIST March sequencers", "BIST collars", "SRAM DOUT registers",
        "Reset synchronizers", "Top level", "Unassigned"]
    groups = []
    for label in order + sorted(set(logic_units) - set(order)):
        if logic_units.get(label):
            groups.append((f"logic: {label}", logic_units[label]))
    groups.append(("clock gates and clock muxes", by_cause["clock_gate"]))
    groups.append(("scan lockup latches", by_cause["lockup"]))
    groups.append(("scan port buffers (scan_in, scan_out)", by_cause["scan_port_buffer"]))
    prefixes = Counter(prefix_of(number) for number in by_cause["repair"])
    for prefix, count in prefixes.most_common():
        groups.append((f"repair buffers: {prefix}*", [number for number in by_cause["repair"]
                                                     if prefix_of(number) == prefix]))
    groups.append(("hold delay cells (dlygate*)", by_cause["hold"]))
    for prefix in ("clkbuf", "delaybuf", "bus_clock_delay"):
        groups.append((f"clock tree: {prefix}*", [number for number in by_cause["clock_tree"]
                                                 if cells[number]["name"].startswith(prefix)]))
    groups.append(("clock dummy loads (clkload*)", by_cause["clock_load"]))
    groups.append(("tie cells", by_cause["tie"]))
    groups.append(("antenna diodes", by_cause["antenna"]))
    groups.append(("port buffers (input*, output*)", by_cause["port_buffer"]))
    groups = [(label, numbers) for label, numbers in groups if numbers]

    print(f"SIZE BREAKDOWN {arguments.odb}")
    print(f"  standard cells {total_count}, {total_area:.0f} um2; macros {len(by_cause['macro'])}, "
          f"{area_of(by_cause['macro']):.0f} um2; fill {len(by_cause['fill'])}, "
          f"{area_of(by_cause['fill']):.0f} um2 (not counted)")
    print()
    rows = [(label, len(numbers), registers_in(numbers), f"{area_of(numbers):.0f}",
             f"{100.0 * area_of(numbers) / total_area:.1f}") for label, numbers in groups]
    rows.append(("total standard cells", total_count, registers_in(standard), f"{total_area:.0f}", "100.0"))
    print(table(rows, ("cause", "cells", "registers", "area um2", "area %")))
    print()

    function = by_cause["logic"] + by_cause["clock_gate"]
    implementation = [number for number in standard if cells[number]["cause"] not in ("logic", "clock_gate")]
    lanes = [number for label, numbers in logic_units.items() if label.startswith("Lane ") for number in numbers]
    lane_count = len({label for label in logic_units if label.startswith("Lane ")})
    print("FUNCTION AND IMPLEMENTATION")
    print(f"  logic, registers and clock gates of the RTL: {len(function)} cells, {area_of(function):.0f} um2")
    print(f"  added by scan, repair, hold, clock tree, ties, diodes and port buffers: {len(implementation)} cells, "
          f"{area_of(implementation):.0f} um2")
    if lane_count:
        print(f"  one lane on average: {len(lanes) / lane_count:.0f} cells, {area_of(lanes) / lane_count:.0f} um2")
    traced = "registers traced through the RTL" if hierarchy else "registers by their netlist name"
    print(f"  units: {passes['named']} cells by their own name ({traced}), "
          f"{passes['backward']} by the register or gate that they feed, {passes['forward']} by the register "
          f"that feeds them, {len(logic_units.get('Unassigned', []))} unassigned")
    print()

    # SCAN
    registers = [number for number in by_cause["logic"] if cells[number]["sequential"] and "df" in cells[number]["master"]]
    scan_flops = [number for number in registers if cells[number]["inst"].findITerm("SCD") is not None]
    plain_of = {"sg13g2_sdfrbpq_1": "sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_2": "sg13g2_dfrbpq_2",
                "sg13g2_sdfrbp_1": "sg13g2_dfrbp_1", "sg13g2_sdfrbp_2": "sg13g2_dfrbp_2"}
    scan_extra = 0.0
    for number in scan_flops:
        plain_area = master_area(plain_of.get(cells[number]["master"], ""))
        if plain_area is not None:
            scan_extra += cells[number]["area"] - plain_area
    off_chain = [number for number in scan_flops if any(
        pin == "SCD" and driver is not None and cells[driver]["cause"] == "tie"
        for pin, driver, port, net in design.inputs[number])]
    scan_ties = [number for number in by_cause["tie"] if cells[number]["name"].startswith("scan_tie")]
    print("SCAN")
    print(f"  registers {len(registers)}, scan flops {len(scan_flops)} ("
          + ", ".join(f"{count} {master}" for master, count in
                      sorted(Counter(cells[number]["master"] for number in registers).items())) + ")")
    print(f"  on the chains {len(scan_flops) - len(off_chain)}, off the chains with SCD tied {len(off_chain)}")
    print(f"  scan flop area over the plain flop of the same drive: {scan_extra:.0f} um2")
    print(f"  lockup latches {len(by_cause['lockup'])}, scan port buffers {len(by_cause['scan_port_buffer'])}, "
          f"scan ties {len(scan_ties)}")
    print()

    # HOLD
    hold_kind = defaultdict(list)
    for number in by_cause["hold"]:
        pins = final_sinks(design, number)
        if any(load is not None and cells[load]["macro"] for load, pin in pins):
            kind = "macro inputs"
        elif pins and all(pin == "SCD" or (load is None and pin.startswith("scan_out")) or
                          (load is not None and cells[load]["cause"] == "lockup") for load, pin in pins):
            kind = "scan paths (SCD, lockup D, scan_out)"
        elif any(load is None for load, pin in pins):
            kind = "output ports"
        else:
            kind = "register D and other pins"
        hold_kind[kind].append(number)
    print("HOLD DELAY CELLS BY ENDPOINT")
    print(table([(kind, len(numbers), f"{area_of(numbers):.0f}")
                 for kind, numbers in sorted(hold_kind.items(), key=lambda item: -len(item[1]))],
                ("endpoint", "cells", "area um2")))
    print()

    # REPAIR
    repair_net = {}
    for number in by_cause["repair"]:
        pins = Counter(pin for load, pin in final_sinks(design, number))
        driver, port = through_buffers(design, *next(((entry[1], entry[2]) for entry in design.inputs[number]
                                                      if entry[0] == "A"), (None, None)))
        if pins and pins["SCE"] == sum(pins.values()):
            kind = "scan enable (SCE pins only)"
        elif pins and pins["RESET_B"] == sum(pins.values()):
            kind = "resets (RESET_B pins only)"
        elif port:
            kind = f"port {port}"
        elif driver is not None and cells[driver]["sequential"]:
            kind = "register outputs"
        elif driver is not None and cells[driver]["macro"]:
            kind = "macro outputs"
        else:
            kind = "logic outputs"
        repair_net[number] = kind
    repair_rows = Counter((prefix_of(number), kind) for number, kind in repair_net.items())
    print("REPAIR BUFFERS BY NET")
    print(table([(f"{prefix}* on {kind}", count, f"{area_of([n for n in repair_net if prefix_of(n) == prefix and repair_net[n] == kind]):.0f}")
                 for (prefix, kind), count in repair_rows.most_common()], ("buffers", "cells", "area um2")))
    print()

    trees = [number for number in by_cause["repair"] if repair_net[number].startswith(("scan enable", "resets"))]
    print("REPAIR AND HOLD CELLS BY UNIT (found by connectivity; scan enable and reset trees apart)")
    per_unit = Counter()
    for number in by_cause["repair"] + by_cause["hold"]:
        if number in set(trees):
            continue
        per_unit[(unit[number] or "Unassigned", cells[number]["cause"])] += 1
    unit_rows = []
    for label in order + sorted({key[0] for key in per_unit} - set(order)):
        if per_unit.get((label, "repair")) or per_unit.get((label, "hold")):
            unit_rows.append((label, per_unit.get((label, "repair"), 0), per_unit.get((label, "hold"), 0)))
    unit_rows.append(("scan enable and reset trees", len(trees), 0))
    print(table(unit_rows, ("unit", "repair", "hold")))
    print()

    # CLOCK TREES
    tree_buffers = defaultdict(list)
    tree_sinks = Counter()
    for number in by_cause["clock_tree"]:
        entry = next((entry for entry in design.inputs[number] if entry[0] == "A"), None)
        root = clock_root(design, entry[1], entry[2]) if entry else "unknown"
        tree_buffers[root].append(number)
        for load, pin in design.loads[number]:
            if cells[load]["cause"] not in ("clock_tree", "clock_load"):
                tree_sinks[root] += 1
    print("CLOCK TREES")
    tree_rows = []
    for root, numbers in sorted(tree_buffers.items(), key=lambda item: -len(item[1])):
        tree_rows.append((root, len(numbers), sum(1 for number in numbers if cells[number]["master"] == "sg13g2_buf_16"),
                          tree_sinks[root], f"{area_of(numbers):.0f}"))
    print(table(tree_rows[:arguments.examples + 4], ("root", "buffers", "buf_16", "sinks", "area um2")))
    by_name = {cell["name"]: number for number, cell in enumerate(cells)}
    gated = [row for row in tree_rows if row[0] in by_name and cells[by_name[row[0]]]["master"].startswith("sg13g2_slgcp")]
    if gated:
        leaves = sum(math.ceil(row[3] / 8) + 1 for row in gated)
        print(f"  behind the {len(gated)} clock gates: {sum(row[1] for row in gated)} buffers "
              f"({sum(row[2] for row in gated)} sg13g2_buf_16) for {sum(row[3] for row in gated)} sinks; "
              f"a root and one buffer for every eight sinks would be {leaves}")
    print(f"  dummy loads {len(by_cause['clock_load'])} ("
          + ", ".join(f"{count} {master}" for master, count in
                      Counter(cells[number]["master"] for number in by_cause["clock_load"]).most_common()) + ")")
    print()

    # CELLS WITHOUT FUNCTION
    print("CELLS THAT SERVE NO FUNCTION")
    not_live = [number for number in standard if not live[number]]
    groups_dead = defaultdict(list)
    for number in not_live:
        kind = cells[number]["cause"]
        if kind == "logic":
            kind = "registers" if cells[number]["sequential"] else "logic"
        groups_dead[(kind, "scan only" if test_live[number] else "reach no output")].append(number)
    print("  cells outside the fan-in of every functional output, scan pins not followed:")
    print(table([(f"{kind}, {tag}", len(numbers), f"{area_of(numbers):.0f}")
                 for (kind, tag), numbers in sorted(groups_dead.items(), key=lambda item: -len(item[1]))],
                ("cells", "count", "area um2")))
    dead_function = [number for number in not_live if cells[number]["cause"] == "logic"]
    for number in dead_function[:arguments.examples]:
        print(f"    {cells[number]['name']} {cells[number]['master']}")
    dead_clock = groups_dead.get(("clock_tree", "reach no output"), [])
    for number in dead_clock:
        loads = Counter(cells[load]["cause"] for load, pin in design.loads[number])
        if loads.get("clock_tree"):
            continue
        entry = next((entry for entry in design.inputs[number] if entry[0] == "A"), None)
        print(f"    {cells[number]['name']} {cells[number]['master']} (tree of "
              f"{clock_root(design, entry[1], entry[2]) if entry else 'unknown'}) drives only "
              + ", ".join(f"{count} {kind}" for kind, count in loads.items()))
    no_load = [number for number in standard if not design.loads[number] and not design.port_loads[number]
               and cells[number]["cause"] not in ("antenna", "clock_load")]
    print(f"  cells whose outputs drive nothing: {len(no_load)}")
    for number in no_load[:arguments.examples]:
        print(f"    {cells[number]['name']} {cells[number]['master']}")

    constant = []
    signatures = defaultdict(list)
    for number in registers:
        pins = {entry[0]: entry for entry in design.inputs[number]}
        if "D" not in pins:
            continue
        data = data_source(design, pins["D"])
        if str(data).startswith("tie"):
            constant.append(number)
        clock = clock_root(design, pins["CLK"][1], pins["CLK"][2]) if "CLK" in pins else None
        reset = data_source(design, pins["RESET_B"]) if "RESET_B" in pins else None
        signatures[(data, clock, reset)].append(number)
    print(f"  registers with D tied to a constant: {len(constant)}")
    for number in constant[:arguments.examples]:
        print(f"    {cells[number]['name']}")
    copies = [group for key, group in signatures.items() if len(group) > 1 and not str(key[0]).startswith("tie")]
    print(f"  registers with the same data source, clock root and reset as another: "
          f"{sum(len(group) - 1 for group in copies)} extra copies in {len(copies)} groups")
    copy_units = Counter()
    copy_example = {}
    for group in copies:
        label = " / ".join(sorted({unit[number] or "Unassigned" for number in group}))
        copy_units[label] += len(group) - 1
        copy_example.setdefault(label, group)
    if arguments.copies:
        for group in copies:
            print("    group: " + ", ".join(cells[number]["name"] for number in group))
    for label, count in copy_units.most_common(arguments.examples * 2):
        group = copy_example[label]
        print(f"    {count} in {label}, for example {len(group)}x "
              + ", ".join(cells[number]["name"] for number in group[:3]) + (" ..." if len(group) > 3 else ""))

    pairs = Counter()
    close = Counter()
    for number in by_cause["repair"] + by_cause["port_buffer"]:
        loads = design.loads[number]
        if not cells[number]["master"].startswith("sg13g2_buf") or len(loads) != 1 or design.port_loads[number]:
            continue
        load = loads[0][0]
        if cells[load]["cause"] in ("repair", "port_buffer") and cells[load]["master"].startswith("sg13g2_buf"):
            pairs[prefix_of(number)] += 1
            first = cells[number]["inst"].getBBox()
            second = cells[load]["inst"].getBBox()
            distance = (abs(first.xMin() + first.xMax() - second.xMin() - second.xMax()) +
                        abs(first.yMin() + first.yMax() - second.yMin() - second.yMax())) / 2 / design.dbu
            if distance < 20.0:
                close[prefix_of(number)] += 1
    print(f"  buffers whose one load is another buffer: {sum(pairs.values())} ("
          + ", ".join(f"{count} {prefix}*" for prefix, count in pairs.most_common())
          + f"), {sum(close.values())} of them within 20 um of it")
    inverter_pairs = sum(1 for number in by_cause["logic"] if cells[number]["master"].startswith("sg13g2_inv")
                         and len(design.loads[number]) == 1 and not design.port_loads[number]
                         and cells[design.loads[number][0][0]]["master"].startswith("sg13g2_inv"))
    print(f"  inverters whose one load is another inverter: {inverter_pairs}")

    tie_loads = Counter()
    tie_pins = Counter()
    pins_by_kind = Counter()
    for number in by_cause["tie"]:
        count = len(design.loads[number]) + len(design.port_loads[number])
        tie_loads[count] += 1
        pins_by_kind[cells[number]["master"]] += count
        for load, pin in design.loads[number]:
            kind = "macro" if cells[load]["macro"] else ("register" if cells[load]["sequential"] else cells[load]["cause"])
            tie_pins[f"{kind} {pin.split('[')[0]}"] += 1
    needed = sum(math.ceil(count / 8) for count in pins_by_kind.values())
    print(f"  tie cells {len(by_cause['tie'])} for {sum(pins_by_kind.values())} pins, where {needed} would do at "
          f"eight pins a tie; pins per tie: " + ", ".join(f"{loads} ({count} ties)" for loads, count in sorted(tie_loads.items())))
    print("  tied pins: " + ", ".join(f"{count} {key}" for key, count in tie_pins.most_common()))
    print()

    # SYNTHESIS
    if arguments.synth and os.path.exists(arguments.synth):
        counts = read_synth(arguments.synth)
        macros = sum(count for master, count in counts.items() if master.startswith("RM_"))
        buffers = sum(count for master, count in counts.items() if master.startswith("sg13g2_buf_"))
        ties = sum(count for master, count in counts.items() if master.startswith("sg13g2_tie"))
        synth_flops = sum(count for master, count in counts.items() if re.match(r"sg13g2_s?df", master))
        synth_standard = sum(counts.values()) - macros
        print(f"SYNTHESIZED NETLIST {arguments.synth}")
        print(f"  standard cells {synth_standard} (macros {macros} aside): buffers {buffers}, ties {ties}, "
              f"other cells {synth_standard - buffers - ties}, of which {synth_flops} registers")
        print(f"  the floorplan removes the {buffers} buffers, which leaves {synth_standard - buffers}; "
              f"the final database holds {total_count}")
        print()
    elif arguments.synth:
        print(f"note: no synthesized netlist at {arguments.synth}, so the synthesis count is left out")
        print()

    if arguments.rst:
        print_rst(cells, groups, registers_in, area_of, total_count, total_area, registers_in(standard))
    sys.stdout.flush()
    os._exit(0)


# SPECIFICATION TABLE
# Lanes, event bus stages and the small test and glue units are merged, and
# repair buffers other than the placement and fanout ones share a row.
RST_ROWS = [
    ("Ingest", r"logic: Ingest$"),
    ("Lanes 0 to 7", r"logic: Lane \d+$"),
    ("Update", r"logic: Update$"),
    ("Reconstruction", r"logic: Reconstruction$"),
    ("Sequencer", r"logic: Sequencer$"),
    ("Engine memory ports", r"logic: Engine memory ports$"),
    ("Packer", r"logic: Packer$"),
    ("Event bus, three stages", r"logic: Event bus"),
    ("TAP", r"logic: TAP$"),
    ("BIST controller and March sequencers", r"logic: BIST (controller|March)"),
    ("BIST collars", r"logic: BIST collars$"),
    ("SRAM DOUT registers", r"logic: SRAM DOUT registers$"),
    ("Clock gates, clock muxes, reset synchronizers, top level", r"(clock gates|logic: Reset|logic: Top|logic: Unassigned)"),
    ("Scan lockup latches and scan port buffers", r"scan "),
    ("Repair buffers from timing-driven placement (place*)", r"repair buffers: place\*"),
    ("Repair buffers for fanout (fanout*)", r"repair buffers: fanout\*"),
    ("Repair buffers for wire length, slew and load", r"repair buffers: "),
    ("Hold delay cells", r"hold delay"),
    ("Clock tree buffers", r"clock tree: "),
    ("Clock tree dummy loads", r"clock dummy"),
    ("Tie cells", r"tie cells"),
    ("Antenna diodes", r"antenna"),
    ("Port buffers", r"port buffers"),
]


def print_rst(cells, groups, registers_in, area_of, total_count, total_area, total_registers):
    taken = set()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Cells\n     - Count\n     - Registers\n     - Area (um2)")
    for label, pattern in RST_ROWS:
        numbers = []
        for group_label, group_numbers in groups:
            if group_label not in taken and re.match(pattern, group_label):
                taken.add(group_label)
                numbers.extend(group_numbers)
        if numbers:
            print(f"   * - {label}\n     - {len(numbers):,}\n     - {registers_in(numbers):,}\n     - {area_of(numbers):,.0f}")
    missing = [label for label, numbers in groups if label not in taken]
    if missing:
        raise SystemExit(f"size_breakdown: rows without a line in the table: {', '.join(missing)}")
    print(f"   * - Total\n     - {total_count:,}\n     - {total_registers:,}\n     - {total_area:,.0f}")


if __name__ == "__main__":
    main()
