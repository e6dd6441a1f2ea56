#!/usr/bin/env python3
import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="build/signoff/regent_sfe",
                        help="sign-off output folder with activity/activity.tcl and power/instances.tsv")
    parser.add_argument("--activity")
    parser.add_argument("--instances")
    args = parser.parse_args()
    activity = args.activity or f"{args.run}/activity/activity.tcl"
    instances = args.instances or f"{args.run}/power/instances.tsv"

    try:
        pins = read_activity(activity)
        macros = read_macros(instances)
        rates = {instance: access_rate(pins, instance) for instance, _, _ in macros}
    except (OSError, ValueError) as error:
        finish("FAIL", str(error))

    # PER INSTANCE
    print(f"activity {activity}")
    print(f"power    {instances}")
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
    finish("PASS", f"{len(macros)} macros, {datasheet_total:.3f} mW by datasheet against "
                   f"{liberty_total:.3f} mW by Liberty")


if __name__ == "__main__":
    main()
