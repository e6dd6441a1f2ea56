#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# MACROS IN BIST_STATUS ORDER
MACROS = (
    [(f"u_ref{lane}", 512, 16) for lane in range(8)]
    + [(name, 64, 64) for name in ("u_gram_a0", "u_gram_a1", "u_gram_b0", "u_gram_b1")]
    + [("u_spec0", 256, 16), ("u_spec1", 256, 16)]
)
MACRO_INDEX = {name: index for index, (name, _, _) in enumerate(MACROS)}
BACKGROUNDS = {16: 5, 64: 7}
STATUS_BITS = 141
ADDRESS_FIELD = 9
CYCLE_LIMIT = 50000

TESTBENCH = [
    "tb/bist_sim_pkg.sv",
    "tb/bist_sim_tb.sv",
    "tb/bist_sim_sram_core.sv",
    "tb/bist_sim_sram_512x16.sv",
    "tb/bist_sim_sram_64x64.sv",
    "tb/bist_sim_sram_256x16.sv",
    "tb/bist_sim_cells.sv",
]
HAND_CELLS = {"sg13g2_slgcp_1", "sg13g2_dllrq_1"}


class CheckError(Exception):
    pass


def expected_idcode(source_root, given):
    """The IDCODE that the bench expects: given, or design.json's bench define."""
    if given:
        value = given
    else:
        path = source_root / "design.json"
        try:
            value = json.loads(path.read_text())["bench"]["defines"]["EXPECTED_IDCODE"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError(f"no bench define EXPECTED_IDCODE in {path}: {error}")
    if not re.fullmatch(r"32'h[0-9A-Fa-f_]{8,}", value):
        raise CheckError(f"EXPECTED_IDCODE {value!r} is not a 32-bit hexadecimal literal")
    return value


def macro_size(name):
    index = MACRO_INDEX.get(name)
    if index is None:
        raise CheckError(f"unknown macro {name}")
    return MACROS[index][1], MACROS[index][2]


# MARCH C- REFERENCE
# The faults behave as in tb/bist_sim_sram_core.sv. The result is the address of the first failing read.
def background_word(index, width):
    if index == 0:
        return 0
    return sum(1 << bit for bit in range(width) if (bit >> (index - 1)) & 1)


def first_failing_address(words, width, faults):
    full = (1 << width) - 1
    memory = [0] * words
    stuck = {}
    alias = {}
    unselected = set()
    for fault in faults:
        if fault["kind"] == "stuck":
            stuck[fault["address"]] = (fault["bit"], fault["value"])
        elif fault["kind"] == "alias":
            alias[fault["address"]] = fault["target"]
        elif fault["kind"] == "unselected":
            unselected.add(fault["address"])

    def stored(word, value):
        if word in stuck:
            bit, level = stuck[word]
            value = (value & ~(1 << bit)) | (level << bit)
        return value

    def read(word):
        if word in unselected:
            return 0
        value = stored(word, memory[word])
        if word in alias:
            value &= stored(alias[word], memory[alias[word]])
        return value

    def write(word, value):
        if word in unselected:
            return
        memory[word] = stored(word, value)
        if word in alias:
            memory[alias[word]] = stored(alias[word], value)

    up = range(words)
    down = range(words - 1, -1, -1)
    for background in range(BACKGROUNDS[width]):
        data = background_word(background, width)
        inverse = data ^ full
        for word in up:
            write(word, data)
        elements = [(up, data, inverse), (up, inverse, data), (down, data, inverse), (down, inverse, data), (up, data, None)]
        for order, expected, written in elements:
            for word in order:
                if read(word) != expected:
                    return word
                if written is not None:
                    write(word, written)
    return None


# CASES
def check_fault(fault):
    words, width = macro_size(fault["macro"])
    addresses = [fault["address"]] + ([fault["target"]] if fault["kind"] == "alias" else [])
    if fault["kind"] not in ("stuck", "alias", "unselected"):
        raise CheckError(f"unknown fault kind {fault['kind']}")
    if any(not 0 <= address < words for address in addresses):
        raise CheckError(f"fault address outside {fault['macro']}")
    if fault["kind"] == "stuck" and (not 0 <= fault["bit"] < width or fault["value"] not in (0, 1)):
        raise CheckError(f"stuck-at bit or value outside {fault['macro']}")


def load_cases(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    runs = []
    for run in table.get("run", []):
        runs.append({"name": run["name"], "fault": run.get("fault", []), "expect": run.get("expect", [])})

    # One stuck-at per macro reads every fail bit and address field. The addresses alternate
    # between 0101... and 1010... so that a swapped or stuck address bit shows.
    if table.get("sweep", False):
        for index, (name, words, width) in enumerate(MACROS):
            pattern = 0x155 if index % 2 == 0 else 0x0AA
            fault = {"kind": "stuck", "macro": name, "address": pattern & (words - 1), "bit": (3 * index) % width, "value": 1}
            runs.append({"name": f"sweep_{name}", "fault": [fault], "expect": [{"macro": name, "address": fault["address"]}]})
    if not runs:
        raise CheckError(f"no runs in {path}")
    return runs


def predicted_reports(run):
    reports = {}
    for name, words, width in MACROS:
        faults = [fault for fault in run["fault"] if fault["macro"] == name]
        if faults:
            address = first_failing_address(words, width, faults)
            if address is not None:
                reports[name] = address
    return reports


# CELL MODELS
def make_cell_models(work, netlist):
    liberty = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        raise CheckError(f"Liberty not found: {liberty}")
    models = work / "cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; delete {' '.join(sorted(HAND_CELLS))}; write_verilog -noattr {models}"
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=work, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        raise CheckError(f"yosys could not write the cell models: {result.stderr.strip()[-300:]}")

    # Every cell of the netlist needs a model
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M)) | HAND_CELLS
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s+\S", netlist.read_text(), re.M))
    missing = sorted(used - defined)
    if missing:
        raise CheckError(f"no model for cells {', '.join(missing)}")
    return models


