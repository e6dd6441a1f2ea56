#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORE_PERIOD = 8.333
TOLERANCE_NS = 0.001
BIST_RUN = ("test=bist_power", "seed=8")
FITTING_RUN = ("test=workload", "seed=1")
FITTING_CAP = 96
MACROS = 14


def finish(verdict, message):
    print(f"{verdict} power_windows {message}")
    sys.exit(0 if verdict == "PASS" else 1)


# PER-PIXEL ACCESSES
# From the pixel schedule of the specification: correlation and
# reconstruction each read every reference bank and the busy spectrum
# buffer 512 times, the other buffer takes the next spectrum's 256 writes,
# and each of the cap + 1 issued iterations reads both Gram macros of the
# pixel's set 32 times.
def pixel_accesses(cap):
    return {"cycles": 1089 + 44 * cap, "reference": 2 * 512, "gram": 32 * (cap + 1), "spectrum": 2 * 512 + 256}


def run(command, log, cwd=ROOT, timeout=1800):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            finish("FAIL", f"{command[0]} did not finish: {error}")
    if status != 0:
        finish("FAIL", f"{command[0]} stopped with exit {status}, see {log}")


# SIMULATION
# The testbench as sign-off runs it, on the RTL, with probes bound into the
# SRAM wrappers and the top level
def simulate(work):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = ["tb/sram_fault_models.sv", "scripts/power_window_probe.sv", *design["files"],
               *design["bench"]["files"]]
    # The bench's defines, as sign-off passes them (EXPECTED_IDCODE among them)
    defines = [f"-D{name}={value}" for name, value in design["bench"].get("defines", {}).items()]
    os.makedirs(work, exist_ok=True)
    run(["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir", f"{work}/obj",
         "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
         "--x-initial", "unique", "--x-assign", "unique", "-Itb", "-Irtl", "-I.", *defines, *sources],
        f"{work}/verilate.log")
    run(["make", "-s", "-C", f"{work}/obj", "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
        f"{work}/build.log")
    logs = {}
    for name, (test, seed) in {"bist": BIST_RUN, "fitting": FITTING_RUN}.items():
        logs[name] = f"{work}/{name}.log"
        run([f"{work}/obj/bench", "+verilator+seed+1", f"+{test}", f"+{seed}", f"+period_ns={CORE_PERIOD}"],
            logs[name], timeout=600)
        with open(logs[name]) as handle:
            if "BENCH PASS" not in handle.read():
                finish("FAIL", f"{test} {seed} did not pass, see {logs[name]}")
    return logs


# PROBE LINES
# A macro line gives the rising edge and the enables sampled there
# (A_MEN, A_WEN, A_BIST_EN, A_BIST_MEN), and holds until the next line.
def read_probes(log):
    macros = defaultdict(list)
    results = []
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("PROBE"):
                continue
            fields = line.split()
            if fields[1] == "macro" and len(fields) == 5 and re.fullmatch(r"[01]{4}", fields[4]):
                name = fields[2].split(".")[-2]
                macros[name].append((float(fields[3]), fields[4]))
            elif fields[1] == "result" and len(fields) == 3:
                results.append(float(fields[2]))
            else:
                raise ValueError(f"{log} line {number} not understood: {line.strip()}")
    if len(macros) != MACROS:
        raise ValueError(f"{log}: probes of {len(macros)} macros, expected {MACROS}")
    return macros, results


def edges(events, bit):
    """Rising edges at which the enable was sampled high, as (first, last) runs."""
    runs = []
    for index, (time, state) in enumerate(events):
        if state[bit] == "1":
            following = events[index + 1][0] if index + 1 < len(events) else None
            if following is None:
                raise ValueError("an enable is still high at the end of the run")
            runs.append((time, following - CORE_PERIOD))
    return runs


def count(runs, start, end):
    """Edges of the runs in (start, end]."""
    total = 0
    for first, last in runs:
        low = max(first, start + TOLERANCE_NS)
        high = min(last, end + TOLERANCE_NS)
        if high >= low:
            total += math.floor((high - first) / CORE_PERIOD + 1e-6) - math.ceil((low - first) / CORE_PERIOD - 1e-6) + 1
    return total


# BIST WINDOW
# From the edge at which A_BIST_EN rises on the last of the 14 macros to the
# last BIST access of the first macro whose March C- ends
def bist_window(log):
    macros, _ = read_probes(log)
    rises = {name: edges(events, 2)[0][0] - CORE_PERIOD for name, events in macros.items()}
    ends = {name: edges(events, 3)[-1][1] for name, events in macros.items()}
    start = max(rises.values())
    end = min(ends.values())
    first_done = sorted(name for name, time in ends.items() if abs(time - end) < TOLERANCE_NS)
    cycles = round((end - start) / CORE_PERIOD)
    print(f"BIST run {' '.join(BIST_RUN)}: A_BIST_EN rises at {start:.3f} ns on the last macro, "
          f"{', '.join(first_done)} take their last BIST access at {end:.3f} ns")
    for name in sorted(macros):
        accesses = count(edges(macros[name], 3), start, end)
        print(f"  {name:10s} {accesses:6d} BIST accesses in {cycles} cycles")
    return start, end


# FITTING WINDOW
# Result packets of the 96-iteration pass, from the first one on, for as
# long as every pixel interval has the schedule's length and accesses and
# no reference is written
def fitting_window(log):
    macros, results = read_probes(log)
    pixel = pixel_accesses(FITTING_CAP)
    accesses = {name: edges(events, 0) for name, events in macros.items()}
    writes = {name: edges(events, 1) for name, events in macros.items()}
    end_index = 0
    for index in range(1, len(results)):
        start, end = results[index - 1], results[index]
        cycles = round((end - start) / CORE_PERIOD)
        got = {name: count(runs, start, end) for name, runs in accesses.items()}
        references = {got[name] for name in got if name.startswith("u_ref")}
        grams = {got[f"u_gram_a{half}"] + got[f"u_gram_b{half}"] for half in (0, 1)}
        spectrum = got["u_spec0"] + got["u_spec1"]
        reference_writes = sum(count(runs, start, end) for name, runs in writes.items() if name.startswith("u_ref"))
        steady = (cycles == pixel["cycles"] and references == {pixel["reference"]} and grams == {pixel["gram"]}
                  and spectrum == pixel["spectrum"] and reference_writes == 0)
        print(f"  pixel interval {index:2d}: {cycles} cycles, references {sorted(references)}, Gram {sorted(grams)}, "
              f"spectrum {spectrum}, reference writes {reference_writes}{'' if steady else ', not steady'}")
        if not steady:
            break
        end_index = index
    if end_index == 0:
        raise ValueError(f"{log}: no steady pixel interval after the first result")
    start, end = results[0], results[end_index]
    print(f"fitting run {' '.join(FITTING_RUN)}: {end_index} back-to-back pixels at cap {FITTING_CAP} from result 0 "
          f"at {start:.3f} ns to result {end_index} at {end:.3f} ns, the next interval is not steady")
    return start, end


def compare(name, derived, configured):
    if configured is None:
        return f"{name}: no window configured"
    if any(abs(a - b) > TOLERANCE_NS for a, b in zip(derived, configured)):
        return f"{name}: configured {configured[0]:.3f} to {configured[1]:.3f} ns, derived {derived[0]:.3f} to {derived[1]:.3f} ns"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/power_windows")
    parser.add_argument("--config", default="signoff/regent_sfe.toml",
                        help="its [power] window must be the BIST window")
    parser.add_argument("--reuse", action="store_true", help="read the runs in --work without building them again")
    parser.add_argument("--fitting", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"),
                        help="the window that the fitting run is given, to compare")
    args = parser.parse_args()

    try:
        work = os.path.abspath(args.work)
        logs = {name: f"{work}/{name}.log" for name in ("bist", "fitting")} if args.reuse else simulate(work)
        bist = bist_window(logs["bist"])
        fitting = fitting_window(logs["fitting"])
        with open(args.config, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        finish("FAIL", str(error))

    print(f"BIST window    from_ns = {bist[0]:.3f}  to_ns = {bist[1]:.3f}  "
          f"({round((bist[1] - bist[0]) / CORE_PERIOD)} core cycles)")
    print(f"fitting window from_ns = {fitting[0]:.3f}  to_ns = {fitting[1]:.3f}  "
          f"({round((fitting[1] - fitting[0]) / CORE_PERIOD)} core cycles)")
    configured = (power["from_ns"], power["to_ns"]) if "from_ns" in power and "to_ns" in power else None
    problems = [compare(f"{args.config} [power]", bist, configured),
                compare("the fitting run", fitting, args.fitting)]
    problems = [problem for problem in problems if problem]
    if problems:
        finish("FAIL", "; ".join(problems))
    finish("PASS", f"BIST window {bist[0]:.3f} to {bist[1]:.3f} ns, fitting window {fitting[0]:.3f} to "
                   f"{fitting[1]:.3f} ns, both as configured")


if __name__ == "__main__":
    main()
