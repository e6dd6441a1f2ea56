#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib


def finish(verdict, message):
    print(f"{verdict} ir_second {message}")
    sys.exit(0 if verdict == "PASS" else 1)


# CONFIGURATION FOR THE SECOND WORKLOAD
# Where [power] takes its workload and mode from [vars], the run sets them
# with -D. Otherwise a copy of the configuration with those two keys
# replaced is written next to the run's output.
def prepare(config_path, workload, mode, out):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    power = config.get("power", {})
    variables = config.get("vars", {})
    names = []
    for key in ("workload", "mode"):
        found = re.fullmatch(r"\$(\w+)", str(power.get(key, "")))
        names.append(found.group(1) if found and found.group(1) in variables else None)
    if None not in names:
        return config_path, ["-D", f"{names[0]}={workload}", "-D", f"{names[1]}={mode}"]
    with open(config_path) as handle:
        lines = handle.read().split("\n")
    table = None
    replaced = set()
    for index, line in enumerate(lines):
        header = re.match(r"\s*\[([^\[\]]+)\]\s*$", line)
        if header:
            table = header.group(1).strip()
        elif table == "power":
            for key, value in (("workload", workload), ("mode", mode)):
                if re.match(rf"\s*{key}\s*=", line):
                    lines[index] = f'{key} = "{value}"'
                    replaced.add(key)
    if replaced != {"workload", "mode"}:
        raise ValueError(f"{config_path}: [power] has no workload and mode to replace")
    # Sign-off takes only an output folder that it wrote itself.
    copy = os.path.join(os.path.normpath(out) + "_config", os.path.basename(config_path))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    return copy, []


def rail_drop(log_path):
    with open(log_path) as handle:
        text = handle.read()
    supply = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", text)
    drop = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", text)
    if not supply or not drop:
        raise ValueError(f"{log_path}: no supply voltage or worst-case drop")
    return float(supply.group(1)), float(drop.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/regent_sfe.toml")
    parser.add_argument("--limits", default="signoff/regent_sfe.limits.toml")
    parser.add_argument("--workload", default="test=bist_power,seed=8")
    parser.add_argument("--mode", default="bist")
    parser.add_argument("--out", default="build/phys_checks/signoff_second")
    parser.add_argument("--reuse", action="store_true", help="read the run in --out without running it again")
    parser.add_argument("--compare", default="build/signoff/regent_sfe/report.json")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as handle:
            limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        finish("FAIL", f"no ir_drop_pct in {args.limits}: {error}")

    # SIGN-OFF RUN
    if not args.reuse:
        try:
            config, defines = prepare(args.config, args.workload, args.mode, args.out)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            finish("FAIL", str(error))
        command = ["signoff", "run", config, "--only", "power,ir", "--out", args.out] + defines
        print(" ".join(command))
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            finish("FAIL", f"sign-off run did not finish: {error}")
        print(result.stdout.strip())
        if result.returncode not in (0, 1):
            finish("FAIL", f"sign-off stopped with exit {result.returncode}")

    # RESULTS
    try:
        with open(os.path.join(args.out, "report.json")) as handle:
            report = json.load(handle)
        total = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
        power_mw = float(report["figures"]["power_mw"])
    except (OSError, KeyError, StopIteration, ValueError) as error:
        finish("FAIL", f"no power result in {args.out}/report.json: {error}")
    expected = f"on the run {args.workload}, mode {args.mode},"
    if expected not in total:
        finish("FAIL", f"the run in {args.out} is not the {args.workload} workload in mode {args.mode}: {total}")
    database = next((path for path in report.get("inputs", {}) if path.endswith(".odb")), "no database")
    print(f"run {args.out}: {total} (database {database})")

    try:
        supply, _ = rail_drop(os.path.join(args.out, "ir", "VDD.log"))
        drops = {net: rail_drop(os.path.join(args.out, "ir", f"{net}.log"))[1] for net in ("VDD", "VSS")}
    except (OSError, ValueError) as error:
        finish("FAIL", f"no static drop in {args.out}/ir: {error}")
    if supply <= 0:
        finish("FAIL", f"supply of {supply} V in {args.out}/ir/VDD.log")

    print(f"limit {limit:g}% of {supply:g} V at the workload's power ({1.25 * limit:g}% at 1.25 times)")
    print(f"{'rail':5s} {'drop mV':>8s} {'drop %':>7s} {'at 1.25x %':>11s}")
    worst = 0.0
    for net, drop in drops.items():
        share = 100 * drop / supply
        worst = max(worst, share)
        print(f"{net:5s} {1000 * drop:8.2f} {share:7.3f} {1.25 * share:11.3f}")

    message = f"worst rail {worst:.3f}% of {supply:g} V (limit {limit:g}%) at {power_mw:.2f} mW, {args.workload} in mode {args.mode}"
    if worst > limit:
        finish("FAIL", message)

    # PEAK DRAW
    # Sign-off's workload must be the run that draws more, so a second run
    # that draws more fails the choice.
    try:
        with open(args.compare) as handle:
            other = float(json.load(handle)["figures"]["power_mw"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        finish("FAIL", f"no sign-off power in {args.compare}: {error}")
    print(f"power {power_mw:.2f} mW here, {other:.2f} mW in {args.compare}")
    if power_mw > other:
        finish("FAIL", f"{args.workload} draws {power_mw:.2f} mW, more than sign-off's workload ({other:.2f} mW)")

    finish("PASS", message)


if __name__ == "__main__":
    main()
