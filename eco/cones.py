#!/usr/bin/env python3
"""Changed register cones between two synthesized netlists."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")


def progress(message):
    print(f"cones: {message}", flush=True)


def fail(message):
    print(f"cones: FAIL {message}", flush=True)
    sys.exit(1)


# Read the pin directions of every cell from the kit's LEF files
def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [name.strip() for name in text[1:-1].split(",")]
    return [text]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read cells and ports of the top module
def read_netlist(path, outputs):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+bevp\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"{path} has no module bevp")
    body = match.group(1)
    ports = {}
    widths = {}
    for direction, width, names in re.findall(r"^\s*(input|output|wire)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                widths[name] = (high, low)
            if direction != "wire":
                ports[name] = direction
    cells = {}
    for master, name, pins in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign"):
            continue
        if master not in outputs:
            fail(f"{path}: no LEF for cell {master} ({clean(name)})")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            nets = [clean(item) for item in net_list(net) if item.strip()]
            if len(nets) == 1 and re.fullmatch(r"[\w.\[\]$]+", nets[0]) and nets[0] in widths:
                high, low = widths[nets[0]]
                nets = [f"{nets[0]}[{bit}]" for bit in range(high, low - 1, -1)]
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for index, item in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = item
        cells[clean(name)] = (master, connections)
    return ports, widths, cells


# Escape the brackets of an instance name as OpenDB stores it
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Match a name where * is the only wildcard
def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace("\\*", ".*"), name) is not None


def base_pin(pin):
    return pin.split("[")[0]


# Drop the cell type that Yosys appends to a register's name
def register_name(cell):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", cell)


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.widths, self.cells = read_netlist(path, outputs)
        self.outputs = outputs
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if base_pin(pin) in outputs[master]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.input_ports = set()
        for name, direction in self.ports.items():
            if direction != "input":
                continue
            if name in self.widths:
                high, low = self.widths[name]
                self.input_ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                self.input_ports.add(name)
        self.memo = {}
        self.alias = {}

    # Name a register as the released netlist does
    def register(self, cell):
        return self.alias.get(cell, register_name(cell))

    def kind(self, cell):
        master = self.cells[cell][0]
        if SEQUENTIAL.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        return "logic"

    def inputs(self, cell):
        master, connections = self.cells[cell]
        return sorted((pin, net) for pin, net in connections.items() if base_pin(pin) not in self.outputs[master])

    # Describe the logic that drives a net, leaves named by register and port
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1", "1'h0", "1'h1"):
                self.memo[current] = f"const:{current[-1]}"
                stack.pop()
                continue
            if current not in self.driver:
                if current in self.input_ports:
                    self.memo[current] = f"port:{current}"
                else:
                    self.memo[current] = f"undriven:{current}"
                stack.pop()
                continue
            cell, pin = self.driver[current]
            kind = self.kind(cell)
            if kind == "register":
                self.memo[current] = f"reg:{self.register(cell)}:{pin}"
                stack.pop()
                continue
            if kind == "tie":
                self.memo[current] = f"tie:{self.cells[cell][0]}"
                stack.pop()
                continue
            pending = [source for _, source in self.inputs(cell) if source not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = self.cells[cell][0] + ":" + pin + "(" + ",".join(
                f"{input_pin}={self.memo[source]}" for input_pin, source in self.inputs(cell)) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    # List every register input and output port with the signature of its logic
    def endpoints(self):
        found = {}
        for cell in self.cells:
            if self.kind(cell) != "register":
                continue
            for pin, net in self.inputs(cell):
                found[(self.register(cell), pin)] = self.signature(net)
        for name, direction in self.ports.items():
            if direction != "output":
                continue
            bits = [name] if name not in self.widths else [f"{name}[{bit}]" for bit in range(self.widths[name][1], self.widths[name][0] + 1)]
            for bit in bits:
                found[("port", bit)] = self.signature(bit)
        return found

    # Collect the logic cells of a cone down to its leaves
    def cone(self, net, cells):
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            cell, _ = self.driver[current]
            if self.kind(cell) != "logic" or cell in cells:
                continue
            cells.add(cell)
            stack.extend(source for _, source in self.inputs(cell))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, type=Path, help="netlist of the released RTL")
    parser.add_argument("--new", required=True, type=Path, help="netlist of the changed RTL")
    parser.add_argument("--registers", required=True, type=Path, help="names of the registers whose logic changed")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files with the cells' pins")
    parser.add_argument("--out", required=True, type=Path, help="patch description to write")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    progress(f"pin directions of {len(outputs)} cells")
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    progress(f"{len(old.cells)} cells in {args.old.name} of the release, {len(new.cells)} in the changed one")

    # Find the changed registers
    # Synthesis maps unchanged logic differently from run to run, so the
    # registers to copy are named in the patch's own list, and the sign-off's
    # equivalence check proves that every other register kept its function.
    old_registers = {old.register(cell): cell for cell in old.cells if old.kind(cell) == "register"}
    new_registers = {new.register(cell): cell for cell in new.cells if new.kind(cell) == "register"}
    patterns = [line.split("#")[0].strip() for line in args.registers.read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    for pattern in patterns:
        if not any(matches(base, pattern) for base in new_registers):
            fail(f"{pattern} matches no register of the changed netlist")
    listed = sorted(base for base in new_registers if any(matches(base, pattern) for pattern in patterns))
    unnamed = [sum(1 for base in registers if re.fullmatch(r"_\d+_", base)) for registers in (old_registers, new_registers)]
    if unnamed[0] != unnamed[1]:
        fail(f"{unnamed[0]} unnamed registers in the release, {unnamed[1]} in the changed netlist")
    added = sorted(base for base in set(new_registers) - set(old_registers) if not re.fullmatch(r"_\d+_", base))
    for base in added:
        if base not in listed:
            fail(f"new register {base} is not in {args.registers}")
        if not new.cells[new_registers[base]][0].startswith("DFF"):
            fail(f"new register {base} is a {new.cells[new_registers[base]][0]}, not a flop")
    missing = sorted(base for base in set(old_registers) - set(new_registers) if not re.fullmatch(r"_\d+_", base))
    if missing:
        fail(f"registers of the release missing from the changed netlist: {' '.join(missing[:10])}")
    changed = [(base, pin) for base in listed for pin, _ in new.inputs(new_registers[base]) if pin not in ("CLK", "clk")]
    progress(f"{len(listed)} registers to copy, {len(added)} of them new: {' '.join(added)}")

    # Collect the changed cones
    cells = set()
    for base, pin in changed:
        new.cone(new.cells[new_registers[base]][1][pin], cells)
    progress(f"{len(cells)} logic cells in the changed cones")

    # Name registers as the released block does, brackets escaped
    def block_name(base):
        return escape(old_registers.get(base, new_registers[base]))

    names = {cell: f"eco1_cell_{index}" for index, cell in enumerate(sorted(cells))}
    net_numbers = {}

    def net_name(net):
        return f"net:eco1_net_{net_numbers.setdefault(net, len(net_numbers))}"

    def reference(net):
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        if net not in new.driver:
            if net in new.input_ports:
                return f"port:{net}"
            fail(f"net {net} has no driver")
        cell, pin = new.driver[net]
        kind = new.kind(cell)
        if kind == "register":
            base = new.register(cell)
            if base not in old_registers and base not in added:
                fail(f"cone leaf {cell} is not a register of the release")
            return f"{'new' if base in added else 'reg'}:{block_name(base)}:{pin}"
        if kind == "tie":
            return f"tie:{new.cells[cell][0]}:{pin}"
        if cell not in cells:
            fail(f"net {net} leaves the cone at {cell}")
        return net_name(net)

    # Write the patch description
    lines = []
    for base in added:
        cell = new_registers[base]
        master, connections = new.cells[cell]
        clock = connections.get("CLK")
        peers = sorted(old_registers[new.register(other)] for other in new.cells
                       if other != cell and new.kind(other) == "register" and new.register(other) in old_registers
                       and new.cells[other][0].startswith("DFF") and new.cells[other][1].get("CLK") == clock)
        if not peers:
            fail(f"no released register shares the clock of {base}")
        lines.append(f"register {escape(cell)} {master} {' '.join(escape(peer) for peer in peers)}")
    for cell in sorted(cells, key=lambda name: int(names[name].rsplit("_", 1)[1])):
        master, connections = new.cells[cell]
        pins = []
        for pin, net in sorted(connections.items()):
            if base_pin(pin) in outputs[master]:
                pins.append(f"{pin}={net_name(net)}")
            else:
                pins.append(f"{pin}={reference(net)}")
        lines.append(f"cell {names[cell]} {master} {' '.join(pins)}")
    for base, pin in changed:
        lines.append(f"endpoint {block_name(base)} {pin} {reference(new.cells[new_registers[base]][1][pin])}")
    args.out.write_text("".join(line + "\n" for line in lines))
    progress(f"wrote {args.out}: {len(added)} registers, {len(cells)} cells, {len(changed)} endpoints")


if __name__ == "__main__":
    main()
