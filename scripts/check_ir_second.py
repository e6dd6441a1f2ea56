#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import macro_power  # noqa: E402

# Fitting run's adders, printed by scripts/macro_power.py: in its window on
# run r14's database, and over the whole run on run r12's. The sign-off
# run's stand in its configuration.
SECOND_ADDERS = {
    "RM_IHPSG13_1P_512x16_c2_bm_bist": 0.5006,
    "RM_IHPSG13_1P_64x64_c2_bm_bist": 1.1754,
    "RM_IHPSG13_1P_256x16_c2_bm_bist": 0.2617,
}
WHOLE_RUN_ADDERS = {
    "RM_IHPSG13_1P_512x16_c2_bm_bist": 0.5305,
    "RM_IHPSG13_1P_64x64_c2_bm_bist": 1.4603,
    "RM_IHPSG13_1P_256x16_c2_bm_bist": 0.2609,
}
# A new layout's clock slews and DOUT loads move the macros' Liberty figure
# a little, and with it the adder that its run would give. The configured
# adders stand while the macros stay within this share of the run's power
# of their datasheet total, since the run's drop is then within as much of
# the drop at the exact figure.
ADDER_TOLERANCE = 0.01


def finish(verdict, message):
    print(f"{verdict} ir_second {message}")
    sys.exit(0 if verdict == "PASS" else 1)


# CONFIGURATION FOR THE SECOND WORKLOAD
# Sign-off reads a macro adder only as a number, never through [vars], so
# the run takes a copy of the configuration with the workload, mode, window
# and adders of [power] replaced, next to the run's output. The window of
# sign-off's workload means nothing in another run, so a second run that
# names no window of its own, and is not a whole-run call, stops here.
WINDOW_KEYS = ("from_ns", "to_ns")


