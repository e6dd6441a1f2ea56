#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dll")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")


def finish(verdict, message):
    print(f"{verdict} chains {message}")
    sys.exit(0 if verdict == "PASS" else 1)


def plain(name):
    # Netlist names lose the Verilog escape, file names the database's
    return name.strip().lstrip("\\").replace("\\", "").strip()


# CHAIN FILE
def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) in (\S+) out (\S+) length (\d+)", text)
            flop = re.fullmatch(r"  (\d+) (\S+) (\S+)", text)
            lockup = re.fullmatch(r"  lockup (\S+) (\S+)", text)
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise ValueError(f"line {number}: chain {index} twice")
                current = chains[index] = {
                    "in": header.group(2), "out": header.group(3),
                    "length": int(header.group(4)), "cells": [], "flops": 0}
            elif current is not None and flop:
                current["flops"] += 1
                if int(flop.group(1)) != current["flops"]:
                    raise ValueError(f"line {number}: position {flop.group(1)}, expected {current['flops']}")
                current["cells"].append(plain(flop.group(2)))
            elif current is not None and lockup:
                current["cells"].append(plain(lockup.group(1)))
            else:
                raise ValueError(f"line {number}: not understood: {text[:80]}")
    return chains


# NETLIST
def statements(text, token_pattern):
    # Split at semicolons outside escaped identifiers
    parts = []
    for token in token_pattern.finditer(text):
        if token.group(0) == ";":
            yield "".join(parts).strip()
            parts = []
        else:
            parts.append(token.group(0))


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    aliases = {}
    ports = set()
    token_pattern = re.compile(r"\\\S+\s|;|[^;\\]+")
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    in_module = False
    for statement in statements(text, token_pattern):
        if not in_module:
            if statement.startswith("module"):
                in_module = True
            continue
        if statement.startswith("endmodule"):
            break
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("input", "output", "inout"):
            declared = statement.split(None, 1)[1]
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared)
            if bus:
                high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{plain(name)}[{bit}]")
            else:
                ports.update(plain(name) for name in declared.split(","))
            continue
        if head in ("wire", "reg", "supply0", "supply1", ""):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=")
            aliases[plain(left)] = plain(right)
            continue
        found = instance_pattern.match(statement)
        if not found:
            raise ValueError(f"statement not understood: {statement[:80]}")
        cell, name, body = found.groups()
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(body) if plain(net)}
        instances[plain(name)] = (cell, pins)
    return instances, aliases, ports


def index_nets(instances, aliases):
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = root(net)
            output = pin in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK")
            if output:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    port_loads = defaultdict(list)
    for port, net in aliases.items():
        port_loads[root(net)].append(port)
    return root, loads, drivers, port_loads


def next_elements(net, instances, loads, port_loads):
    # Forward through buffers, delay cells and inverters to the next scan
    # input, latch input or port; returns (element, pin, inversions)
    found = []
    queue = [(net, 0)]
    visited = set()
    while queue:
        net, inversions = queue.pop()
        if net in visited:
            continue
        visited.add(net)
        for port in port_loads.get(net, []):
            found.append((port, "port", inversions))
        if net.startswith("scan_out["):
            found.append((net, "port", inversions))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append((name, "SCD", inversions))
            elif LATCH.match(cell) and pin == "D":
                found.append((name, "D", inversions))
            elif BUFFER.match(cell) and pin == "A" and "X" in pins:
                queue.append((pins["X"], inversions))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                queue.append((pins["Y"], inversions + 1))
    return found


def trace(chain, instances, root, loads, drivers, port_loads):
    cells = []
    flops = 0
    inversions = 0
    net = root(f"scan_in[{chain}]")
    out_port = f"scan_out[{chain}]"
    while True:
        found = next_elements(net, instances, loads, port_loads)
        if len(found) != 1:
            names = ", ".join(f"{name}/{pin}" for name, pin, _ in found[:4]) or "nothing"
            raise ValueError(f"chain {chain}: after {cells[-1] if cells else 'scan_in'} the chain reaches {names}")
        name, pin, inverted = found[0]
        inversions += inverted
        if pin == "port":
            if name != out_port:
                raise ValueError(f"chain {chain} ends at {name}, not {out_port}")
            return cells, flops, inversions
        if name in cells:
            raise ValueError(f"chain {chain} loops at {name}")
        cell, pins = instances[name]
        cells.append(name)
        if pin == "SCD":
            flops += 1
            output = "Q" if "Q" in pins else "Q_N"
            if output == "Q_N":
                inversions += 1
            if output not in pins:
                raise ValueError(f"chain {chain}: {name} drives nothing")
            net = root(pins[output])
        else:
            net = root(pins.get("Q", ""))
        if len(cells) > 100000:
            raise ValueError(f"chain {chain} does not end")


def enable_source(net, root, drivers, instances, ports):
    # Back from an SCE pin through buffers and inverters to a port
    inversions = 0
    for _ in range(64):
        if net in ports:
            return net, inversions
        if net not in drivers:
            return f"undriven net {net}", inversions
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if BUFFER.match(cell):
            net = root(pins.get("A", ""))
        elif INVERTER.match(cell):
            inversions += 1
            net = root(pins.get("A", ""))
        else:
            return f"{name} ({cell})", inversions
    return "a buffer tree deeper than 64", inversions


