"""Finds the logic that a patched RTL adds to a synthesized netlist, and writes it as an ECO patch.

The two netlists come from the same flow, so registers, pads and macros keep
their names while gate and net names change. Every register input of the new
netlist is simulated against the old one with the same random values on those
named outputs. Registers that are new, or whose inputs give other values, get
their fan-in cones copied from the new netlist. The patch is JSON for
eco/function.tcl.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"NETLIST DIFFERENCE FAIL: {message}")
    sys.exit(1)


# Liberty functions and pin directions
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 0
        position = match.end() - 1
        start = position
        while True:
            char = text[position]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        body = text[start:position]
        sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"(\w+)'", r"~\1", text)
    text = re.sub(r"\b(\w+)\s+(?=[\w(~])", r"\1 & ", text)
    text = re.sub(r"\)\s+(?=[\w(~])", ") & ", text)
    return text


# Flat netlist
def read_netlist(path):
    text = open(path).read()
    module = text.index("module ")
    header_end = text.index(";", module)
    body = text[header_end + 1:]
    ports = {}
    for kind, high, low, name in PORT.findall(body):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        instances[name.strip()] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, liberty):
        self.ports, self.instances = read_netlist(path)
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, cell, pin):
        view = self.liberty.get(cell)
        if view is None or pin not in view["pins"]:
            return pin in ("Q", "Y", "X", "GCLK", "p2c", "Z", "pad") or pin.startswith("A_DOUT")
        return view["pins"][pin][0] == "output"

    def is_combinational(self, cell):
        view = self.liberty.get(cell)
        return view is not None and not view["sequential"] and not cell.startswith("sg13g2_tie")

    def registers(self):
        return {name: cell for name, (cell, pins) in self.instances.items()
                if cell in self.liberty and self.liberty[cell]["sequential"]
                and not cell.startswith("sg13g2_slgcp") and not cell.startswith("sg13g2_lgcp")}


# Random simulation of the named outputs
class Simulator:
    def __init__(self, netlist, seed_values):
        self.netlist = netlist
        self.values = {}
        self.seed_values = seed_values
        self.functions = {}

    def leaf_value(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = random.getrandbits(WIDTH)
        return self.seed_values[key]

    def net(self, net):
        if net in ("1'b0", "1'h0", ""):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", ""):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.values[current] = self.leaf_value(("port", current))
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.instances[name]
            if cell.startswith("sg13g2_tiehi"):
                self.values[current] = MASK
                stack.pop()
                continue
            if cell.startswith("sg13g2_tielo"):
                self.values[current] = 0
                stack.pop()
                continue
            if not self.netlist.is_combinational(cell):
                self.values[current] = self.leaf_value((name, pin))
                stack.pop()
                continue
            inputs = [net_in for pin_in, net_in in pins.items() if not self.netlist.is_output(cell, pin_in)]
            missing = [net_in for net_in in inputs if net_in not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.netlist.liberty[cell]["pins"][pin][1]
            key = (cell, pin)
            if key not in self.functions:
                self.functions[key] = compile(python_expression(function).strip(), f"{cell}.{pin}", "eval")
            scope = {pin_in: self.values[net_in] for pin_in, net_in in pins.items()
                     if not self.netlist.is_output(cell, pin_in)}
            self.values[current] = eval(self.functions[key], {}, scope) & MASK
            stack.pop()
        return self.values[net]


# Cone of a register input in the new netlist, with buffers taken as wires
def through_buffers(netlist, net):
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if not re.match(r"sg13g2_buf_\d+$", cell):
            break
        net = pins["A"]
    return net


def leaf_reference(netlist, net):
    if net in ("1'b0", "1'h0"):
        return {"constant": 0}
    if net in ("1'b1", "1'h1"):
        return {"constant": 1}
    if net not in netlist.driver:
        return {"port": net}
    name, pin = netlist.driver[net]
    cell = netlist.instances[name][0]
    if cell.startswith("sg13g2_tiehi"):
        return {"constant": 1}
    if cell.startswith("sg13g2_tielo"):
        return {"constant": 0}
    return {"instance": name, "pin": pin}


def copy_cone(netlist, roots, copied, cells, reuse):
    stack = list(roots)
    while stack:
        net = through_buffers(netlist, stack.pop())
        if net in copied or net not in netlist.driver or net in reuse:
            continue
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if not netlist.is_combinational(cell):
            continue
        copied.add(net)
        connections = {}
        for pin_in, net_in in pins.items():
            if netlist.is_output(cell, pin_in):
                connections[pin_in] = {"net": net}
                continue
            source = through_buffers(netlist, net_in)
            if source in reuse:
                connections[pin_in] = reuse[source]
            elif source in netlist.driver and netlist.is_combinational(netlist.instances[netlist.driver[source][0]][0]):
                connections[pin_in] = {"net": source}
                stack.append(source)
            else:
                connections[pin_in] = leaf_reference(netlist, source)
        cells.append({"name": name, "master": cell, "connections": connections})


# Gates of the start layout that already give a net of the new netlist
# A net is matched by its simulated values only where they are neither nearly
# all zeros nor nearly all ones, because rare events look alike in random
# values. The gate must still exist in the layout under its netlist name.
def reusable_nets(old, new, old_simulation, new_simulation, layout_names, roots):
    signatures = {}
    for net, (name, pin) in old.driver.items():
        cell = old.instances[name][0]
        if not old.is_combinational(cell) or re.match(r"sg13g2_buf_\d+$", cell) or name not in layout_names:
            continue
        value = old_simulation.net(net)
        if WIDTH // 64 < bin(value).count("1") < WIDTH - WIDTH // 64:
            signatures.setdefault(value, {"instance": name, "pin": pin, "reused": True})
    reuse = {}
    seen = set()
    stack = list(roots)
    while stack:
        net = through_buffers(new, stack.pop())
        if net in seen or net not in new.driver:
            continue
        seen.add(net)
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        if not new.is_combinational(cell):
            continue
        value = new_simulation.net(net)
        if value in signatures:
            reuse[net] = signatures[value]
            continue
        stack.extend(net_in for pin_in, net_in in pins.items() if not new.is_output(cell, pin_in))
    return reuse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout-names", required=True, help="instance names of the start layout, one a line")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    liberty = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, liberty)
    new = Netlist(arguments.new, liberty)
    old_registers = old.registers()
    new_registers = new.registers()
    if not new_registers:
        fail("no registers in the new netlist")

    # Equal registers that synthesis merged under another name
    # The new netlist may keep a different member of a group of equal
    # registers. A register that only the new netlist has, with the same inputs
    # as one that only the old netlist has, is that register under a new name.
    seed_values = {}
    old_simulation = Simulator(old, seed_values)
    new_simulation = Simulator(new, seed_values)
    gone = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    aliases = {}
    old_outputs = {old.instances[name][1].get("Q"): name for name in gone}
    for name in added:
        output = new.instances[name][1].get("Q")
        if output in old_outputs:
            aliases[name] = old_outputs[output]
    for attempt in range(3):
        for name, old_name in aliases.items():
            seed_values[(name, "Q")] = seed_values.setdefault((old_name, "Q"), random.getrandbits(WIDTH))
        old_simulation.values.clear()
        new_simulation.values.clear()
        gone_inputs = {}
        for name in gone:
            if name in aliases.values():
                continue
            pins = old.instances[name][1]
            gone_inputs[(old_simulation.net(pins["D"]), old_simulation.net(pins.get("RESET_B", "1'b1")))] = name
        for name in added:
            if name in aliases:
                continue
            pins = new.instances[name][1]
            key = (new_simulation.net(pins["D"]), new_simulation.net(pins.get("RESET_B", "1'b1")))
            if key in gone_inputs:
                aliases[name] = gone_inputs.pop(key)
    if gone_inputs:
        fail(f"{len(gone_inputs)} registers of the old netlist are gone, such as {sorted(gone_inputs.values())[:3]}")
    for name, old_name in aliases.items():
        seed_values[(name, "Q")] = seed_values.setdefault((old_name, "Q"), random.getrandbits(WIDTH))
    old_simulation.values.clear()
    new_simulation.values.clear()
    added = [name for name in added if name not in aliases]
    changed = []
    for name in sorted(set(new_registers) & set(old_registers)):
        old_cell, old_pins = old.instances[name]
        new_cell, new_pins = new.instances[name]
        for pin in ("D", "RESET_B", "SET_B"):
            if pin in new_pins and new_simulation.net(new_pins[pin]) != old_simulation.net(old_pins.get(pin, "1'b1")):
                changed.append((name, pin))

    # Clock gates keep no names, so their enables are compared by the registers they clock
    gates_old = defaultdict(set)
    gates_new = defaultdict(set)
    for netlist, gates, simulation in ((old, gates_old, old_simulation), (new, gates_new, new_simulation)):
        for name, (cell, pins) in netlist.instances.items():
            if not cell.startswith("sg13g2_slgcp"):
                continue
            clocked = tuple(sorted(load for load, pin in netlist.loads[pins["GCLK"]] if pin == "CLK"))
            gates[clocked] = simulation.net(pins["GATE"])
    for clocked, value in gates_new.items():
        if clocked and all(register in old_registers for register in clocked) and gates_old.get(clocked) != value:
            fail(f"the clock gate of {clocked[0]} and {len(clocked) - 1} more has another enable")

    layout_names = set()
    for line in open(arguments.layout_names):
        layout_names.add("\\" + line.strip().replace("\\", "") if "\\" in line else line.strip())
    roots = [net for name in added for pin, net in new.instances[name][1].items() if pin not in ("CLK", "Q")]
    roots += [new.instances[name][1][pin] for name, pin in changed]
    reuse = reusable_nets(old, new, old_simulation, new_simulation, layout_names, roots)

    cells = []
    copied = set()
    registers = []
    for name in added:
        cell, pins = new.instances[name]
        inputs = {}
        for pin, net in pins.items():
            if new.is_output(cell, pin) or pin == "CLK":
                continue
            source = through_buffers(new, net)
            if source in reuse:
                inputs[pin] = reuse[source]
            elif source in new.driver and new.is_combinational(new.instances[new.driver[source][0]][0]):
                inputs[pin] = {"net": source}
                copy_cone(new, [source], copied, cells, reuse)
            else:
                inputs[pin] = leaf_reference(new, source)
        clock_net = pins["CLK"]
        templates = sorted(load for load, pin in new.loads[clock_net]
                           if pin == "CLK" and load in old_registers)
        if not templates:
            fail(f"no register of the old netlist shares the clock of {name}")
        registers.append({"name": name, "master": cell, "inputs": inputs, "clock_templates": templates,
                          "output": pins["Q"]})
    reconnections = []
    for name, pin in changed:
        source = through_buffers(new, new.instances[name][1][pin])
        if source in reuse:
            reconnections.append({"instance": name, "pin": pin, "source": reuse[source]})
        elif source in new.driver and new.is_combinational(new.instances[new.driver[source][0]][0]):
            copy_cone(new, [source], copied, cells, reuse)
            reconnections.append({"instance": name, "pin": pin, "source": {"net": source}})
        else:
            reconnections.append({"instance": name, "pin": pin, "source": leaf_reference(new, source)})

    # Renamed registers are found under their old names
    for item in cells:
        for connection in item["connections"].values():
            if connection.get("instance") in aliases:
                connection["instance"] = aliases[connection["instance"]]
    for item in registers:
        for connection in item["inputs"].values():
            if connection.get("instance") in aliases:
                connection["instance"] = aliases[connection["instance"]]

    # New register outputs that reach copied gates are named by their register
    outputs = {register["output"]: register["name"] for register in registers}
    for cell in cells:
        for connection in cell["connections"].values():
            if connection.get("instance") in outputs.values():
                connection["new_register"] = connection.pop("instance")
    for register in registers:
        for connection in register["inputs"].values():
            if connection.get("instance") in outputs.values():
                connection["new_register"] = connection.pop("instance")
    for reconnection in reconnections:
        if reconnection["source"].get("instance") in outputs.values():
            reconnection["source"]["new_register"] = reconnection["source"].pop("instance")

    patch = {"registers": registers, "reconnections": reconnections, "cells": cells, "aliases": aliases}
    with open(arguments.out, "w") as file:
        json.dump(patch, file, indent=1, sort_keys=True)
    counts = defaultdict(int)
    for cell in cells:
        counts[cell["master"]] += 1
    print(f"netlist difference: {len(added)} new registers, {len(changed)} changed register inputs, "
          f"{len(cells)} gates, {len(set(map(str, reuse.values())))} gates of the layout reused")
    for name in added:
        print(f"  new register {name}")
    for name, pin in changed:
        print(f"  changed input {name}/{pin}")
    for name, old_name in sorted(aliases.items()):
        print(f"  renamed register {old_name} -> {name}")
    print("  gates: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