def prepare(config_path, workload, mode, window, adders, out):
    with open(config_path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    if set(power.get("macro_mw", {})) != set(adders):
        raise ValueError(f"{config_path}: [power] has macro adders for {sorted(power.get('macro_mw', {}))}, "
                         f"the second run for {sorted(adders)}")
    if window is None:
        if any(key in power for key in WINDOW_KEYS):
            raise ValueError(f"{config_path}: [power] has a window, and none is given for the second run "
                             f"(--from-ns and --to-ns, or --whole-run)")
        window = (None, None)
    with open(config_path) as handle:
        lines = handle.read().split("\n")
    table = None
    replaced = set()
    values = {"workload": f'"{workload}"', "mode": f'"{mode}"'}
    values.update({f"macro_mw.{cell}": f"{value:.4f}" for cell, value in adders.items()})
    values.update({key: (f"{value:.3f}" if value is not None else None) for key, value in zip(WINDOW_KEYS, window)})
    kept = []
    mode_line = None
    for line in lines:
        header = re.match(r"\s*\[([^\[\]]+)\]\s*$", line)
        if header:
            table = header.group(1).strip()
        elif table == "power":
            key = next((key for key in values if re.match(rf"\s*{re.escape(key)}\s*=", line)), None)
            if key is not None:
                replaced.add(key)
                if values[key] is None:
                    continue
                line = f"{key} = {values[key]}"
                if key == "mode":
                    mode_line = len(kept)
        kept.append(line)
    missing = [key for key in values if key not in replaced and key not in WINDOW_KEYS]
    if missing:
        raise ValueError(f"{config_path}: [power] has no line for {sorted(missing)}")
    added = [f"{key} = {values[key]}" for key in WINDOW_KEYS if key not in replaced and values[key] is not None]
    lines = kept[:mode_line + 1] + added + kept[mode_line + 1:]
    # Sign-off takes only an output folder that it wrote itself.
    copy = os.path.join(os.path.normpath(out) + "_config", os.path.basename(config_path))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    return copy


# MACRO ADDERS
# An adder replaces a macro type's Liberty power in a run by its datasheet
# power, so it holds only for the run whose activity it came from. Each run
# is checked against the adders that scripts/macro_power.py derives from it.
def check_adders(run, used, power_mw, phase=None):
    pins = macro_power.read_activity(os.path.join(run, "activity", "activity.tcl"))
    if phase:
        _, _, length = macro_power.read_window(run)
        macro_power.guard(pins, phase, length / macro_power.CYCLE_NS)
    instances = os.path.join(run, "power", "instances.tsv")
    macros = macro_power.read_macros(instances)
    totals = {}
    for instance, cell, liberty_mw in macros:
        functional, bist = macro_power.access_rate(pins, instance)
        count, difference = totals.get(cell, (0, 0.0))
        totals[cell] = (count + 1, difference + macro_power.datasheet_mw(cell, functional, bist) - liberty_mw)
    derived = {cell: difference / count for cell, (count, difference) in totals.items()}
    if set(derived) != set(used):
        raise ValueError(f"{run} has macros {sorted(derived)}, the adders are for {sorted(used)}")
    offsets = {}
    for cell, value in derived.items():
        offsets[cell] = totals[cell][0] * (used[cell] - value)
        print(f"adder {cell}: {used[cell]:.4f} mW used, {value:.4f} mW from {run}, {offsets[cell]:+.3f} mW in all")
    offset = sum(offsets.values())
    print(f"macros of {run}: {offset:+.3f} mW off their datasheet total, allowed {100 * ADDER_TOLERANCE:g}% "
          f"of {power_mw:.3f} mW")
    if abs(offset) > ADDER_TOLERANCE * power_mw:
        cell = max(offsets, key=lambda name: abs(offsets[name]))
        raise ValueError(f"the adder for {cell} is {used[cell]:.4f} mW, but {run} gives {derived[cell]:.4f} mW, "
                         f"and the macros are {offset:+.3f} mW off their datasheet total "
                         f"(scripts/macro_power.py --run {run})")

    # The run's power must be its instances' plus the adders, or the run
    # was made without them.
    with open(instances) as handle:
        liberty_mw = 1000.0 * sum(float(line.rsplit("\t", 1)[1]) for line in list(handle)[1:])
    expected = liberty_mw + sum(totals[cell][0] * value for cell, value in used.items())
    print(f"power of {run}: {power_mw:.3f} mW, instances {liberty_mw:.3f} mW and adders {expected - liberty_mw:.3f} mW")
    if abs(power_mw - expected) > 0.01:
        raise ValueError(f"{run} reports {power_mw:.3f} mW, but its instances and adders give {expected:.3f} mW")
    return liberty_mw, offset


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
    parser.add_argument("--workload", default="test=workload,seed=1")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--from-ns", type=float, help="start of the second run's window")
    parser.add_argument("--to-ns", type=float, help="end of the second run's window")
    parser.add_argument("--whole-run", action="store_true", help="count the second run's activity over its whole length")
    parser.add_argument("--phase", default="fitting", choices=("fitting", "bist"),
                        help="the phase that the second run's window must hold")
    parser.add_argument("--compare-phase", default="bist", choices=("fitting", "bist"),
                        help="the phase that sign-off's window must hold")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="the second run's adder for a macro type, in place of the fitting run's")
    parser.add_argument("--out", default="build/phys_checks/signoff_second")
    parser.add_argument("--reuse", action="store_true", help="read the run in --out without running it again")
    parser.add_argument("--compare", default="build/signoff/regent_sfe/report.json")
    parser.add_argument("--goal", action="append", default=[], metavar="FIGURE=MAX",
                        help="a ceiling on this run's clock_power_mw, on liberty_power_mw, its power with "
                             "the macros at their Liberty figure, or on datasheet_power_mw, its power with "
                             "the macros at their datasheet figure")
    args = parser.parse_args()
    goals = {}
    for entry in args.goal:
        figure, _, value = entry.partition("=")
        try:
            goals[figure] = float(value)
        except ValueError:
            finish("FAIL", f"--goal {entry} is not FIGURE=MAX")
        if figure not in ("clock_power_mw", "liberty_power_mw", "datasheet_power_mw"):
            finish("FAIL", f"--goal {entry}: no figure {figure}")
    if args.whole_run and (args.from_ns is not None or args.to_ns is not None):
        finish("FAIL", "--whole-run with a window")
    if (args.from_ns is None) != (args.to_ns is None):
        finish("FAIL", "a window needs both --from-ns and --to-ns")
    window = (None, None) if args.whole_run else (args.from_ns, args.to_ns) if args.from_ns is not None else None
    adders = dict(WHOLE_RUN_ADDERS if args.whole_run else SECOND_ADDERS)
    for entry in args.macro_mw:
        cell, _, value = entry.partition("=")
        try:
            adders[cell] = float(value)
        except ValueError:
            finish("FAIL", f"--macro-mw {entry} is not CELL=MW")

    try:
        with open(args.limits, "rb") as handle:
            limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        finish("FAIL", f"no ir_drop_pct in {args.limits}: {error}")

    try:
        with open(args.config, "rb") as handle:
            windowed = any(key in tomllib.load(handle).get("power", {}) for key in WINDOW_KEYS)
    except (OSError, tomllib.TOMLDecodeError) as error:
        finish("FAIL", f"cannot read {args.config}: {error}")
    if windowed and window is None:
        finish("FAIL", f"{args.config}: [power] has a window, and none is given for the second run "
                       f"(--from-ns and --to-ns, or --whole-run)")

    # SIGN-OFF RUN
    if not args.reuse:
        try:
            config = prepare(args.config, args.workload, args.mode, window, adders, args.out)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            finish("FAIL", str(error))
        command = ["signoff", "run", config, "--only", "power,ir", "--out", args.out]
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

    # WINDOW
    # The window that the report states must be the one asked for; the
    # note rounds its ends, the length is exact to the picosecond.
    try:
        start, end, length = macro_power.read_window(args.out)
    except (OSError, KeyError, TypeError, ValueError) as error:
        finish("FAIL", f"no window in {args.out}/report.json: {error}")
    if start is None:
        stated = f"over the whole run ({length:.3f} ns)"
    else:
        stated = f"in the window {start:g} to {end:g} ns ({length:.3f} ns)"
    print(f"activity {stated}")
    if window is not None and window[0] is not None:
        if start is None or abs(start - window[0]) > 1e-5 * window[0] + 0.001 \
                or abs(length - (window[1] - window[0])) > 0.002:
            finish("FAIL", f"the run in {args.out} counts activity {stated}, not from {window[0]:.3f} to {window[1]:.3f} ns")
    elif args.whole_run and start is not None:
        finish("FAIL", f"the run in {args.out} counts activity {stated}, not over the whole run")
    try:
        liberty_mw, offset = check_adders(args.out, adders, power_mw, None if args.whole_run else args.phase)
        figures = {"clock_power_mw": float(report["figures"]["clock_power_mw"]), "liberty_power_mw": liberty_mw,
                   "datasheet_power_mw": power_mw - offset}
    except (OSError, KeyError, TypeError, ValueError) as error:
        finish("FAIL", str(error))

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

    message = (f"worst rail {worst:.3f}% of {supply:g} V (limit {limit:g}%) at {power_mw:.2f} mW, "
               f"{args.workload} in mode {args.mode} {stated}")
    if worst > limit:
        finish("FAIL", message)

    # PEAK DRAW
    # Sign-off's workload must be the windowed run that draws more, so a
    # second windowed run that draws more fails the choice. Both are
    # compared at their exact datasheet macro power, which each run's own
    # adders would give. A whole-run call judges only its goals and drop.
    if args.whole_run:
        args.compare = None
    if args.compare:
        try:
            with open(args.compare) as handle:
                other = float(json.load(handle)["figures"]["power_mw"])
        except (OSError, KeyError, TypeError, ValueError) as error:
            finish("FAIL", f"no sign-off power in {args.compare}: {error}")
        try:
            with open(args.config, "rb") as handle:
                used = tomllib.load(handle).get("power", {}).get("macro_mw", {})
            _, other_offset = check_adders(os.path.dirname(args.compare) or ".",
                                           {cell: float(value) for cell, value in used.items()}, other,
                                           args.compare_phase)
        except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
            finish("FAIL", f"sign-off run: {error}")
        exact, other_exact = power_mw - offset, other - other_offset
        print(f"power at the datasheet macro power: {exact:.2f} mW here, {other_exact:.2f} mW in {args.compare}")
        if exact > other_exact:
            finish("FAIL", f"{args.workload} draws {exact:.2f} mW, more than sign-off's workload ({other_exact:.2f} mW)")

    # GOALS
    # The goals of this run that sign-off does not judge, since it is not
    # sign-off's workload
    for figure, ceiling in goals.items():
        print(f"goal {figure}: {figures[figure]:.3f} mW, at most {ceiling:g} mW")
        if figures[figure] > ceiling:
            finish("FAIL", f"goal {figure} {figures[figure]:.2f} mW, over its {ceiling:g} mW")
    if goals:
        message += ", " + ", ".join(f"{figure} {figures[figure]:.2f} mW" for figure in goals)

    finish("PASS", message)


if __name__ == "__main__":
    main()