# REGISTERS OFF THE CHAINS
# Traced from the ports alone, for a netlist whose chains another run of
# this check has judged
def off_chain_names(netlist):
    instances, aliases, _ = read_netlist(netlist)
    root, loads, drivers, port_loads = index_nets(instances, aliases)
    on_chains = set()
    for chain in range(CHAINS):
        cells, _, _ = trace(chain, instances, root, loads, drivers, port_loads)
        on_chains.update(cells)
    return {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell) and name not in on_chains}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", default="build/regent_sfe/scan_chains.txt")
    parser.add_argument("--netlist", default="build/regent_sfe/8_final.v")
    parser.add_argument("--reference", help="a netlist whose registers off the chains these must equal")
    args = parser.parse_args()

    try:
        listed = read_chain_file(args.chains)
    except (OSError, ValueError) as error:
        finish("FAIL", f"chain file {args.chains}: {error}")
    try:
        instances, aliases, ports = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        finish("FAIL", f"netlist {args.netlist}: {error}")
    root, loads, drivers, port_loads = index_nets(instances, aliases)
    print(f"chain file {args.chains}, netlist {args.netlist} ({len(instances)} instances)")

    faults = []
    if sorted(listed) != list(range(CHAINS)):
        faults.append(f"chain file has chains {sorted(listed)}, expected 0 to {CHAINS - 1}")

    # FILE AGAINST NETLIST
    traced_lengths = {}
    listed_lengths = {}
    on_chains = set()
    print("chain  file  netlist  lockups  inversions")
    for chain in range(CHAINS):
        entry = listed.get(chain)
        if entry is None:
            continue
        listed_lengths[chain] = entry["flops"]
        if entry["length"] != entry["flops"]:
            faults.append(f"chain {chain}: header says {entry['length']} flops, {entry['flops']} listed")
        if entry["in"] != f"scan_in[{chain}]" or entry["out"] != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: file names ports {entry['in']} and {entry['out']}")
        try:
            cells, flops, inversions = trace(chain, instances, root, loads, drivers, port_loads)
        except ValueError as error:
            faults.append(str(error))
            print(f"{chain:5d}  {entry['flops']:4d}        -")
            continue
        traced_lengths[chain] = flops
        on_chains.update(cells)
        lockups = len(cells) - flops
        print(f"{chain:5d}  {entry['flops']:4d}  {flops:7d}  {lockups:7d}  {inversions:10d}")
        if cells != entry["cells"]:
            position = next((i for i, (a, b) in enumerate(zip(cells, entry["cells"])) if a != b),
                            min(len(cells), len(entry["cells"])))
            netlist_cell = cells[position] if position < len(cells) else "scan_out"
            file_cell = entry["cells"][position] if position < len(entry["cells"]) else "scan_out"
            faults.append(f"chain {chain}: element {position + 1} is {netlist_cell} in the netlist "
                          f"and {file_cell} in the file")

    # SCAN ENABLE
    flops_off = 0
    off_names = set()
    enable_faults = 0
    for name, (cell, pins) in instances.items():
        if not SCAN_FLOP.match(cell):
            continue
        if name not in on_chains:
            flops_off += 1
            off_names.add(name)
            driver = drivers.get(root(pins.get("SCD", "")))
            if driver is None or not TIE.match(instances[driver[0]][0]):
                faults.append(f"{name} is on no chain and its SCD is not tied")
            continue
        source, inversions = enable_source(root(pins.get("SCE", "")), root, drivers, instances, ports)
        if source != "scan_en" or inversions % 2:
            enable_faults += 1
            if enable_faults <= 5:
                faults.append(f"{name}: SCE comes from {source} with {inversions} inversions")
    print(f"scan flops on no chain (scan input tied): {flops_off}")
    if args.reference:
        try:
            reference = off_chain_names(args.reference)
        except (OSError, ValueError) as error:
            finish("FAIL", f"reference netlist {args.reference}: {error}")
        print(f"scan flops on no chain in {args.reference}: {len(reference)}")
        for name in sorted(off_names - reference)[:5]:
            faults.append(f"{name} is on no chain, but on one in the reference")
        for name in sorted(reference - off_names)[:5]:
            faults.append(f"{name} is on no chain in the reference, but on one here or gone")

    # LENGTHS
    for label, lengths in (("file", listed_lengths), ("netlist", traced_lengths)):
        if lengths and max(lengths.values()) - min(lengths.values()) > 1:
            faults.append(f"{label} chain lengths {min(lengths.values())} to {max(lengths.values())} "
                          f"differ by more than one flop")

    for fault in faults:
        print(f"  {fault}")
    figures = sorted(traced_lengths.values()) or sorted(listed_lengths.values())
    summary = f"{len(traced_lengths)} chains traced, lengths {figures[0]} to {figures[-1]}" if figures else "no chain"
    if faults:
        finish("FAIL", f"{summary}, {len(faults)} faults")
    finish("PASS", f"{summary} flops, file and netlist agree")


if __name__ == "__main__":
    main()