# BUILD
def build(netlist, work, jobs, source_root, idcode):
    if shutil.which("verilator") is None or shutil.which("yosys") is None:
        raise CheckError("verilator or yosys not found")
    work.mkdir(parents=True, exist_ok=True)

    # The flow can replace the netlist while the model builds, so the run takes a copy
    copy = work / "netlist.v"
    if netlist != copy:
        shutil.copyfile(netlist, copy)
    netlist = copy
    models = make_cell_models(work, netlist)
    sources = [source_root / name for name in TESTBENCH] + [models, netlist]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing {source}")

    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--Mdir", str(work / "obj"), "-o", "bist_sim",
        "--top-module", "bist_sim_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--x-initial", "unique", "--x-assign", "unique", f"-DEXPECTED_IDCODE={idcode}",
    ] + [str(source) for source in sources]

    # Rebuild only when a source or the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    stamp = work / "build.sha256"
    binary = work / "obj" / "bist_sim"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"BUILD reused {binary}")
        return binary, 0.0

    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    seconds = time.monotonic() - start
    if result.returncode != 0 or not binary.is_file():
        raise CheckError(f"verilator failed, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"BUILD {binary} in {seconds:.0f} s")
    return binary, seconds


# RUN
def plusargs(faults):
    arguments = []
    for fault in faults:
        kind = fault["kind"]
        arguments += [f"+{kind}_macro={fault['macro']}", f"+{kind}_address={fault['address']}"]
        if kind == "stuck":
            arguments += [f"+stuck_bit={fault['bit']}", f"+stuck_value={fault['value']}"]
        if kind == "alias":
            arguments += [f"+alias_target={fault['target']}"]
    return arguments


def decode_status(bits):
    if len(bits) != STATUS_BITS or set(bits) - {"0", "1"}:
        raise CheckError(f"BIST_STATUS read has {len(bits)} bits: {bits}")
    done = bits[0] == "1"
    fails = {}
    for index, (name, _, _) in enumerate(MACROS):
        field = bits[15 + ADDRESS_FIELD * index: 15 + ADDRESS_FIELD * (index + 1)]
        address = int(field[::-1], 2)
        if bits[1 + index] == "1" or address != 0:
            fails[name] = (bits[1 + index] == "1", address)
    return done, fails


def run_case(binary, run, work, seed):
    kinds = [fault["kind"] for fault in run["fault"]]
    if len(set(kinds)) != len(kinds):
        raise CheckError(f"{run['name']}: one fault of each kind per run")
    for fault in run["fault"]:
        check_fault(fault)
    expected = {report["macro"]: report["address"] for report in run["expect"]}
    problems = []
    predicted = predicted_reports(run)
    if predicted != expected:
        problems.append(f"expected reports {expected} differ from the March C- prediction {predicted}")

    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + plusargs(run["fault"])
    log = work / f"{run['name']}.log"
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{run['name']}: simulation timed out after 600 s")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0:
        problems.append(f"simulation exit code {result.returncode}")

    problems += [line for line in lines if line.startswith(("ERROR", "%Error"))][:5]
    armed = [line for line in lines if line.startswith("FAULT ")]
    if len(armed) != len(run["fault"]):
        problems.append(f"{len(armed)} faults armed of {len(run['fault'])}")

    # Every macro must have run the whole march and changed A_BIST_EN once up and once down
    sram = {}
    for line in [line for line in lines if line.startswith("SRAM ")]:
        match = re.match(r"SRAM (\w+) words (\d+) width (\d+) bist_reads (\d+) bist_writes (\d+) function_accesses (\d+) enable_changes (\d+) window_errors (\d+)$", line)
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        sram[match.group(1)] = [int(value) for value in match.groups()[1:]]
    for name, words, width in MACROS:
        operations = 5 * words * BACKGROUNDS[width]
        if name not in sram:
            problems.append(f"no SRAM model summary for {name}")
            continue
        _, _, reads, writes, function, changes, window = sram[name]
        if (reads, writes, function, changes, window) != (operations, operations, 0, 2, 0):
            problems.append(f"{name} made {reads} reads, {writes} writes, {function} functional accesses, "
                            f"{changes} A_BIST_EN changes, {window} quiet-window errors (expected {operations}, {operations}, 0, 2, 0)")

    status = [line.split()[1] for line in lines if line.startswith("STATUS ") and len(line.split()) == 2]
    cycles = [line for line in lines if line.startswith("CYCLES ")]
    if not status or not cycles:
        problems.append("no BIST_STATUS read or cycle count in the log")
        return problems, None, {}
    match = re.match(r"CYCLES request_to_capture (\d+) load_to_read (\d+)$", cycles[-1])
    if not match:
        problems.append(f"unparsed line: {cycles[-1]}")
        return problems, None, {}
    request_to_capture, load_to_read = int(match.group(1)), int(match.group(2))
    if load_to_read > CYCLE_LIMIT:
        problems.append(f"{load_to_read} core cycles from loading BIST_CTRL to the end of the read, limit {CYCLE_LIMIT}")

    done, fails = decode_status(status[-1])
    if not done:
        problems.append("done is 0")
    reported = {}
    for name, (fail, address) in fails.items():
        if not fail:
            problems.append(f"{name} has address {address} without its fail bit")
        else:
            reported[name] = address
    if reported != expected:
        problems.append(f"TAP reports {reported or 'no fail'}, expected {expected or 'no fail'}")
    return problems, (request_to_capture, load_to_read), reported


def describe(reported):
    if not reported:
        return "no fail"
    return ", ".join(f"{name} address {address}" for name, address in reported.items())


def main():
    parser = argparse.ArgumentParser(description="Netlist memory BIST simulation through the TAP")
    parser.add_argument("netlist", nargs="?", default="build/regent_sfe/8_final.v")
    parser.add_argument("--cases", default="tests/cases/bist_sim/signoff.toml")
    parser.add_argument("--work", default="build/bist_sim/run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--source-root", default=os.environ.get("SFE_SOURCE_ROOT", "."),
                        help="folder that holds tb/ and tests/cases/, relative to the repository root "
                             "(default: the repository root, or SFE_SOURCE_ROOT when set)")
    parser.add_argument("--expected-idcode",
                        help="IDCODE that the bench expects, as 32'hXXXXXXXX (default: the bench define "
                             "EXPECTED_IDCODE of design.json in the source root); a bad case gives another")
    arguments = parser.parse_args()

    # The netlist and the work folder stay relative to the repository, the testbench and cases to the sources
    netlist = (ROOT / arguments.netlist).resolve()
    work = (ROOT / arguments.work).resolve()
    source_root = (ROOT / arguments.source_root).resolve()
    try:
        if not netlist.is_file():
            raise CheckError(f"netlist not found: {netlist}")
        runs = load_cases(source_root / arguments.cases)
        idcode = expected_idcode(source_root, arguments.expected_idcode)
        binary, build_seconds = build(netlist, work, arguments.jobs, source_root, idcode)

        failures = []
        summary = []
        longest = 0
        start = time.monotonic()
        for run in runs:
            problems, figures, reported = run_case(binary, run, work, arguments.seed)
            if figures:
                longest = max(longest, figures[1])
                print(f"RUN {run['name']}: {describe(reported)}, BIST_CTRL update to BIST_STATUS capture "
                      f"{figures[0]} core cycles, load to end of read {figures[1]}")
            for problem in problems:
                print(f"RUN {run['name']}: {problem}")
            if problems:
                failures.append(run["name"])
            if not run["name"].startswith("sweep_"):
                cycles = figures[0] if figures else "none"
                summary.append(f"{run['name']} {describe(reported)} in {cycles} cycles")
        sweep = sum(1 for run in runs if run["name"].startswith("sweep_"))
        if sweep:
            failed = sum(1 for name in failures if name.startswith("sweep_"))
            summary.append(f"sweep {sweep - failed} of {sweep} macros")
        print(f"TIME build {build_seconds:.0f} s, {len(runs)} runs {time.monotonic() - start:.0f} s")
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL bist_sim {error}")
        return 1

    figure = f"{'; '.join(summary)}; longest load to read {longest} of {CYCLE_LIMIT} core cycles"
    if failures:
        print(f"FAIL bist_sim {len(failures)} of {len(runs)} runs failed ({', '.join(failures)}); {figure}")
        return 1
    print(f"PASS bist_sim {len(runs)} runs; {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
