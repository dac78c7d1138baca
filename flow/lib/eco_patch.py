#!/usr/bin/env python3
"""Functional patch between a routed netlist and the synthesis of changed RTL.

Registers, ports and macro pins carry the same names in both netlists. Every
net of both is simulated on the same random values at these leaves, and a
register, clock gate, macro input or output port whose input differs between
them is an end that the change reaches. Its cone is copied from the new
netlist, stopping at every net that the routed netlist already has (same
values and the same leaves), and the routed cells that then drive nothing go.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"outputs": {}, "inputs": [], "sequential": False, "clock_gate": False}
            if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
                cell["sequential"] = True
            if "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
                cell["clock_gate"] = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", strip_groups(pin_body))
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
            cells[name] = cell
    return cells


def block_at(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def strip_groups(body):
    # the pin's own attributes, without its timing and power groups
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def compile_function(expression, mask):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|\S", expression)
    python = []
    for token in tokens:
        if token == "!":
            python.append("~")
        elif token == "*":
            python.append("&")
        elif token == "+":
            python.append("|")
        elif token in "^()":
            python.append(token)
        elif token == "'":
            raise ValueError(f"postfix complement in '{expression}'")
        elif token in ("0", "1"):
            python.append(str(mask) if token == "1" else "0")
        else:
            python.append(f"v['{token}']")
    code = " ".join(python)
    return eval(f"lambda v: ({code}) & {mask}")


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = text.index("module ")
        body = text[start:text.index("endmodule", start)]
        self.ports = {}
        self.instances = {}
        self.assigns = []
        statements = split_statements(body)
        for statement in statements[1:]:
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.read_ports(words[0], words[1])
            elif words[0] in ("wire", "reg", "tri"):
                continue
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((name_of(left), name_of(right)))
            else:
                self.read_instance(statement)

    def read_ports(self, direction, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
        names = match.group(3) if match else text
        for name in names.split(","):
            name = name_of(name)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def read_instance(self, statement):
        match = re.match(r"\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, pins = match.group(1), name_of(match.group(2)), match.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", pins):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [name_of(bit) for bit in value[1:-1].split(",")]
                width = len(bits)
                for position, bit in enumerate(bits):
                    connections[f"{pin.group(1)}[{width - 1 - position}]"] = bit
            else:
                connections[pin.group(1)] = name_of(value)
        self.instances[name] = (master, connections)


def split_statements(body):
    statements = []
    current = []
    depth = 0
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == ";" and depth == 0:
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].split()[0]
    return token


# SIMULATION
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


class Design:
    def __init__(self, netlist, library, width, seed_leaves):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        for name, (master, pins) in netlist.instances.items():
            cell = library.get(master)
            if cell is None:
                self.kind[name] = "macro"
            elif cell["sequential"]:
                self.kind[name] = "register"
            elif not cell["outputs"]:
                self.kind[name] = "physical"
            else:
                self.kind[name] = "logic"
            for pin, net in pins.items():
                if net in CONSTANTS:
                    continue
                base = pin.split("[")[0]
                if cell is not None and base in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif cell is None and seed_leaves.is_macro_output(master, base):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
        self.leaves = seed_leaves
        self.values = {}
        self.functions = {}

    def leaf_name(self, net):
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        name, pin = source
        if name == "port":
            return ("port", pin)
        if name == "assign":
            return None
        if self.kind[name] in ("register", "macro"):
            return ("pin", name, pin)
        return None

    def value(self, net):
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] else 0
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.values[current] = self.mask if CONSTANTS[current] else 0
                stack.pop()
                continue
            leaf = self.leaf_name(current)
            if leaf is not None:
                self.values[current] = self.leaves.value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "assign":
                if pin in self.values or pin in CONSTANTS:
                    self.values[current] = self.value(pin)
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.netlist.instances[name]
            missing = [input_net for input_pin, input_net in pins.items()
                       if input_pin in self.library[master]["inputs"]
                       and input_net not in self.values and input_net not in CONSTANTS]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.value(input_net) for input_pin, input_net in pins.items()
                      if input_pin in self.library[master]["inputs"]}
            self.values[current] = self.evaluate(master, pin, inputs)
            stack.pop()
        return self.values[net]

    def evaluate(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.functions:
            expression = self.library[master]["outputs"][pin]
            if expression is None:
                raise ValueError(f"{master}/{pin} has no function")
            self.functions[key] = compile_function(expression, self.mask)
        for name in self.library[master]["inputs"]:
            inputs.setdefault(name, 0)
        return self.functions[key](inputs)

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in CONSTANTS:
                memo[current] = frozenset()
                stack.pop()
                continue
            leaf = self.leaf_name(current)
            if leaf is not None:
                memo[current] = frozenset([leaf])
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "assign":
                inputs = [pin]
            else:
                master, pins = self.netlist.instances[name]
                inputs = [n for p, n in pins.items() if p in self.library[master]["inputs"]]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            result = frozenset()
            for n in inputs:
                result |= memo[n]
            memo[current] = result
            stack.pop()
        return memo[net]


class Leaves:
    """Random values for every leaf, the same in both netlists."""

    def __init__(self, width, seed, macro_outputs):
        self.width = width
        self.seed = seed
        self.cache = {}
        self.macro_outputs = macro_outputs

    def is_macro_output(self, master, pin):
        return pin in self.macro_outputs.get(master, ())

    def value(self, leaf):
        if leaf not in self.cache:
            generator = random.Random(f"{self.seed}:{leaf}")
            # words of different densities, so that wide ANDs and ORs are seen to switch
            value = 0
            for word in range(self.width // 64):
                density = (0.5, 0.9, 0.1, 0.97, 0.03)[word % 5]
                bits = 0
                for bit in range(64):
                    if generator.random() < density:
                        bits |= 1 << bit
                value |= bits << (64 * word)
            self.cache[leaf] = value
        return self.cache[leaf]


def macro_outputs_from_lef(paths):
    outputs = defaultdict(set)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs[macro.group(1)].add(pin.group(1).split("[")[0])
    return outputs


# PATCH
def data_pins(library, master):
    cell = library.get(master)
    if cell is None:
        return None
    if cell["clock_gate"]:
        return ["ENA"]
    return [pin for pin in cell["inputs"] if pin in ("D",)]


def clock_root(design, net, limit=64):
    """Register, clock gate or port at the head of a clock net, through buffers and inverters."""
    for _ in range(limit):
        source = design.driver.get(net)
        if source is None:
            return ("undriven", net)
        name, pin = source
        if name == "port":
            return ("port", pin)
        if name == "assign":
            net = pin
            continue
        master, pins = design.netlist.instances[name]
        if design.kind[name] == "logic" and re.match(r"(BUF|INV|HB)", master):
            if master.startswith("INV"):
                return ("inverted", name)
            net = pins["A"]
            continue
        return ("cell", name)
    return ("deep", net)


# NAMES
# Synthesis keeps every register's name, but the type suffix may differ between
# two runs, and inferred clock gates are numbered in the order they are made.
# Registers are matched on the name without suffix, and a clock gate on the set
# of registers behind it.
def base_name(name):
    return re.sub(r"\$_[A-Za-z0-9]+_[A-Za-z0-9]*_?$", "", name)


def gate_groups(design, library):
    groups = defaultdict(set)
    for name, (master, pins) in design.netlist.instances.items():
        if design.kind[name] != "register" or library[master]["clock_gate"] or "CLK" not in pins:
            continue
        root = clock_root(design, pins["CLK"])
        if root[0] == "cell":
            groups[root[1]].add(base_name(name))
    return {frozenset(members): gate for gate, members in groups.items()}


def register_names(routed, changed, library):
    renamed = {}
    routed_registers = {}
    for name, (master, pins) in routed.netlist.instances.items():
        if routed.kind[name] == "register" and not library[master]["clock_gate"]:
            routed_registers[base_name(name)] = name
    for name, (master, pins) in changed.netlist.instances.items():
        if changed.kind[name] == "register" and not library[master]["clock_gate"]:
            if name not in routed_registers.values() and base_name(name) in routed_registers:
                renamed[name] = routed_registers[base_name(name)]
    routed_gates = gate_groups(routed, library)
    taken = set(routed.netlist.instances) | set(renamed.values())
    extra = 0
    for members, gate in sorted(gate_groups(changed, library).items(), key=lambda item: item[1]):
        if members in routed_gates:
            renamed[gate] = routed_gates[members]
        elif gate in taken:
            extra += 1
            renamed[gate] = f"eco_clock_gate_{extra}"
    return renamed


def tcl_value(value):
    # braces keep names with brackets and dollars literal
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    if value is None:
        return "{}"
    text = str(value)
    if any(char in text for char in "{}\\"):
        raise ValueError(f"name with a brace or backslash: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--changed", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="macro and block LEFs, for their output pins")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--width", type=int, default=2560)
    parser.add_argument("--seed", default="eco")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    leaves = Leaves(arguments.width, arguments.seed, macro_outputs_from_lef(arguments.lef))
    routed = Design(Netlist(arguments.routed), library, arguments.width, leaves)
    changed_netlist = Netlist(arguments.changed)
    renamed = register_names(routed, Design(changed_netlist, library, arguments.width, leaves), library)
    changed_netlist.instances = {renamed.get(name, name): cell for name, cell in changed_netlist.instances.items()}
    changed = Design(changed_netlist, library, arguments.width, leaves)
    print(f"eco_patch: {sum(1 for a, b in renamed.items() if a != b)} registers and clock gates "
          f"of the changed netlist take the routed netlist's names")

    def physical(design, name):
        return design.kind[name] == "physical"

    # ENDS THAT THE CHANGE REACHES
    # An end differs where its values differ, or where its cone reads a new
    # register: random values rarely hit a decoded address, so values alone can
    # miss a new entry of a read multiplexer.
    problems = []
    new_registers = [name for name in changed.netlist.instances
                     if changed.kind[name] == "register" and name not in routed.netlist.instances]
    new_leaves = {("pin", name, pin) for name in new_registers
                  for pin in library[changed.netlist.instances[name][0]]["outputs"]}
    supports = {}

    def differs(changed_net, routed_net):
        if changed.value(changed_net) != routed.value(routed_net):
            return True
        return bool(changed.support(changed_net, supports) & new_leaves)

    ends = []
    for name, (master, pins) in sorted(changed.netlist.instances.items()):
        kind = changed.kind[name]
        if kind not in ("register", "macro"):
            continue
        if name not in routed.netlist.instances:
            if kind == "macro":
                problems.append(f"new macro {name}")
            continue
        routed_master, routed_pins = routed.netlist.instances[name]
        if kind == "register":
            for pin in data_pins(library, master):
                if differs(pins[pin], routed_pins[pin]):
                    ends.append((name, pin))
            new_clock = clock_root(changed, pins.get("CLK", ""))
            old_clock = clock_root(routed, routed_pins.get("CLK", ""))
            if new_clock != old_clock:
                problems.append(f"{name} clocked from {new_clock}, routed from {old_clock}")
        else:
            for pin, net in pins.items():
                base = pin.split("[")[0]
                # scan pins are stitched after synthesis
                if leaves.is_macro_output(master, base) or base in ("clk", "scan_in", "scan_en"):
                    continue
                if pin not in routed_pins:
                    problems.append(f"{name}/{pin} not in the routed netlist")
                    continue
                if differs(net, routed_pins[pin]):
                    ends.append((name, pin))
    for name in routed.netlist.instances:
        if routed.kind[name] in ("register", "macro") and name not in changed.netlist.instances:
            master = routed.netlist.instances[name][0]
            if not master.startswith("DLL"):
                problems.append(f"register {name} is not in the changed netlist")
    for port, direction in changed.netlist.ports.items():
        if port not in routed.netlist.ports:
            problems.append(f"new port {port}")
            continue
        if direction == "output":
            driver = changed.driver.get(port)
            if port.startswith("scan_out"):
                continue
            if differs(port, port):
                ends.append(("port", port))
    if problems:
        for line in problems:
            print(f"eco_patch: {line}")
        sys.exit("eco_patch: the change reaches more than registers, ports and macro inputs")

    # NETS THAT THE ROUTED NETLIST ALREADY HAS
    routed_support = {}
    changed_support = {}
    by_value = defaultdict(list)
    for net in routed.driver:
        if routed.driver[net][0] == "port" and routed.netlist.ports.get(net) == "input":
            continue
        by_value[routed.value(net)].append(net)

    def routed_equal(net):
        if net in CONSTANTS:
            return None
        value = changed.value(net)
        candidates = by_value.get(value, [])
        if not candidates:
            return None
        support = changed.support(net, changed_support)
        for candidate in sorted(candidates, key=prefer):
            if routed.support(candidate, routed_support) == support:
                return candidate
        return None

    def prefer(net):
        # a register's own output or a port buffer first, then the rest by name
        source = routed.driver[net]
        return (0 if routed.kind.get(source[0]) == "register" else 1, net)

    # COPY OF THE CHANGED CONES
    cells = []
    nets = []
    mapped = {}
    copied = {}
    count = [0]

    def new_net():
        name = f"eco_net_{len(nets)}"
        nets.append(name)
        return name

    def reach(net):
        """Net of the patched layout that carries the changed netlist's net."""
        if net in CONSTANTS:
            return net
        if net in mapped:
            return mapped[net]
        source = changed.driver.get(net)
        if source is None:
            sys.exit(f"eco_patch: {net} has no driver in the changed netlist")
        name, pin = source
        if name == "port":
            mapped[net] = f"@port:{pin}"
            return mapped[net]
        if name == "assign":
            mapped[net] = reach(pin)
            return mapped[net]
        if name in new_registers:
            mapped[net] = register_output(name, pin)
            return mapped[net]
        if changed.kind[name] in ("register", "macro"):
            routed_pins = routed.netlist.instances[name][1]
            if pin not in routed_pins:
                sys.exit(f"eco_patch: {name}/{pin} is unconnected in the routed netlist")
            mapped[net] = routed_pins[pin]
            return mapped[net]
        equal = routed_equal(net)
        if equal is not None:
            mapped[net] = equal
            return equal
        master, pins = changed.netlist.instances[name]
        output = new_net()
        mapped[net] = output
        connections = {}
        for input_pin, input_net in sorted(pins.items()):
            if input_pin in library[master]["outputs"]:
                connections[input_pin] = output if input_net == net else None
            else:
                connections[input_pin] = reach(input_net)
        others = [p for p, n in connections.items() if n is None]
        if others:
            sys.exit(f"eco_patch: {name} has outputs other than {pin} in use")
        count[0] += 1
        cells.append({"name": f"eco_cell_{count[0]}", "master": master, "pins": connections,
                      "source": name})
        return output

    register_nets = {}

    def register_output(name, pin):
        key = (name, pin)
        if key not in register_nets:
            register_nets[key] = new_net()
        return register_nets[key]

    registers = []
    for name in new_registers:
        master, pins = changed.netlist.instances[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in library[master]["outputs"]:
                connections[pin] = register_output(name, pin)
            elif pin in ("CLK", "GCLK"):
                root = clock_root(changed, net)
                if root[0] == "port":
                    connections[pin] = "@clock:" + root[1]
                elif root[0] == "cell" and root[1] in new_registers:
                    connections[pin] = register_output(root[1], "GCLK")
                elif root[0] == "cell" and root[1] in routed.netlist.instances:
                    connections[pin] = "@gated:" + root[1]
                else:
                    sys.exit(f"eco_patch: clock of {name} comes from {root}")
            else:
                connections[pin] = reach(net)
        registers.append({"name": name, "master": master, "pins": connections,
                          "clock_gate": library[master]["clock_gate"]})

    reconnections = []
    for name, pin in ends:
        if name == "port":
            sys.exit(f"eco_patch: output port {pin} changes, which this patch does not handle")
        master, pins = changed.netlist.instances[name]
        reconnections.append({"inst": name, "pin": pin, "net": reach(pins[pin]),
                              "was": routed.netlist.instances[name][1][pin]})

    # ROUTED CELLS LEFT WITHOUT LOADS
    taken = {(item["inst"], item["pin"]) for item in reconnections}
    loads = {net: [load for load in routed.loads.get(net, []) if load not in taken]
             for net in routed.loads}
    for cell in cells + registers:
        for pin, net in cell["pins"].items():
            if net and net in routed.driver and pin not in library[cell["master"]]["outputs"]:
                loads.setdefault(net, []).append((cell["name"], pin))
    removed = []
    queue = [item["was"] for item in reconnections]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net in CONSTANTS:
            continue
        if loads.get(net):
            continue
        source = routed.driver.get(net)
        if source is None or source[0] in ("port", "assign"):
            continue
        name = source[0]
        if routed.kind[name] != "logic":
            continue
        master, pins = routed.netlist.instances[name]
        outputs = [n for p, n in pins.items() if p in library[master]["outputs"]]
        if any(loads.get(n) for n in outputs):
            continue
        seen.update(outputs)
        removed.append(name)
        for pin, input_net in pins.items():
            if pin in library[master]["inputs"] and input_net in loads:
                loads[input_net] = [load for load in loads[input_net] if load[0] != name]
                queue.append(input_net)

    patch = {"registers": registers, "cells": cells, "nets": nets, "reconnections": reconnections,
             "unloaded": sorted(removed)}
    with open(arguments.patch, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    with open(arguments.patch.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write(tcl_value(patch) + "\n")
    print(f"eco_patch: {len(registers)} new registers and clock gates, {len(cells)} new cells, "
          f"{len(reconnections)} inputs moved to new logic, {len(removed)} routed cells left without loads")
    for item in reconnections:
        print(f"eco_patch: {item['inst']}/{item['pin']} now from {item['net']} (was {item['was']})")


if __name__ == "__main__":
    main()
