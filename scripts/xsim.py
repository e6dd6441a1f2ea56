#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# Flops and latches in the kit's models change Q in the same time step as
# their clock. The clock tree in front of them is zero-delay too, so a flop a
# few buffers further down the tree takes the new value of its neighbour and
# bits are lost. A small delay on Q keeps every capture on the old value.
Q_DELAY_NS = 0.1

SEQUENTIAL_PRIMITIVE = re.compile(r"^\s*ihp_(dff|latch)\w*\s*\(", re.M)
Q_BUFFER = re.compile(r"^(\s*)buf\s*\(\s*(Q|Q_N)\s*,", re.M)


def fail(message):
    print(f"FAIL xsim {message}")
    sys.exit(1)


def expected_idcode(source_root, given):
    """The IDCODE that the bench expects: given, or design.json's bench define."""
    if given:
        value = given
    else:
        path = source_root / "design.json"
        try:
            value = json.loads(path.read_text())["bench"]["defines"]["EXPECTED_IDCODE"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"no bench define EXPECTED_IDCODE in {path}: {error}")
    if not re.fullmatch(r"32'h[0-9A-Fa-f_]{8,}", value):
        fail(f"EXPECTED_IDCODE {value!r} is not a 32-bit hexadecimal literal")
    return value


def kit_paths():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    library = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    return library / "sg13g2_stdcell" / "verilog", library / "sg13g2_sram" / "verilog"


def write_cell_models(cell_dir, work):
    source = (cell_dir / "sg13g2_stdcell.v").read_text()
    modules = re.split(r"(?=^module\s)", source, flags=re.M)
    cells = 0
    for index, module in enumerate(modules):
        if not SEQUENTIAL_PRIMITIVE.search(module):
            continue
        name = re.match(r"module\s+(\w+)", module).group(1)
        changed, count = Q_BUFFER.subn(rf"\1buf #({Q_DELAY_NS}) (\2,", module)
        gate_output = re.search(r"^\s*output\s+GCLK\s*;", module, re.M)
        if count == 0 and not gate_output:
            fail(f"no Q buffer found in sequential cell model {name}")
        modules[index] = changed
        cells += count > 0
    if cells == 0:
        fail("no flop output found in the cell models")
    target = work / "sg13g2_stdcell_qdelay.v"
    target.write_text("".join(modules))
    return target, cells


def memory_models(netlist_text, sram_dir):
    names = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
    files = []
    for name in names:
        path = sram_dir / f"{name}.v"
        if not path.is_file():
            fail(f"no kit model for macro {name}")
        files.append(path)
    behaviour = sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    if not behaviour.is_file():
        fail(f"missing {behaviour}")
    return names, files + [behaviour]


def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus simulation of the final netlist from reset")
    parser.add_argument("netlist", nargs="?", default="build/regent_sfe/8_final.v")
    parser.add_argument("--work", default="build/xsim/run")
    parser.add_argument("--cycles", type=int, default=600, help="core_clk cycles from time 0")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each of compile and run")
    parser.add_argument("--source-root", default=os.environ.get("SFE_SOURCE_ROOT", "."),
                        help="folder that holds tb/, relative to the repository root (default: the repository "
                             "root, or SFE_SOURCE_ROOT when set)")
    parser.add_argument("--expected-idcode",
                        help="IDCODE that the bench expects, as 32'hXXXXXXXX (default: the bench define "
                             "EXPECTED_IDCODE of design.json in the source root); a bad case gives another")
    arguments = parser.parse_args()

    # INPUTS
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} not found")
    netlist_text = netlist.read_text()
    if not re.search(r"^module\s+regent_sfe\b", netlist_text, re.M):
        fail(f"{netlist} has no module regent_sfe")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not on PATH")
    cell_dir, sram_dir = kit_paths()
    testbench = REPOSITORY / arguments.source_root / "tb" / "xsim_tb.sv"
    for path in (cell_dir / "sg13g2_stdcell.v", cell_dir / "sg13g2_udp.v", testbench):
        if not path.is_file():
            fail(f"missing {path}")

    # RUN-TIME MODELS
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("xsim.vvp", "compile.log", "run.log"):
        (work / stale).unlink(missing_ok=True)
    cell_models, cells = write_cell_models(cell_dir, work)
    macro_names, macro_files = memory_models(netlist_text, sram_dir)
    print(f"xsim: netlist {netlist}, testbench {testbench}, outputs of {cells} flop and latch models delayed by "
          f"{Q_DELAY_NS} ns, macros {' '.join(macro_names)}")

    # COMPILE
    # FUNCTIONAL selects the memories' behavioural branch, because the timed
    # branch takes its clock and inputs from timing-check outputs.
    image = work / "xsim.vvp"
    idcode = expected_idcode(REPOSITORY / arguments.source_root, arguments.expected_idcode)
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DEXPECTED_IDCODE={idcode}", "-s", "xsim_tb", "-o", str(image), str(testbench),
                       str(netlist), str(cell_models), str(cell_dir / "sg13g2_udp.v")]
    compile_command += [str(path) for path in macro_files]
    status, seconds = run(compile_command, work / "compile.log", arguments.timeout)
    if status != 0 or not image.is_file():
        fail(f"iverilog exited with {status}, see {work / 'compile.log'}")
    print(f"xsim: compiled in {seconds:.0f} s")

    # SIMULATE
    status, seconds = run(["vvp", "-n", str(image), f"+cycles={arguments.cycles}"], work / "run.log",
                          arguments.timeout)
    log_lines = (work / "run.log").read_text().splitlines()
    for line in log_lines:
        if line.startswith("xsim:"):
            print(line)
    print(f"xsim: simulated in {seconds:.0f} s, log {work / 'run.log'}")
    if status != 0:
        fail(f"vvp exited with {status}, see {work / 'run.log'}")

    # RESULT
    results = [line for line in log_lines if line.startswith("XSIM_RESULT ")]
    if len(results) != 1:
        fail(f"{len(results)} result lines in {work / 'run.log'}")
    match = re.match(r"XSIM_RESULT (pass|fail) outputs=(\d+) core_cycles=(\d+) bus_cycles=(\d+) tck_cycles=(\d+) "
                     r"samples=(\d+) unknown=(\d+) function_failures=(\d+) first_x=(.*)$", results[0])
    if not match:
        fail(f"unparsed result line: {results[0]}")
    verdict, outputs, core_cycles, bus_cycles, tck_cycles, samples, unknown, failures, first_x = match.groups()
    figure = (f"{outputs} output bits checked, {core_cycles} core / {bus_cycles} bus / {tck_cycles} tck cycles, "
              f"{unknown} unknown of {samples} output samples, {failures} function failures, first X {first_x}")
    if verdict != "pass" or int(unknown) != 0 or int(failures) != 0 or int(core_cycles) < arguments.cycles:
        fail(figure)
    print(f"PASS xsim {figure}")


if __name__ == "__main__":
    main()
