#!/usr/bin/env python3
# =============================================================================
# eco_delta.py : new and changed logic of a resynthesized netlist
# =============================================================================
"""Writes the cells that a functional ECO adds, as a Tcl file for the ECO stage.

A register is new when the start netlist has no register of its name, and
changed when the combinational fan-in of one of its inputs reaches a new
register. The delta is the fan-in of both, copied from the new netlist back
to registers, ports and macro pins.
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

sys.setrecursionlimit(100000)

CELL_PREFIX = "sky130_fd_sc_hd__"
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|dl|sdl)")


def fail(text):
    print(f"eco_delta: {text}", file=sys.stderr)
    sys.exit(1)


# Flat netlist through yosys, with '/' between levels as in the database
def flat_module(netlist, libraries, top):
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as work:
        script = os.path.join(work, "flat.ys")
        result = os.path.join(work, "flat.json")
        with open(script, "w") as handle:
            for library in libraries:
                handle.write(f"read_liberty -lib {library}\n")
            handle.write(f"read_verilog {netlist}\n")
            handle.write(f"hierarchy -top {top}\n")
            handle.write("setattr -mod -unset keep_hierarchy *\n")
            handle.write("flatten -separator /\n")
            handle.write(f"write_json {result}\n")
        run = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            fail(f"yosys could not flatten {netlist}: {run.stderr.strip()[-400:]}")
        with open(result) as handle:
            return json.load(handle)["modules"][top]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", port_bit(name, port, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"cell {name} ({cell['type']}) has no direction for pin {pin}")
                if directions[pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.drivers[bit] = ("cell", name, pin_bit(pin, bits, index))

    def kind(self, name):
        kind = self.cells[name]["type"]
        if not kind.startswith(CELL_PREFIX):
            return "macro"
        if SEQUENTIAL.match(kind):
            return "register"
        return "gate"

    def registers(self):
        return {name for name in self.cells if self.kind(name) == "register"}

    def inputs(self, name):
        cell = self.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                for index, bit in enumerate(bits):
                    yield pin_bit(pin, bits, index), bit


def port_bit(name, port, index):
    if len(port["bits"]) == 1:
        return name
    offset = port.get("offset", 0)
    if port.get("upto"):
        return f"{name}[{offset + len(port['bits']) - 1 - index}]"
    return f"{name}[{offset + index}]"


def pin_bit(pin, bits, index):
    return pin if len(bits) == 1 else f"{pin}[{index}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock-pins", default="CLK,GATE,GATE_N")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.start, arguments.new, *arguments.liberty]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    start = Netlist(flat_module(arguments.start, arguments.liberty, arguments.top))
    new = Netlist(flat_module(arguments.new, arguments.liberty, arguments.top))
    clock_pins = set(arguments.clock_pins.split(","))

    # Registers by name
    start_registers = start.registers()
    new_registers = new.registers()
    added = sorted(new_registers - start_registers)
    removed = sorted(start_registers - new_registers)
    if removed:
        fail(f"{len(removed)} registers of the start netlist are gone, such as {removed[:5]}")
    if not added:
        fail("the new netlist has no new register")

    # Bits whose combinational fan-in reaches a new register
    reaches = {}

    def reaches_new(bit):
        if bit in ("0", "1", "x", "z"):
            return False
        if bit not in reaches:
            driver = new.drivers.get(bit)
            if driver is None or driver[0] == "port" or new.kind(driver[1]) == "macro":
                reaches[bit] = False
            elif new.kind(driver[1]) == "register":
                reaches[bit] = driver[1] in added
            else:
                reaches[bit] = None
                reaches[bit] = any([reaches_new(b) for _, b in new.inputs(driver[1])])
        if reaches[bit] is None:
            fail(f"combinational loop through bit {bit} of the new netlist")
        return reaches[bit]

    changed = []
    for name in sorted(new_registers & start_registers):
        for pin, bit in new.inputs(name):
            if pin not in clock_pins and reaches_new(bit):
                changed.append(name)
                break
    for name, port in new.ports.items():
        if port["direction"] == "output" and any(reaches_new(bit) for bit in port["bits"]):
            fail(f"output {name} reads a new register, which the ECO stage does not handle")
    for name in new.cells:
        if new.kind(name) == "macro":
            for pin, bit in new.inputs(name):
                if reaches_new(bit):
                    fail(f"macro pin {name}/{pin} reads a new register, which the ECO stage does not handle")

    # Cones of new and changed registers
    nets = {}
    cells = {}
    connections = collections.defaultdict(list)

    def net_of(bit):
        if bit in ("0", "1"):
            fail("a constant in the new netlist's cones; the ECO stage expects tie cells")
        if bit in ("x", "z"):
            fail("an undriven bit in the new netlist's cones")
        driver = new.drivers.get(bit)
        if driver is None:
            fail(f"bit {bit} has no driver in the new netlist")
        if driver[0] == "port":
            return ["port", driver[1]]
        _, name, pin = driver
        kind = new.kind(name)
        if kind == "macro":
            return ["macro", name, pin]
        if kind == "register" and name not in added:
            return ["register", name, pin]
        if bit not in nets:
            nets[bit] = f"eco_net_{len(nets)}"
            copy_cell(name)
        return ["net", nets[bit]]

    def copy_cell(name):
        if name in cells:
            return
        cells[name] = name if name in added else f"eco_cell_{len(cells)}"
        cell = new.cells[name]
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                pin_name = pin_bit(pin, bits, index)
                if cell["port_directions"][pin] == "output":
                    if bit not in nets:
                        nets[bit] = f"eco_net_{len(nets)}"
                    connections[name].append([pin_name, ["net", nets[bit]]])
                elif name in added and pin in clock_pins:
                    connections[name].append([pin_name, ["clock", clock_mates(bit)]])
                else:
                    connections[name].append([pin_name, net_of(bit)])

    # Registers of the start netlist on the same clock bit, for the clock leaf
    def clock_mates(bit):
        mates = []
        for other in sorted(start_registers):
            for pin, other_bit in new.inputs(other):
                if pin in clock_pins and other_bit == bit:
                    mates.append(other)
        if not mates:
            fail(f"no register of the start netlist shares clock bit {bit}")
        return mates

    for name in added:
        copy_cell(name)
    targets = []
    for name in changed:
        for pin, bit in new.inputs(name):
            if pin not in clock_pins:
                targets.append([name, pin, net_of(bit)])

    # Outputs of copied cells that nothing in the delta reads stay open
    read = set()
    for name in cells:
        for pin, reference in connections[name]:
            if reference[0] == "net" and new.cells[name]["port_directions"][pin.split("[")[0]] == "input":
                read.add(reference[1])
    for _, _, reference in targets:
        if reference[0] == "net":
            read.add(reference[1])

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.search(r"[\s{}\\$\[\]\"]", text):
            return "{" + text + "}"
        return text

    kinds = collections.Counter(new.cells[name]["type"] for name in cells)
    gates = sum(count for kind, count in kinds.items() if not SEQUENTIAL.match(kind))
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by flow/eco_delta.py from the resynthesized netlist; do not edit.\n")
        handle.write(f"# start {arguments.start}\n# new   {arguments.new}\n")
        handle.write(f"set eco_new_registers {tcl(added)}\n")
        handle.write(f"set eco_changed_registers {tcl(changed)}\n")
        handle.write("set eco_cells {\n")
        for name in cells:
            handle.write(f"  {tcl([cells[name], new.cells[name]['type'], connections[name]])}\n")
        handle.write("}\n")
        handle.write("set eco_targets {\n")
        for target in targets:
            handle.write(f"  {tcl(target)}\n")
        handle.write("}\n")
        handle.write(f"set eco_unread_nets {tcl(sorted(set(nets.values()) - read))}\n")

    print(f"eco_delta: {len(added)} new registers, {len(changed)} changed registers")
    print(f"eco_delta: {len(cells)} cells in the delta ({len(added)} registers, {gates} gates), "
          f"{len(targets)} register inputs reconnected")
    for kind, count in sorted(kinds.items()):
        print(f"eco_delta:   {count:5d} {kind}")
    print(f"eco_delta: new registers: {' '.join(added)}")
    print(f"eco_delta: changed registers: {' '.join(changed)}")


if __name__ == "__main__":
    main()
