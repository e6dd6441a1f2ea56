#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "scan_sim"

# Kit cells with a latch inside, modelled in tb/scan_sim_cells.v
OWN_MODELS = ["sg13g2_slgcp_1", "sg13g2_dllrq_1"]
FLUSH_MARGIN = 64
KEPT_MODELS = 4


def fail(message):
    print(f"FAIL {NAME} {message}")
    sys.exit(1)


def run(command, log_path, timeout, cwd=ROOT):
    env = dict(os.environ, TMPDIR="/tmp")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log_path})")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode} (log {log_path})")


# CHAIN DEFINITION
# The hand-off file of flow/views.tcl (format in doc/scan.rst): protocol
# records first, then each chain's registers and lockup latches in shift order.
PROTOCOL_RECORDS = ("test_mode", "hold", "scan_enable", "enable_change", "shift_clock", "shift_hold")


def pairs(words, number):
    if len(words) % 2:
        fail(f"chain file line {number}: fields and values do not pair up")
    return dict(zip(words[0::2], words[1::2]))


def read_chains(path):
    chain_line = re.compile(r"chain (\d+) in (\S+) out (\S+) length (\d+) cycles (\d+)$")
    register_line = re.compile(r"  (\d+) (\S+) (\S+) (rise|fall)$")
    lockup_line = re.compile(r"  lockup (\S+) after (\d+) (\S+)$")
    protocol = {"capture_clock": {}}
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if not line.startswith(" ") and words[0] in PROTOCOL_RECORDS + ("design",):
            if chains or words[0] in protocol:
                fail(f"chain file line {number}: {words[0]} out of place or given twice")
            protocol[words[0]] = words[1:]
            continue
        if not line.startswith(" ") and words[0] == "capture_clock" and len(words) >= 2:
            if chains or words[1] in protocol["capture_clock"]:
                fail(f"chain file line {number}: capture clock {words[1]} out of place or given twice")
            protocol["capture_clock"][words[1]] = pairs(words[2:], number)
            continue
        match = chain_line.match(line)
        if match:
            index, port_in, port_out, length, cycles = match.groups()
            chains.append({"index": int(index), "in": port_in, "out": port_out, "length": int(length),
                           "cycles": int(cycles), "cells": [], "path": []})
            continue
        match = register_line.match(line)
        if match and chains:
            position, cell, clock, edge = match.groups()
            chain = chains[-1]
            if int(position) != len(chain["cells"]) + 1:
                fail(f"chain file line {number}: position {position} out of order")
            chain["cells"].append((cell, clock))
            chain["path"].append(("cell", cell, clock, edge))
            continue
        match = lockup_line.match(line)
        if match and chains:
            name, after, clock = match.groups()
            chain = chains[-1]
            if int(after) != len(chain["cells"]) or not chain["cells"] or chain["cells"][-1][1] != clock:
                fail(f"chain file line {number}: lockup {name} does not follow a register of {clock} at position {after}")
            chain["path"].append(("lockup", name, clock, "rise"))
            continue
        fail(f"chain file line {number} not understood: {line.strip()}")
    missing = [record for record in PROTOCOL_RECORDS + ("design",) if record not in protocol]
    if missing or not protocol["capture_clock"]:
        fail(f"the chain file gives no {', '.join(missing or ['capture_clock'])}")
    if not chains:
        fail(f"no chains in {path}")
    for expected_index, chain in enumerate(chains):
        index = chain["index"]
        if index != expected_index:
            fail(f"chain {index} where chain {expected_index} was expected")
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            fail(f"chain {index} has ports {chain['in']} and {chain['out']}")
        if chain["length"] != len(chain["cells"]):
            fail(f"chain {index} gives length {chain['length']} but lists {len(chain['cells'])} cells")
        for _, cell, clock, _ in chain["path"]:
            if clock not in protocol["capture_clock"]:
                fail(f"{cell} of chain {index} is on {clock}, which the protocol never pulses in capture")
    names = [cell for chain in chains for cell, _ in chain["cells"]]
    if len(names) != len(set(names)):
        fail("a cell is listed twice in the chain file")
    return protocol, chains


