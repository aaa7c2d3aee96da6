#!/usr/bin/env python3
# ============================================================================
# cones.py    Changed register cones between two synthesized netlists
# ============================================================================
# Usage: cones.py --old OLD.v --new NEW.v --module tpe_capacity
#                 --liberty CELLS.lib --output PATCH.tcl
#
# Writes, as Tcl lists, what the ECO script must build in the start
# database: every register of the module that is new or whose next state
# differs, with the gates of its cone that the start lacks. A net of the new
# cone whose function equals a net of the old module (or its complement, at
# the root) is tapped rather than copied. Functions are compared by random
# simulation over the cone's boundary (register outputs and module inputs),
# so the equivalence check on the patched chip is the proof.

import argparse
import random
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
WORDS = 8
MASK = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, text, name):
        match = re.search(r"^module \\?(" + re.escape(name) + r"\S*)\s*\((.*?)\);(.*?)^endmodule",
                          text, re.S | re.M)
        if not match:
            sys.exit(f"cones: no module {name}")
        self.name = match.group(1)
        body = match.group(3)
        self.inputs = set()
        for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                self.inputs |= set(bits(port.strip(), width))
        self.alias = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
            for a, b in zip(expand(left), expand(right)):
                self.alias[a] = b
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
                net = self.resolve(net.strip())
                if net == "":
                    continue
                connections[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (master, connections)

    def resolve(self, net):
        net = net.lstrip("\\").strip()
        for _ in range(16):
            if net not in self.alias:
                break
            net = self.alias[net].lstrip("\\").strip()
        return net

    def register_key(self, name):
        # Synthesis leaves some registers anonymous: those go by their output
        master, connections = self.cells[name]
        if re.match(r"_\d+_$", name):
            return "q:" + connections.get("Q", connections.get("Q_N", ""))
        return name

    def registers(self):
        return {self.register_key(name): (name, cell) for name, cell in self.cells.items()
                if is_register(cell[0])}


def bits(name, width):
    name = name.lstrip("\\")
    if not width:
        return [name]
    high, low = map(int, width.strip("[]").split(":"))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def expand(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in expression.strip("{}").split(","):
            result += expand(part)
        return result
    match = re.match(r"(\d+)'[hdb]([0-9a-fA-F]+)$", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(2), 16 if "'h" in expression else 10 if "'d" in expression else 2)
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
    match = re.match(r"\\?(\S+)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        return [f"{match.group(1)}[{index}]" for index in range(high, low - 1, -1)]
    return [expression.lstrip("\\")]


def is_register(master):
    return re.match(r"sg13g2_s?df|sg13g2_dl", master) is not None


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell:
                text = match.group(1)
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", text)
                functions[(cell, pin)] = compile(text, cell, "eval")
    return functions


class Simulator:
    def __init__(self, module, functions, boundary):
        self.module = module
        self.functions = functions
        self.boundary = boundary
        self.cache = {}

    def value(self, net):
        if net in self.cache:
            return self.cache[net]
        if net.startswith("1'b"):
            result = [MASK if net == "1'b1" else 0] * WORDS
        elif net not in self.module.driver:
            result = self.boundary(f"port:{net}")
        else:
            name, pin = self.module.driver[net]
            master, connections = self.module.cells[name]
            if is_register(master):
                result = self.boundary(f"reg:{self.module.register_key(name)}")
                if pin == "Q_N":
                    result = [~word & MASK for word in result]
            else:
                function = self.functions.get((master, pin))
                if function is None:
                    sys.exit(f"cones: no function for {master}/{pin}")
                inputs = {p: self.value(n) for p, n in connections.items() if p not in OUTPUT_PINS}
                result = []
                for word in range(WORDS):
                    v = {p: inputs[p][word] for p in inputs}
                    result.append(eval(function) & MASK)
        self.cache[net] = result
        return result


def boundary_values():
    table = {}
    generator = random.Random(1)

    def lookup(name):
        if name not in table:
            table[name] = [generator.getrandbits(64) for _ in range(WORDS)]
        return table[name]
    return lookup


# ----------------------------------------------------------------------------
# Comparison and cones
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

functions = liberty_functions(arguments.liberty)
old = Module(open(arguments.old).read(), arguments.module)
new = Module(open(arguments.new).read(), arguments.module)
lookup = boundary_values()
old_sim = Simulator(old, functions, lookup)
new_sim = Simulator(new, functions, lookup)

old_registers = old.registers()
new_registers = new.registers()
removed = sorted(set(old_registers) - set(new_registers))
if removed:
    sys.exit(f"cones: registers removed by the change: {' '.join(removed)}")

# Signatures of every old net, for taps
# Signatures of every old net, for taps. Buffers give several nets one
# signature, and the flow removes some of them, so each keeps all its nets.
signatures = {}
for net in sorted(set(old.driver) | set(old.loads)):
    signatures.setdefault(tuple(old_sim.value(net)), []).append(net)


def tap(net, root):
    signature = tuple(new_sim.value(net))
    if signature in signatures:
        return (signatures[signature], 0)
    if root:
        inverted = tuple(~word & MASK for word in signature)
        if inverted in signatures:
            return (signatures[inverted], 1)
    return None


changed = []
for key in sorted(new_registers):
    name, (master, connections) = new_registers[key]
    if key in old_registers:
        old_connections = old_registers[key][1][1]
        if old_sim.value(old_connections["D"]) == new_sim.value(connections["D"]):
            continue
    changed.append(key)

def tcl(item):
    if isinstance(item, list):
        return "{" + " ".join(tcl(part) for part in item) + "}"
    text = str(item)
    return "{" + text + "}" if re.search(r"[\s\[\]$\\]", text) else text


cells = []
registers = []
names = {}


def source(net, root=False):
    """The start database's signal for a new net, copying gates as needed."""
    if net.startswith("1'b"):
        return f"const {net[-1]}"
    if net not in new.driver:
        return f"port {net}"
    name, pin = new.driver[net]
    master, connections = new.cells[name]
    if is_register(master):
        key = new.register_key(name)
        start = old_registers[key][0] if key in old_registers else name
        return f"reg {start} {pin}"
    found = tap(net, root)
    if found:
        old_nets, inverted = found
        ports = [old_net for old_net in old_nets if old_net not in old.driver]
        if ports and not inverted:
            return f"port {ports[0]}"
        driven = [old_net for old_net in old_nets if old_net in old.driver]
        return ("inverted " if inverted else "net ") + tcl(driven)
    if net in names:
        return f"new {names[net]}"
    names[net] = len(names)
    pins = []
    for pin_name, input_net in sorted(connections.items()):
        if pin_name in OUTPUT_PINS:
            continue
        pins.append([pin_name, source(input_net)])
    cells.append([names[net], name, master, pin, pins])
    return f"new {names[net]}"


for key in changed:
    name, (master, connections) = new_registers[key]
    pins = []
    for pin, net in sorted(connections.items()):
        if pin in OUTPUT_PINS:
            continue
        pins.append([pin, source(net, root=(pin == "D"))])
    if key in old_registers:
        registers.append([old_registers[key][0], master, "changed", pins])
    else:
        registers.append([name, master, "added", pins])


with open(arguments.output, "w") as stream:
    stream.write("# Written by eco/cones.py from the synthesized netlists; do not edit\n")
    stream.write(f"set patch_module {tcl(new.name)}\n")
    stream.write(f"set patch_registers {tcl(registers)}\n")
    stream.write(f"set patch_cells {tcl(cells)}\n")
    # Pins of the old module that each module input reaches, to find its
    # net in the start database
    ports = sorted(set(re.findall(r"port (\S+?)\}", tcl(registers) + tcl(cells))))
    loads = [[port, [[cell, pin] for cell, pin in old.loads.get(port, [])]] for port in ports]
    stream.write(f"set patch_ports {tcl(loads)}\n")
for register in registers:
    print(f"cones: {register[2]} register {register[0]}: D from {register[3]}")
print(f"cones: {len(changed)} registers changed, {len(cells)} gates copied")
