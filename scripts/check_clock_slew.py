#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
import tomllib

KINDS = ["register", "macro", "tree", "driver", "diode"]


def finish(verdict, message):
    print(f"{verdict} clock_slew {message}")
    sys.exit(0 if verdict == "PASS" else 1)


# MODES
# Taken from the sign-off configuration, so that each session reads the SDC
# with the mode name and variables that sign-off gives it.
def signoff_modes(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    modes = config.get("mode", [])
    if not modes:
        raise ValueError(f"{path} names no [[mode]]")
    return [(mode["name"], mode["sdc"], {key: str(value) for key, value in mode.get("vars", {}).items()})
            for mode in modes]


def read_table(path, mode):
    result = {"corners": None, "limits": [], "nets": {}, "pins": {}, "wire": {}, "annotated": set(),
              "slews": {}, "end": False}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            if tag == "mode" and len(fields) == 3 and fields[1] == mode:
                result["corners"] = fields[2].split()
            elif tag == "limit" and len(fields) == 8:
                kind, target, edges, path_type, min_max, value, source = fields[1:]
                result["limits"].append((kind, target, edges, path_type, min_max, float(value), source))
            elif tag == "net" and len(fields) == 7:
                net, driver, master, x, y, loads = fields[1:]
                result["nets"][net] = (driver, master, float(x), float(y), int(loads))
            elif tag == "pin" and len(fields) == 5 and fields[2] in KINDS:
                result["pins"][fields[1]] = (fields[2], fields[3], fields[4])
            elif tag == "wire" and len(fields) == 4:
                result["wire"][(fields[1], fields[2])] = float(fields[3])
            elif tag == "annotated" and len(fields) == 3:
                result["annotated"].add(fields[1])
            elif tag == "slew" and len(fields) == 5:
                key = (fields[1], fields[2])
                if key in result["slews"]:
                    raise ValueError(f"{path}: pin {fields[2]} measured twice at {fields[1]}")
                result["slews"][key] = (float(fields[3]), float(fields[4]))
            elif tag == "end" and len(fields) == 1:
                result["end"] = True
            else:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    if not result["end"]:
        raise ValueError(f"{path} ends early")
    if not result["corners"]:
        raise ValueError(f"{path} names no corners")
    for corner in result["corners"]:
        if corner not in result["annotated"]:
            raise ValueError(f"{path}: no annotation result at {corner}")
        missing = [pin for pin in result["pins"] if (corner, pin) not in result["slews"]]
        if missing:
            raise ValueError(f"{path}: {len(missing)} pins without a slew at {corner}, first {missing[0]}")
    return result


# CLOCK TRANSITION LIMITS
# A later set_max_transition on the same clock and edge replaces an earlier
# one, as in the timer. Limits on the design apply to every pin, limits on
# ports only at those ports. Limits on different clocks are not told apart:
# the smallest is applied to every clock pin.
def clock_limits(limits):
    latest = {}
    for kind, target, edges, path_type, min_max, value, source in limits:
        if min_max != "max":
            continue
        for edge in (["rise", "fall"] if edges == "rise_fall" else [edges]):
            latest[(kind, target, edge, path_type)] = (value, source)
    applied = {}
    for (kind, target, edge, path_type), (value, source) in latest.items():
        if kind == "design" or (kind == "clock" and path_type == "clk"):
            if edge not in applied or value < applied[edge][0]:
                applied[edge] = (value, set())
            if value == applied[edge][0]:
                applied[edge][1].add((kind, target, source))
    ports = sorted({target for (kind, target, _edge, _path), _value in latest.items() if kind == "port"})
    return applied, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/regent_sfe/8_final.odb")
    parser.add_argument("--spef-prefix", default="build/regent_sfe/8_final_",
                        help="each corner's parasitics are read from PREFIX<corner>.spef")
    parser.add_argument("--config", default="signoff/regent_sfe.toml")
    parser.add_argument("--sdc", nargs="+", help="read these in every mode instead of the configuration's SDC")
    parser.add_argument("--out", default="build/phys_checks/clock_slew")
    parser.add_argument("--jobs", type=int, default=4, help="modes timed side by side")
    parser.add_argument("--threads", type=int, default=1, help="threads in each session")
    args = parser.parse_args()

    try:
        modes = signoff_modes(args.config)
        corners = subprocess.run(["tclsh", "flow/setting.tcl", "common(corners)"], capture_output=True,
                                 text=True, check=True).stdout.split()
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, subprocess.CalledProcessError) as error:
        finish("FAIL", f"cannot read the modes or corners: {error}")
    if not corners:
        finish("FAIL", "flow/setup.tcl names no corners")
    if args.sdc:
        modes = [(name, args.sdc, variables) for name, _sdc, variables in modes]
    needed = [args.odb] + [f"{args.spef_prefix}{corner}.spef" for corner in corners]
    needed += sorted({path for _name, files, _vars in modes for path in files})
    for path in needed:
        if not os.path.isfile(path):
            finish("FAIL", f"cannot read {path}")

    # MEASUREMENT
    os.makedirs(args.out, exist_ok=True)
    waiting = list(modes)
    running = {}
    tables = {}
    deadline = time.monotonic() + 3600
    while waiting or running:
        while waiting and len(running) < args.jobs:
            mode, files, variables = waiting.pop(0)
            table = os.path.join(args.out, f"{mode}.tsv")
            if os.path.exists(table):
                os.remove(table)
            environment = {key: value for key, value in os.environ.items()
                           if key not in ("SIGNOFF_CORNER", "SIGNOFF_ROLE")}
            environment.update(variables)
            environment.update(SIGNOFF_MODE=mode, CLOCK_SLEW_DB=args.odb, CLOCK_SLEW_SPEF_PREFIX=args.spef_prefix,
                               CLOCK_SLEW_SDC=" ".join(files), CLOCK_SLEW_VARS=" ".join(variables),
                               CLOCK_SLEW_OUT=table)
            log = open(os.path.join(args.out, f"{mode}.log"), "w")
            process = subprocess.Popen(
                ["openroad", "-no_init", "-exit", "-threads", str(args.threads), "scripts/clock_slew_mode.tcl"],
                stdout=log, stderr=subprocess.STDOUT, env=environment)
            running[mode] = (process, log, table)
        for mode, (process, log, table) in list(running.items()):
            code = process.poll()
            if code is None:
                continue
            log.close()
            del running[mode]
            if code != 0 or not os.path.isfile(table):
                for other, _log, _table in running.values():
                    other.kill()
                with open(log.name) as handle:
                    errors = [line.strip() for line in handle if line.startswith("Error")]
                finish("FAIL", f"mode {mode} stopped (exit {code}){': ' + errors[-1] if errors else ''}, see {log.name}")
            tables[mode] = table
        if time.monotonic() > deadline:
            for process, _log, _table in running.values():
                process.kill()
            finish("FAIL", f"modes {', '.join(running)} did not finish in 60 minutes")
        time.sleep(1)

    results = {}
    for mode, _files, _vars in modes:
        try:
            results[mode] = read_table(tables[mode], mode)
        except ValueError as error:
            finish("FAIL", str(error))
        if results[mode]["corners"] != corners:
            finish("FAIL", f"mode {mode} timed corners {results[mode]['corners']}, flow/setup.tcl names {corners}")

    # LIMITS
    limits = {}
    for mode, result in results.items():
        applied, ports = clock_limits(result["limits"])
        missing = [edge for edge in ("rise", "fall") if edge not in applied]
        if missing:
            finish("FAIL", f"no clock transition limit ({' and '.join(missing)}) in mode {mode}: the SDC sets no "
                           f"set_max_transition -clock_path on the clocks and none on the design")
        limits[mode] = applied
        rise, fall = applied["rise"], applied["fall"]
        edges = "rise and fall" if rise[0] == fall[0] else f"rise, {fall[0]:.4f} ns fall"
        origins = {}
        for kind, target, source in sorted(rise[1] | fall[1]):
            origins.setdefault((kind, source), []).append(target)
        origins = "; ".join(f"{kind} {' '.join(targets)} in {source}" for (kind, source), targets in origins.items())
        print(f"limit {mode}: {rise[0]:.4f} ns {edges} ({origins})")
        if ports:
            print(f"limit {mode}: port limits not applied to the clock tree: {', '.join(ports)}")

    # PINS
    first = results[modes[0][0]]
    counts = {kind: 0 for kind in KINDS}
    for kind, _net, _master in first["pins"].values():
        counts[kind] += 1
    print(f"database {args.odb}, parasitics {args.spef_prefix}<corner>.spef, corners {' '.join(corners)}")
    print(f"clock nets {len(first['nets'])}, pins {len(first['pins'])}: "
          + ", ".join(f"{kind} {count}" for kind, count in counts.items()))

    def driver_of(result, pin, corner):
        net = result["pins"][pin][1]
        driver, master, x, y, loads = result["nets"][net]
        return f"{driver} ({master} at {x:.1f} {y:.1f}, fanout {loads}, wire {result['wire'][(corner, net)]:.3f} pF)"

    # SLEW BY MODE AND CORNER
    print()
    print(f"{'mode':8s} {'corner':6s} {'pins':>6s} {'worst ns':>9s} {'over':>5s}  pin, driver of its net")
    worst_by_pin = {}
    over_pins = set()
    over_runs = 0
    worst_run = None
    for mode, result in results.items():
        limit_rise = limits[mode]["rise"][0]
        limit_fall = limits[mode]["fall"][0]
        for corner in corners:
            over = 0
            worst = None
            for pin in result["pins"]:
                rise, fall = result["slews"][(corner, pin)]
                slew = max(rise, fall)
                if rise > limit_rise + 1e-6 or fall > limit_fall + 1e-6:
                    over += 1
                    over_pins.add(pin)
                if worst is None or slew > worst[0]:
                    worst = (slew, pin)
                if pin not in worst_by_pin or slew > worst_by_pin[pin][0]:
                    worst_by_pin[pin] = (slew, mode, corner)
            over_runs += over > 0
            if worst_run is None or worst[0] > worst_run[0]:
                worst_run = (worst[0], worst[1], mode, corner)
            print(f"{mode:8s} {corner:6s} {len(result['pins']):6d} {worst[0]:9.4f} {over:5d}  "
                  f"{worst[1]}, {driver_of(result, worst[1], corner)}")

    # WORST PINS
    print()
    print("worst clock pins over every mode and corner")
    ranked = sorted(worst_by_pin.items(), key=lambda item: -item[1][0])[:10]
    for pin, (slew, mode, corner) in ranked:
        print(f"  {slew:.4f} ns  {mode:8s} {corner:6s} {pin} ({results[mode]['pins'][pin][0]}), "
              f"driver {driver_of(results[mode], pin, corner)}")
    print()

    slew, pin, mode, corner = worst_run
    limit = min(min(applied["rise"][0], applied["fall"][0]) for applied in limits.values())
    runs = len(results) * len(corners)
    if over_pins:
        finish("FAIL", f"{len(over_pins)} clock pins over the limit of {limit:.3f} ns in {over_runs} of {runs} "
                       f"mode and corner runs; worst {slew:.3f} ns at {pin} ({mode}, {corner}), "
                       f"driven by {results[mode]['nets'][results[mode]['pins'][pin][1]][0]}")
    finish("PASS", f"worst clock slew {slew:.3f} ns at {pin} ({mode}, {corner}) within the limit of {limit:.3f} ns, "
                   f"{len(first['pins'])} pins in {runs} mode and corner runs")


if __name__ == "__main__":
    main()