# PROTOCOL
# The file's protocol must be the one that tb/scan_sim_tb.sv applies. Its
# timing and its TAP sequence are read from the testbench source, the level
# values are those it holds.
def testbench_protocol():
    source = (ROOT / "tb/scan_sim_tb.sv").read_text()

    def find(pattern, what):
        match = re.search(pattern, source)
        if not match:
            fail(f"tb/scan_sim_tb.sv: cannot find {what}")
        return match.groups()

    timing = {name: float(find(rf"localparam real {name} = ([\d.]+);", name)[0])
              for name in ("INPUT_DELAY", "STROBE_DELAY", "HALF_PERIOD")}
    width, code = find(r"tap_scan\(1'b1, (\d+), 32'b([01]+),", "the instruction scan")
    data_width, data = find(r"tap_scan\(1'b0, (\d+), 32'd(\d+),", "the SCAN_CTRL scan")
    period = 2 * timing["HALF_PERIOD"]
    return {
        "test_mode": {"instruction": code.zfill(int(width)),
                      "data": format(int(data), "b").zfill(int(data_width))},
        "hold": {"trst_n": "1", "tms": "0"},
        "scan_enable": {"scan_en": None, "shift": "1", "capture": "0"},
        "enable_change": {"core_clk": "0", "bus_clk": "0", "tck": "0"},
        "shift_clock": {"tck": None, "period": period, "input": timing["INPUT_DELAY"],
                        "strobe": timing["HALF_PERIOD"] + timing["STROBE_DELAY"]},
        "shift_hold": {"core_rst_n": "1", "bus_rst_n": "1"},
    }


def check_protocol(protocol):
    applied = testbench_protocol()
    for record, wanted in applied.items():
        given = protocol[record]
        # A record names its signal first where the testbench marks it None
        named = [key for key, value in wanted.items() if value is None]
        if named:
            if not given or given[0] != named[0]:
                fail(f"protocol: {record} names {given[0] if given else 'nothing'}, the testbench drives {named[0]}")
            given = given[1:]
        values = pairs(given, record)
        wanted = {key: value for key, value in wanted.items() if value is not None}
        if set(values) != set(wanted):
            fail(f"protocol: {record} gives {' '.join(sorted(values))}, the testbench applies {' '.join(sorted(wanted))}")
        for key, value in wanted.items():
            same = float(values[key]) == value if isinstance(value, float) else values[key] == value
            if not same:
                fail(f"protocol: {record} {key} is {values[key]} in the chain file, {value} in the testbench")
    for clock, fields in protocol["capture_clock"].items():
        if fields.get("pulses") != "1" or "period" not in fields:
            fail(f"protocol: capture clock {clock} must give a period and one pulse")
    return float(applied["shift_clock"]["period"]), float(applied["shift_clock"]["input"])


