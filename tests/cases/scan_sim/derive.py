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
