#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

# DATASHEET FIGURES
# Typical corner (tc_1d20V_25C) of each macro's datasheet in the IHP SG13G2
# SRAM library, section "Power Characteristics": Total Typical Power in uW
# per MHz of accesses, and Leakage Power in nW.
DATASHEET = {
    "RM_IHPSG13_1P_512x16_c2_bm_bist": (25.70, 99.01),
    "RM_IHPSG13_1P_64x64_c2_bm_bist": (56.80, 49.50),
    "RM_IHPSG13_1P_256x16_c2_bm_bist": (20.31, 49.50),
}
CLOCK_MHZ = 120.0
SET_LINE = re.compile(r'set "::so::activity\(([^"]+)\)" \{(\S+) (\S+)\}$')
TRAILER = "foreach {objects setter}"


def finish(verdict, message):
    print(f"{verdict} macro_power {message}")
    sys.exit(0 if verdict == "PASS" else 1)


def read_activity(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith(TRAILER):
                return pins
            found = SET_LINE.match(line.rstrip("\n"))
            if not found:
                raise ValueError(f"{path} line {number} not understood: {line.strip()[:120]}")
            pins[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    raise ValueError(f"{path} ends without the annotation loop, so it may be cut short")


def read_macros(path):
    macros = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path} line {number} not understood: {line.strip()[:120]}")
            if fields[1].startswith("RM_"):
                if fields[1] not in DATASHEET:
                    raise ValueError(f"{path} line {number}: no datasheet figure for {fields[1]}")
                macros.append((fields[0], fields[1], float(fields[5]) * 1000.0))
    if not macros:
        raise ValueError(f"{path} has no SRAM macro")
    return macros


# ACCESS RATE
# A cycle is an access when the port that A_BIST_EN selects has its memory
# enable high. With one duty per pin, the rate is the largest that the
# duties allow; it is exact here, because the sequencer holds A_MEN low for
# the whole BIST run and the collar raises A_BIST_MEN only inside it.
def access_rate(pins, instance):
    duty = {}
    for pin in ("A_CLK", "A_MEN", "A_BIST_EN", "A_BIST_MEN"):
        name = f"{instance}.{pin}"
        if name not in pins:
            raise ValueError(f"no activity for {name}")
        duty[pin] = pins[name][1]
    clock_mhz = pins[f"{instance}.A_CLK"][0] / 2e6
    if abs(clock_mhz - CLOCK_MHZ) > 0.01 * CLOCK_MHZ:
        raise ValueError(f"{instance}.A_CLK runs at {clock_mhz:.2f} MHz, not {CLOCK_MHZ:g}")
    functional = min(duty["A_MEN"], 1.0 - duty["A_BIST_EN"])
    bist = min(duty["A_BIST_MEN"], duty["A_BIST_EN"])
    return functional, bist


def datasheet_mw(cell, functional, bist):
    per_mhz, leakage_nw = DATASHEET[cell]
    return per_mhz * (functional + bist) * CLOCK_MHZ / 1000.0 + leakage_nw * 1e-6


# WINDOW
# Sign-off states the window of a run's activity in its power notes, and its
# length as workload_ns.
WINDOW_NOTE = re.compile(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)")


def read_window(run):
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    power = report["checks"]["power"]
    length = float(report["figures"]["workload_ns"])
    for note in power.get("notes", []):
        found = WINDOW_NOTE.search(note)
        if found:
            return float(found.group(1)), float(found.group(2)), length
    return None, None, length


# PHASE GUARDS
# A window holds the phase it was derived for only while the accesses that
# define that phase keep their rate, to within 8 cycles of the window. In
# the all-macro BIST phase every macro takes a BIST access each cycle; the
# lower bound of that rate is exact, since A_BIST_EN is high throughout.
# In the fitting phase each pixel of 1,089 + 44 cap cycles reads every
# reference bank 2 x 512 times, the two macros of its Gram set 32 (cap + 1)
# times each, and the spectrum buffers 2 x 512 times, with 256 writes of the
# next spectrum, so a reference reload or a starved input shows up as a
# rate off the schedule's.
MACRO_GROUPS = {
    "reference": [f"u_ref{bank}.u_macro" for bank in range(8)],
    "gram": [[f"u_gram_a{half}.u_macro", f"u_gram_b{half}.u_macro"] for half in (0, 1)],
    "spectrum": [["u_spec0.u_macro", "u_spec1.u_macro"]],
}
FITTING_CAP = 96
CYCLE_NS = 8.333


def duty(pins, instance, pin):
    name = f"{instance}.{pin}"
    if name not in pins:
        raise ValueError(f"no activity for {name}")
    return pins[name][1]


def guard(pins, phase, cycles):
    tolerance = 8.0 / cycles
    problems = []
    if phase == "bist":
        for instance in [*MACRO_GROUPS["reference"], *sum(MACRO_GROUPS["gram"], []), *MACRO_GROUPS["spectrum"][0]]:
            rate = max(0.0, duty(pins, instance, "A_BIST_MEN") + duty(pins, instance, "A_BIST_EN") - 1.0)
            print(f"guard {instance:18s} BIST access rate at least {rate:.5f}, needs {1 - tolerance:.5f}")
            if rate < 1.0 - tolerance:
                problems.append(f"{instance} takes BIST accesses at {rate:.5f} of the window's cycles")
    elif phase == "fitting":
        pixel = 1089 + 44 * FITTING_CAP
        expected = {"reference": 2 * 512 / pixel, "gram": 32 * (FITTING_CAP + 1) / pixel,
                    "spectrum": (2 * 512 + 256) / pixel}
        groups = [("reference", [instance]) for instance in MACRO_GROUPS["reference"]]
        groups += [("gram", pair) for pair in MACRO_GROUPS["gram"]]
        groups += [("spectrum", pair) for pair in MACRO_GROUPS["spectrum"]]
        for kind, instances in groups:
            if any(duty(pins, instance, "A_BIST_EN") > 0 for instance in instances):
                problems.append(f"A_BIST_EN is high in the fitting window on {' or '.join(instances)}")
            rate = sum(duty(pins, instance, "A_MEN") for instance in instances)
            print(f"guard {' + '.join(instances):37s} {kind:9s} rate {rate:.5f}, schedule {expected[kind]:.5f}")
            if abs(rate - expected[kind]) > tolerance:
                problems.append(f"{' + '.join(instances)} accessed at {rate:.5f} of the cycles, "
                                f"the schedule's {kind} rate is {expected[kind]:.5f}")
    else:
        raise ValueError(f"no phase {phase}")
    if problems:
        raise ValueError(f"the window is not the {phase} phase: {problems[0]}"
                         + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
    print(f"guard: the window is the {phase} phase, to within {tolerance:.5f} of each rate")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="build/signoff/regent_sfe",
                        help="sign-off output folder with activity/activity.tcl, power/instances.tsv and report.json")
    parser.add_argument("--activity")
    parser.add_argument("--instances")
    parser.add_argument("--phase", choices=("bist", "fitting"),
                        help="guard the run's window by the accesses of this phase")
    args = parser.parse_args()
    activity = args.activity or f"{args.run}/activity/activity.tcl"
    instances = args.instances or f"{args.run}/power/instances.tsv"

    try:
        pins = read_activity(activity)
        macros = read_macros(instances)
        rates = {instance: access_rate(pins, instance) for instance, _, _ in macros}
        start, end, length = read_window(args.run) if args.phase or not args.activity else (None, None, None)
    except (OSError, ValueError, KeyError, TypeError) as error:
        finish("FAIL", str(error))

    # PER INSTANCE
    print(f"activity {activity}")
    print(f"power    {instances}")
    if length is not None:
        window = f"from {start:g} to {end:g} ns" if start is not None else "the whole run"
        print(f"window   {window}, {length:.3f} ns ({length / CYCLE_NS:.1f} core cycles)")
    print(f"{'instance':20s} {'macro':32s} {'func':>6s} {'bist':>6s} {'access':>6s} "
          f"{'datasheet mW':>12s} {'Liberty mW':>10s}")
    by_type = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, cell, liberty_mw in macros:
        functional, bist = rates[instance]
        datasheet = datasheet_mw(cell, functional, bist)
        total = by_type[cell]
        total[0] += 1
        total[1] += datasheet
        total[2] += liberty_mw
        print(f"{instance:20s} {cell:32s} {functional:6.4f} {bist:6.4f} {functional + bist:6.4f} "
              f"{datasheet:12.4f} {liberty_mw:10.4f}")

    # PER MACRO TYPE
    # The adder replaces the whole Liberty figure (internal, switching on
    # DOUT and leakage) by the datasheet's, whose leakage equals Liberty's,
    # so it is the difference of the two shared out over the type's
    # instances. Instances of one type then draw alike in the drop analysis.
    print()
    print(f"{'macro':32s} {'count':>5s} {'datasheet mW':>12s} {'Liberty mW':>10s} {'adder mW':>9s}")
    for cell, (count, datasheet_sum, liberty_sum) in by_type.items():
        print(f"{cell:32s} {count:5d} {datasheet_sum:12.4f} {liberty_sum:10.4f} "
              f"{(datasheet_sum - liberty_sum) / count:9.4f}")
    datasheet_total = sum(total[1] for total in by_type.values())
    liberty_total = sum(total[2] for total in by_type.values())
    print(f"{'all macros':32s} {len(macros):5d} {datasheet_total:12.4f} {liberty_total:10.4f}")

    print()
    for cell, (count, datasheet_sum, liberty_sum) in by_type.items():
        print(f"macro_mw.{cell} = {(datasheet_sum - liberty_sum) / count:.4f}")

    if args.phase:
        print()
        try:
            guard(pins, args.phase, length / CYCLE_NS)
        except ValueError as error:
            finish("FAIL", str(error))
    finish("PASS", f"{len(macros)} macros, {datasheet_total:.3f} mW by datasheet against "
                   f"{liberty_total:.3f} mW by Liberty")


if __name__ == "__main__":
    main()
