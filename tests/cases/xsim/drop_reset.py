#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)
CONSTANTS = {"1'b0": 0, "1'b1": 1}
PRIMITIVE = re.compile(r"^\s*(and|or|nand|nor|not|buf|xor|xnor|ihp_mux2)\s*\(([^)]*)\)\s*;", re.M)


def fail(message):
    print(f"drop_reset: {message}")
    sys.exit(1)


# CELL FUNCTIONS
# Combinational cells are read from the kit's models as lists of primitives.
def read_cell_functions():
    path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    functions = {}
    for module in re.split(r"(?=^module\s)", path.read_text(), flags=re.M)[1:]:
        name = re.match(r"module\s+(\w+)", module).group(1)
        if re.search(r"^\s*ihp_(dff|latch)", module, re.M):
            continue
        body = module.split("specify")[0]
        outputs = re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
        output_pins = [pin.strip() for group in outputs for pin in group.split(",")]
        gates = [(kind, [term.strip() for term in terms.split(",")]) for kind, terms in PRIMITIVE.findall(body)]
        if gates and output_pins:
            functions[name] = (output_pins, gates)
    return functions


def evaluate(kind, values):
    if kind == "ihp_mux2":
        a, b, select = values
        if select == 0:
            return a
        if select == 1:
            return b
        return a if a == b else None
    if kind in ("buf", "not"):
        value = values[0]
        if value is None:
            return None
        return value if kind == "buf" else 1 - value
    if kind in ("and", "nand"):
        value = 0 if 0 in values else (None if None in values else 1)
    elif kind in ("or", "nor"):
        value = 1 if 1 in values else (None if None in values else 0)
    else:
        value = None if None in values else sum(values) % 2
        if kind == "xnor" and value is not None:
            value = 1 - value
        return value
    if kind in ("nand", "nor") and value is not None:
        value = 1 - value
    return value


def cell_outputs(function, pins, known):
    output_pins, gates = function
    local = {}
    for pin, net in pins.items():
        if pin not in output_pins:
            local[pin] = known.get(net, CONSTANTS.get(net))
    for kind, terms in gates:
        local[terms[0]] = evaluate(kind, [local.get(term, CONSTANTS.get(term)) for term in terms[1:]])
    return {pins[pin]: local.get(pin) for pin in output_pins if pin in pins}


class Netlist:
    def __init__(self, text, functions):
        self.text = text
        self.functions = functions
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            pins = dict(PIN.findall(body))
            self.instances[name] = (cell, pins)
            output_pins = functions[cell][0] if cell in functions else ["Q", "Q_N", "GCLK", "L_HI", "L_LO"]
            for pin, net in pins.items():
                if pin in output_pins or pin.startswith("A_DOUT"):
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))
        self.assigns = {target.replace(" ", ""): source.replace(" ", "") for target, source in ASSIGN.findall(text)}

    def is_flop(self, name):
        return re.match(r"sg13g2_s?dfr", self.instances[name][0]) is not None

    def output_register(self, port):
        net = port
        while True:
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.driver:
                fail(f"no driver found for {net}")
            name = self.driver[net]
            cell, pins = self.instances[name]
            if cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                net = pins["A"]
                continue
            if self.is_flop(name):
                return name
            fail(f"{port} is driven by {cell} {name}, not by a register")

    def propagate(self, seeds):
        known = dict(seeds)
        queue = deque(seeds)
        while queue:
            net = queue.popleft()
            for name, _ in self.loads[net]:
                cell, pins = self.instances[name]
                if cell not in self.functions:
                    continue
                for output, value in cell_outputs(self.functions[cell], pins, known).items():
                    if value is not None and known.get(output) != value:
                        known[output] = value
                        queue.append(output)
        return known

    def register_net(self, pattern):
        nets = [pins["Q"] for name, (cell, pins) in self.instances.items()
                if "Q" in pins and re.search(pattern, name) and self.is_flop(name)]
        if not nets:
            fail(f"no register matches {pattern}")
        return nets


def main():
    parser = argparse.ArgumentParser(description="Netlist copy in which one output register loses its reset")
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("output")
    arguments = parser.parse_args()

    netlist = Netlist(Path(arguments.netlist).read_text(), read_cell_functions())
    register = netlist.output_register(arguments.port)
    cell, pins = netlist.instances[register]
    edits = defaultdict(dict)

    reset_driver = netlist.driver.get(pins["RESET_B"])
    if reset_driver is None or netlist.instances[reset_driver][0] != "sg13g2_tiehi":
        # ASYNCHRONOUS RESET
        edits[register]["RESET_B"] = "1'b1"
        print(f"drop_reset: {register} ({arguments.port}) RESET_B {pins['RESET_B']} tied high")
    else:
        # SYNCHRONOUS RESET
        # Reset nets are those whose value differs in and out of reset, with
        # the synchronizers and reset ports as the only known sources and test
        # mode off. In the data cone of the register, each such net is tied to
        # its value out of reset.
        sources = netlist.register_net(r"reset_sync\.stage[23]_q")
        sources += ["core_rst_n", "bus_rst_n", "trst_n"]
        test_mode = netlist.register_net(r"^\\test_mode\$")
        out_of_reset = netlist.propagate({**{net: 1 for net in sources}, **{net: 0 for net in test_mode}})
        in_reset = netlist.propagate({**{net: 0 for net in sources}, **{net: 0 for net in test_mode}})
        reset_nets = {net for net, value in out_of_reset.items() if in_reset.get(net) != value}

        queue = deque([register])
        seen = {register}
        while queue:
            name = queue.popleft()
            cell, pins = netlist.instances[name]
            inputs = ["D"] if name == register else [pin for pin in pins if pin not in netlist.functions[cell][0]]
            for pin in inputs:
                net = pins[pin]
                if net in reset_nets:
                    edits[name][pin] = f"1'b{out_of_reset[net]}"
                    continue
                driver = netlist.driver.get(net)
                if driver and driver not in seen and netlist.instances[driver][0] in netlist.functions:
                    seen.add(driver)
                    queue.append(driver)
        if not edits:
            fail(f"no reset net found in the data cone of {register}")
        for name, pin_edits in edits.items():
            for pin, value in pin_edits.items():
                print(f"drop_reset: {name} pin {pin} ({netlist.instances[name][1][pin]}) tied to {value}")

    # WRITE
    text = netlist.text
    for name, pin_edits in edits.items():
        match = re.search(rf"^\s*\w+\s+{re.escape(name)}\s*\(.*?\);", text, re.S | re.M)
        block = match.group(0)
        for pin, value in pin_edits.items():
            block, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({value})", block)
            if count != 1:
                fail(f"pin {pin} of {name} not found")
        text = text[:match.start()] + block + text[match.end():]
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(f"drop_reset: wrote {arguments.output}")


if __name__ == "__main__":
    main()
