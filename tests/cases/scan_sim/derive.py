#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def cell_lines(lines, chain):
    inside = False
    found = []
    for index, line in enumerate(lines):
        if line.startswith("chain "):
            inside = line.split()[1] == str(chain)
        elif inside and re.match(r"  \d+ ", line):
            found.append(index)
    if not found:
        sys.exit(f"chain {chain} not found")
    return found


# Two neighbouring cells change places in the chain file only
def swap(arguments):
    lines = Path(arguments.chains).read_text().splitlines()
    cells = cell_lines(lines, arguments.chain)
    first = cells[arguments.position - 1]
    second = cells[arguments.position]
    first_number, first_rest = lines[first].split(maxsplit=1)
    second_number, second_rest = lines[second].split(maxsplit=1)
    lines[first] = f"  {first_number} {second_rest}"
    lines[second] = f"  {second_number} {first_rest}"
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"chain {arguments.chain}: {first_rest.split()[0]} and {second_rest.split()[0]} swapped")


# One chain's shift cycle count one too high in the chain file
def cycles(arguments):
    lines = Path(arguments.chains).read_text().splitlines()
    for index, line in enumerate(lines):
        match = re.fullmatch(r"(chain (\d+) .* cycles )(\d+)", line)
        if match and int(match.group(2)) == arguments.chain:
            lines[index] = f"{match.group(1)}{int(match.group(3)) + 1}"
            Path(arguments.output).write_text("\n".join(lines) + "\n")
            print(f"chain {arguments.chain}: {match.group(3)} shift cycles given as {int(match.group(3)) + 1}")
            return
    sys.exit(f"chain {arguments.chain} not found")


# The test mode instruction of the protocol replaced by another TAP code
def protocol(arguments):
    text = Path(arguments.chains).read_text()
    text, count = re.subn(r"^test_mode instruction [01]+ ", f"test_mode instruction {arguments.instruction} ", text, flags=re.M)
    if count != 1:
        sys.exit("no test_mode record")
    Path(arguments.output).write_text(text)
    print(f"test mode instruction given as {arguments.instruction}")


# The first lockup latch moved one register down its chain, with its
# position and clock changed to match, so the file stays consistent
def lockup(arguments):
    lines = Path(arguments.chains).read_text().splitlines()
    for index, line in enumerate(lines):
        match = re.fullmatch(r"  lockup (\S+) after (\d+) \S+", line)
        if match:
            following = re.fullmatch(r"  (\d+) (\S+) (\S+) (rise|fall)", lines[index + 1])
            if not following:
                sys.exit(f"lockup {match.group(1)} is not followed by a register")
            lines[index] = lines[index + 1]
            lines[index + 1] = f"  lockup {match.group(1)} after {following.group(1)} {following.group(3)}"
            Path(arguments.output).write_text("\n".join(lines) + "\n")
            print(f"lockup {match.group(1)} moved behind {following.group(2)}")
            return
    sys.exit("no lockup latch in the chain file")


def tie_pin(arguments, pin, value, wanted=None):
    lines = Path(arguments.chains).read_text().splitlines()
    cells = cell_lines(lines, arguments.chain)
    names = [lines[index].split()[1].replace("\\", "") for index in cells]
    # The first register at or after the position whose name matches
    chosen = [name for name in names[arguments.position - 1:] if wanted is None or re.search(wanted, name)]
    if not chosen:
        sys.exit(f"chain {arguments.chain}: no register from position {arguments.position} on matches {wanted}")
    name = chosen[0]
    text = Path(arguments.netlist).read_text()
    pattern = re.compile(r"(\s\\?" + re.escape(name) + r"\s*\((?:[^;]*?))\." + pin + r"\([^()]*\)", re.S)
    text, count = pattern.subn(r"\1." + pin + "(" + value + ")", text, count=1)
    if count != 1:
        sys.exit(f"pin {pin} of {name} not found")
    Path(arguments.output).write_text(text)
    print(f"chain {arguments.chain}: {pin} of {name} tied to {value}")


# The scan input of one register is tied low in the netlist
def cut(arguments):
    tie_pin(arguments, "SCD", "1'b0")


# One register loses its asynchronous reset in the netlist. Registers that
# synthesis named without an asynchronous reset ($_DFF_P_, $_SDFF_...) have
# RESET_B tied high already, so the first one with such a reset
# ($_DFF_PN0_, $_DFFE_PN1P_ and the like) is taken.
def reset(arguments):
    tie_pin(arguments, "RESET_B", "1'b1", wanted=r"\$_DFFE?_[PN]N[01]")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)
swap_parser = commands.add_parser("swap")
swap_parser.add_argument("chains")
swap_parser.add_argument("output")
swap_parser.add_argument("--chain", type=int, default=3)
swap_parser.add_argument("--position", type=int, default=400)
swap_parser.set_defaults(action=swap)
cycles_parser = commands.add_parser("cycles")
cycles_parser.add_argument("chains")
cycles_parser.add_argument("output")
cycles_parser.add_argument("--chain", type=int, default=2)
cycles_parser.set_defaults(action=cycles)
protocol_parser = commands.add_parser("protocol")
protocol_parser.add_argument("chains")
protocol_parser.add_argument("output")
protocol_parser.add_argument("--instruction", default="1001")
protocol_parser.set_defaults(action=protocol)
lockup_parser = commands.add_parser("lockup")
lockup_parser.add_argument("chains")
lockup_parser.add_argument("output")
lockup_parser.set_defaults(action=lockup)
cut_parser = commands.add_parser("cut")
cut_parser.add_argument("netlist")
cut_parser.add_argument("chains")
cut_parser.add_argument("output")
cut_parser.add_argument("--chain", type=int, default=4)
cut_parser.add_argument("--position", type=int, default=300)
cut_parser.set_defaults(action=cut)
reset_parser = commands.add_parser("reset")
reset_parser.add_argument("netlist")
reset_parser.add_argument("chains")
reset_parser.add_argument("output")
reset_parser.add_argument("--chain", type=int, default=7)
reset_parser.add_argument("--position", type=int, default=3)
reset_parser.set_defaults(action=reset)
arguments = parser.parse_args()
arguments.action(arguments)