# Shift cycles from scan_in to each position: inputs change input_ns after
# the rising edge, so a falling-edge cell right behind scan_in takes its bit
# half a cycle early, and the chain needs one cycle fewer than it has cells.
def shift_offsets(chain, period_ns, input_ns):
    time_ns = input_ns
    offsets = []
    previous_edge = "rise"
    after_lockup = False
    for kind, name, _, edge in chain["path"]:
        if kind == "lockup":
            if previous_edge != "rise":
                fail(f"lockup {name} of chain {chain['index']} follows a falling-edge cell, which is not modelled")
            after_lockup = True
            continue
        if after_lockup and edge != "rise":
            fail(f"lockup ahead of falling-edge cell {name} in chain {chain['index']} is not modelled")
        phase = 0 if edge == "rise" else period_ns / 2
        time_ns = ((time_ns - phase) // period_ns + 1) * period_ns + phase
        offsets.append(int(time_ns // period_ns))
        previous_edge = edge
        after_lockup = False
    return offsets


# RESET OF EACH CELL
# The synthesized cell type stays in the instance name. Every scan register
# resets to 0 at its Q pin, also where the RTL resets to 1 (inverted storage).
def has_async_reset(name):
    match = re.search(r"\$_([A-Z]+)_([PN01]+)_$", name)
    if not match:
        fail(f"cannot tell the reset of {name} from its name")
    kind, code = match.groups()
    if kind in ("DFF", "DFFE") and len(code) in (1, 2):
        return False
    if kind == "DFF" and len(code) == 3:
        return True
    if kind == "DFFE" and len(code) == 4:
        return True
    if kind in ("SDFF", "SDFFE", "SDFFCE"):
        return False
    fail(f"cell type {kind}_{code} of {name} is not modelled")


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    instances = {}
    order = []
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        instances[name] = (master, dict(pin.findall(body)))
        order.append(name)
    if not instances:
        fail(f"no instances read from {path}")
    return instances, order


OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK")
PASSING = re.compile(r"^sg13g2_(buf|dlygate)")


def check_netlist(chains, instances, order):
    tie_low = {pins.get("L_LO") for master, pins in instances.values() if master.startswith("sg13g2_tielo")}
    tie_low.discard(None)
    listed = set()
    lockups = set()
    for chain in chains:
        for kind, name, _, _ in chain["path"]:
            if name not in instances:
                fail(f"{kind} {name} of chain {chain['index']} is not in the netlist")
            master, pins = instances[name]
            if kind == "lockup":
                if not master.startswith("sg13g2_dllrq"):
                    fail(f"lockup {name} is a {master}")
                lockups.add(name)
            if kind == "cell":
                if "SCD" not in pins:
                    fail(f"chain cell {name} is a {master}, not a scan register")
                if pins.get("SCE") in tie_low:
                    fail(f"chain cell {name} has its scan enable tied low")
                listed.add(name)
    scan_registers = [name for name in order if "SCD" in instances[name][1]]
    left_out = [name for name in scan_registers if name not in listed and instances[name][1].get("SCE") not in tie_low]
    if left_out:
        fail(f"{len(left_out)} scan registers of the netlist are on no chain, such as {left_out[0]}")
    latches = [name for name in order if instances[name][0].startswith("sg13g2_dllrq") and name not in lockups]
    if latches:
        fail(f"latch {latches[0]} of the netlist is no lockup of the chain file")
    check_lockups(chains, instances)
    return scan_registers, len(scan_registers) - len(listed)


# A lockup latch is transparent for half a cycle, so the simulation cannot
# tell where it sits. Each is found in the netlist between the two
# registers that the chain file puts it between.
def check_lockups(chains, instances):
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def source(net):
        for _ in range(64):
            if net not in drivers:
                return None
            name, pin = drivers[net]
            master, pins = instances[name]
            if not (PASSING.match(master) and pin == "X"):
                return name
            net = pins.get("A")
        return None

    def sinks(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "SCD" or (pin == "D" and master.startswith("sg13g2_dllrq")):
                    found.append(name)
                elif pin == "A" and PASSING.match(master) and "X" in pins:
                    queue.append(pins["X"])
        return found

    for chain in chains:
        path = chain["path"]
        for index, (kind, name, _, _) in enumerate(path):
            if kind != "lockup":
                continue
            if index == 0 or index == len(path) - 1:
                fail(f"lockup {name} stands at an end of chain {chain['index']}")
            before = path[index - 1][1]
            after = path[index + 1][1]
            pins = instances[name][1]
            if source(pins.get("D")) != before or sinks(pins.get("Q")) != [after]:
                fail(f"lockup {name} of chain {chain['index']} does not sit between {before} and {after} in the netlist")


# CELL MODELS
def make_models(instances, model_dir, liberty, timeout):
    model_dir.mkdir(parents=True, exist_ok=True)
    script = model_dir / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func {liberty}\n"
                      + "".join(f"delete {name}\n" for name in OWN_MODELS)
                      + f"write_verilog -noattr {model_dir / 'cells_liberty.v'}\n")
    run(["yosys", "-q", "-s", str(script)], model_dir / "yosys.log", timeout)

    sram_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    declaration = re.compile(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", re.M)
    stubs = []
    for master in sorted({master for master, _ in instances.values() if master.startswith("RM_")}):
        source = sram_dir / f"{master}.v"
        if not source.exists():
            fail(f"no kit model {source} for the port list of {master}")
        header = source.read_text().split("`ifdef")[0]
        ports = declaration.findall(header)
        if not ports:
            fail(f"no ports read from {source}")
        lines = [f"module {master} ({', '.join(port for _, _, port in ports)});"]
        for direction, width, port in ports:
            lines.append("  " + " ".join(part for part in (direction, width, port) if part) + ";")
        for direction, _, port in ports:
            if direction == "output":
                lines.append(f"  assign {port} = '0;")
        lines.append("endmodule")
        stubs.append("\n".join(lines))
    (model_dir / "sram_stubs.v").write_text("\n\n".join(stubs) + "\n")

    defined = set()
    for path in (model_dir / "cells_liberty.v", model_dir / "sram_stubs.v", ROOT / "tb/scan_sim_cells.v"):
        defined.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    missing = sorted({master for master, _ in instances.values()} - defined)
    if missing:
        fail(f"no model for {', '.join(missing)}")


def write_peek(scan_registers, path):
    lines = [f"localparam int PEEK_CELLS = {len(scan_registers)};",
             "logic peeked [PEEK_CELLS];",
             "",
             "task automatic peek_cells();"]
    for index, name in enumerate(scan_registers):
        lines.append(f"  peeked[{index}] = dut.\\{name} .Q;")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def build_model(netlist_path, instances, scan_registers, cache, liberty, threads, timeout):
    staging = cache / "staging"
    if staging.exists():
        shutil.rmtree(staging)
    make_models(instances, staging, liberty, timeout)
    write_peek(scan_registers, staging / "scan_sim_peek.svh")
    sources = [ROOT / "tb/scan_sim_tb.sv", ROOT / "tb/scan_sim_cells.v",
               staging / "cells_liberty.v", staging / "sram_stubs.v", netlist_path]
    digest = hashlib.sha256()
    for path in sources + [staging / "scan_sim_peek.svh"]:
        digest.update(Path(path).read_bytes())
    model_dir = cache / digest.hexdigest()[:16]
    binary = model_dir / "obj" / "scan_sim_tb"
    if binary.exists():
        shutil.rmtree(staging)
        os.utime(model_dir)
        return binary, 0.0
    if model_dir.exists():
        shutil.rmtree(model_dir)
    staging.rename(model_dir)
    sources = [str(model_dir / Path(path).name) if Path(path).parent == staging else str(path) for path in sources]

    start = time.time()
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_sim_tb", "-I" + str(model_dir),
               "-Mdir", str(model_dir / "obj"), "-o", "scan_sim_tb"] + sources
    run(command, model_dir / "verilator.log", timeout)
    if not binary.exists():
        fail(f"verilator left no binary in {model_dir / 'obj'}")

    # Only the binary is kept, and only for the last few netlists
    for item in (model_dir / "obj").iterdir():
        if item != binary:
            if item.is_dir():
                shutil.rmtree(item)
            else:
                item.unlink()
    older = sorted((path for path in cache.iterdir() if path.is_dir()), key=lambda path: path.stat().st_mtime)
    for path in older[:-KEPT_MODELS]:
        shutil.rmtree(path)
    return binary, time.time() - start


# TEST DATA
# The loads place each bit by the offsets traced here, and the flush is
# judged at the chain file's cycle counts, so a wrong count shows there.
def write_data(chains, scan_registers, path, seed, period_ns, input_ns):
    generator = random.Random(seed)
    count = len(chains)
    cells = max(chain["length"] for chain in chains)
    offsets = [shift_offsets(chain, period_ns, input_ns) for chain in chains]
    shift_cycles = [chain["cycles"] for chain in chains]
    longest = max(shift_cycles + [chain_offsets[-1] for chain_offsets in offsets])
    flush_steps = 2 * longest + FLUSH_MARGIN
    load_steps = longest + 1

    # Patterns: the position number in binary, one bit per load and
    # scrambled per chain, reads each cell's position back by name. The
    # last load is all ones, so that every reset register is seen to fall.
    code_bits = cells.bit_length()
    scramble = [generator.getrandbits(code_bits) for _ in chains]
    patterns = []
    for bit in range(code_bits):
        patterns.append([[((position ^ scramble[index]) >> bit) & 1 for position in range(1, chain["length"] + 1)]
                         for index, chain in enumerate(chains)])
    patterns.append([[1] * chain["length"] for chain in chains])
    after_capture = [[0 if has_async_reset(name) else value
                      for (name, _), value in zip(chain["cells"], patterns[-1][index])]
                     for index, chain in enumerate(chains)]
    states = patterns + [after_capture]
    loads = len(patterns)

    flush = [sum(generator.getrandbits(1) << index for index in range(count)) for _ in range(flush_steps)]
    load_streams = []
    for pattern in patterns:
        stream = [0] * load_steps
        for index in range(count):
            for position, offset in enumerate(offsets[index]):
                stream[load_steps - 1 - offset] |= pattern[index][position] << index
        load_streams.extend(stream)

    expected = []
    for state in states:
        expected.append(0)
        for position in range(cells):
            expected.append(sum(state[index][position] << index
                                for index in range(count) if position < chains[index]["length"]))

    peek_of = {name: index for index, name in enumerate(scan_registers)}
    peek = []
    for chain in chains:
        peek.append(0)
        peek.extend(peek_of[name] for name, _ in chain["cells"])
        peek.extend([0] * (cells - chain["length"]))

    values = [count, cells, flush_steps, load_steps, loads]
    for chain, cycles in zip(chains, shift_cycles):
        values += [chain["length"], cycles]
    values += flush + load_streams + expected + peek
    path.write_text("\n".join(f"{value:x}" for value in values) + "\n")
    reset_count = sum(1 for chain in chains for name, _ in chain["cells"] if has_async_reset(name))
    return shift_cycles, loads, reset_count, flush_steps + (loads + 1) * load_steps


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the final netlist")
    parser.add_argument("--netlist", default="build/regent_sfe/views/regent_sfe.v")
    parser.add_argument("--chains", default="build/regent_sfe/views/regent_sfe_scan.txt")
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--models", default="build/scan_sim/models")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    netlist = (ROOT / args.netlist).resolve()
    chain_file = (ROOT / args.chains).resolve()
    work = (ROOT / args.work).resolve()
    for path in (netlist, chain_file, Path(args.liberty)):
        if not path.exists():
            fail(f"missing {path}")
    work.mkdir(parents=True, exist_ok=True)

    # The flow may rewrite its outputs while this runs, so both are copied first
    shutil.copyfile(netlist, work / "input_netlist.v")
    shutil.copyfile(chain_file, work / "input_chains.txt")
    netlist = work / "input_netlist.v"
    chain_file = work / "input_chains.txt"

    protocol, chains = read_chains(chain_file)
    period_ns, input_ns = check_protocol(protocol)
    module = re.search(r"^module\s+(\w+)", netlist.read_text(), re.M)
    if not module or protocol["design"] != [module.group(1)]:
        fail(f"the chain file is for {' '.join(protocol['design'])}, the netlist for {module.group(1) if module else 'nothing'}")
    instances, order = read_netlist(netlist)
    scan_registers, unscanned = check_netlist(chains, instances, order)
    shift_cycles, loads, reset_count, tck_cycles = write_data(chains, scan_registers, work / "scan_sim_data.txt",
                                                              args.seed, period_ns, input_ns)
    flops = sum(chain["length"] for chain in chains)
    print(f"{NAME}: {len(chains)} chains, {flops} registers on them, {unscanned} off them, "
          f"{reset_count} with an asynchronous reset, shift cycles {shift_cycles}")

    binary, build_time = build_model(netlist, instances, scan_registers, (ROOT / args.models).resolve(),
                                     args.liberty, args.threads, args.build_timeout)
    print(f"{NAME}: model {binary} (built in {build_time:.0f} s)" if build_time else f"{NAME}: model {binary} (cached)")

    log_path = work / "scan_sim.log"
    run_start = time.time()
    run([str(binary), f"+data={work / 'scan_sim_data.txt'}", "+verilator+rand+reset+2",
         f"+verilator+seed+{args.seed}"], log_path, args.run_timeout)
    run_time = time.time() - run_start
    output = log_path.read_text(errors="replace")
    print(output, end="")

    # VERDICT
    if re.search(r"^(ERROR|%Error|%Warning)", output, re.M):
        fail(f"the testbench reported an error (log {log_path})")
    flush_lines = re.findall(r"^FLUSH chain (\d+) cells (\d+) shift_cycles (\d+) measured (-?\d+) mismatches (\d+)$",
                             output, re.M)
    load_lines = re.findall(r"^LOAD (\d+) mismatches (\d+)$", output, re.M)
    capture = re.search(r"^CAPTURE reset_cells (\d+) mismatches (\d+)$", output, re.M)
    unload = re.search(r"^UNLOAD mismatches (\d+)$", output, re.M)
    result = re.search(r"^RESULT chains (\d+) cells (\d+) mismatches (\d+)$", output, re.M)
    if len(flush_lines) != len(chains) or len(load_lines) != loads or not (capture and unload and result):
        fail(f"the testbench output is incomplete (log {log_path})")
    if int(capture.group(1)) != reset_count:
        fail(f"the testbench counted {capture.group(1)} reset registers, the chain file {reset_count}")
    if int(result.group(2)) != flops:
        fail(f"the testbench shifted {result.group(2)} registers, the chain file lists {flops}")
    mismatches = int(result.group(3))
    for chain, position in re.findall(r"^MISMATCH .* chain (\d+) position (\d+) holds", output, re.M)[:10]:
        print(f"{NAME}: chain {chain} position {position} is {chains[int(chain)]['cells'][int(position) - 1][0]} in the chain file")
    figures = (f"chains {len(chains)}, flops shifted {flops}, mismatches {mismatches} "
               f"(flush, {loads} loads read back by name, reset capture of {reset_count} registers; "
               f"{tck_cycles} TCK cycles, run {run_time:.0f} s, total {time.time() - start:.0f} s)")
    cycles_wrong = [f"chain {chain} shifts in {measured} cycles, the chain file gives {declared}"
                    for chain, _, declared, measured, count in flush_lines
                    if int(count) and int(measured) >= 0 and measured != declared]
    if mismatches:
        fail("; ".join([figures] + cycles_wrong))
    print(f"PASS {NAME} {figures}, protocol as the testbench applies it")


if __name__ == "__main__":
    main()
