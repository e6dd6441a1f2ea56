#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

MODES = ["func", "shift", "capture", "bist"]


def finish(verdict, message):
    print(f"{verdict} clock_slew {message}")
    sys.exit(0 if verdict == "PASS" else 1)


# CLOCK TRANSITION LIMITS
# A set_max_transition without -data_path limits clock pins too. Its object
# list is not resolved: the smallest value is applied to every clock pin.
def clock_limits(files):
    limits = []
    for path in files:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0]
            if "set_max_transition" not in code:
                continue
            words = code.split()
            if "-data_path" in words:
                continue
            values = [word for word in words[words.index("set_max_transition") + 1:]
                      if re.fullmatch(r"[\d.]+(e-?\d+)?", word)]
            if len(values) != 1:
                raise ValueError(f"{path}:{number}: set_max_transition not understood: {code.strip()}")
            limits.append((float(values[0]), f"{path}:{number}"))
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/regent_sfe/8_final.odb")
    parser.add_argument("--spef", default="build/regent_sfe/8_final_slow.spef")
    parser.add_argument("--sdc", default="flow/constraints/regent_sfe.sdc")
    parser.add_argument("--constraints", default="flow/constraints")
    parser.add_argument("--out", default="build/phys_checks/clock_slew")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.constraints, "*.sdc")))
    if not files:
        finish("FAIL", f"no SDC in {args.constraints}")
    try:
        limits = clock_limits(files)
    except (OSError, ValueError) as error:
        finish("FAIL", str(error))
    for path in (args.odb, args.spef):
        if not os.path.isfile(path):
            finish("FAIL", f"cannot read {path}")
    if limits:
        limit, where = min(limits)
        print(f"clock transition limit {limit:g} ns ({where})")
    else:
        limit = None
        print(f"no clock transition limit: no set_max_transition in {', '.join(files)}")

    # MEASUREMENT
    # The four modes run side by side, one thread each.
    os.makedirs(args.out, exist_ok=True)
    sessions = {}
    for mode in MODES:
        table = os.path.join(args.out, f"{mode}.tsv")
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ, SIGNOFF_MODE=mode, CLOCK_SLEW_DB=args.odb, CLOCK_SLEW_SPEF=args.spef,
                           CLOCK_SLEW_SDC=args.sdc, CLOCK_SLEW_OUT=table)
        log = open(os.path.join(args.out, f"{mode}.log"), "w")
        sessions[mode] = (subprocess.Popen(
            ["openroad", "-no_init", "-exit", "-threads", str(args.threads), "scripts/clock_slew_mode.tcl"],
            stdout=log, stderr=subprocess.STDOUT, env=environment), log, table)
    rows = []
    for mode, (process, log, table) in sessions.items():
        try:
            code = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            finish("FAIL", f"mode {mode} did not finish in 30 minutes, see {log.name}")
        log.close()
        if code != 0 or not os.path.isfile(table):
            finish("FAIL", f"mode {mode} stopped (exit {code}), see {log.name}")
        with open(table) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    finish("FAIL", f"{table}: line not understood: {line.strip()}")
                rows.append((fields[0], fields[1], int(fields[2]), int(fields[3]), float(fields[4]), fields[5]))
    if len(rows) != 2 * len(MODES):
        finish("FAIL", f"{len(rows)} mode and corner results, expected {2 * len(MODES)}")

    # REPORT
    print(f"database {args.odb}, parasitics {args.spef}")
    print(f"{'mode':8s} {'corner':6s} {'pins':>6s} {'worst ns':>9s}  pin")
    over = []
    for mode, corner, pins, _measured, worst, pin in rows:
        print(f"{mode:8s} {corner:6s} {pins:6d} {worst:9.4f}  {pin}")
        if limit is not None and worst > limit:
            over.append(f"{mode} {corner} {worst:.3f} ns at {pin}")
    mode, corner, _pins, _measured, worst, pin = max(rows, key=lambda row: row[4])
    if limit is None:
        finish("PASS", f"nothing to judge: the constraints set no clock transition limit; "
                       f"worst clock slew {worst:.3f} ns ({mode}, {corner}), for information")
    if over:
        for item in over:
            print(f"  over: {item}")
        finish("FAIL", f"worst clock slew {worst:.3f} ns ({mode}, {corner}) over the limit of {limit:g} ns")
    finish("PASS", f"worst clock slew {worst:.3f} ns ({mode}, {corner}) within the limit of {limit:g} ns")


if __name__ == "__main__":
    main()
