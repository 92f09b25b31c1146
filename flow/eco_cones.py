"""Finds what a functional ECO must copy into the routed database.

Both netlists come from the same synthesis script: the start netlist from the released RTL, the
new one from the patched copy. A cone is the logic between an endpoint (an input pin of a
register, clock gate or macro, or an output port) and the registers, macros, input ports and tie
cells that feed it. Each cone is reduced to a signature that names only its leaves and its cells'
types, so the new netlist's internal names need not match. An endpoint whose signature differs,
or that is new, is changed. The result lists, for every changed endpoint, the cells of its cone in
the new netlist and how their pins meet the leaves, as a Tcl dict for flow/eco_edit.tcl.

usage: eco_cones.py START.v NEW.v LAYOUT.v PATCH.tcl LIBERTY...

START.v and NEW.v are the synthesized netlists, LAYOUT.v the routed start database's netlist.
"""

import hashlib
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def random_pattern(leaf):
    """The same leaf gets the same values in both netlists. A quarter of the patterns each has
    ones at a rate of 1/2, 1/16, 15/16 and 1/256, so that wide AND and OR terms also switch."""
    source = random.Random(int(hashlib.sha256(repr(leaf).encode()).hexdigest(), 16))
    block = PATTERNS // 4
    def word(count, join):
        value = source.getrandbits(block)
        for _ in range(count - 1):
            value = join(value, source.getrandbits(block))
        return value
    half = word(1, None)
    sparse = word(4, lambda a, b: a & b)
    dense = word(4, lambda a, b: a | b)
    rare = word(8, lambda a, b: a & b)
    return half | (sparse << block) | (dense << 2 * block) | (rare << 3 * block)


def evaluate(function, values):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = {name: value for name, value in values.items()}
    names["MASK"] = MASK
    return eval(expression, {"__builtins__": {}}, names) & MASK


def read_liberty(paths):
    """Pin directions by cell, and which cells hold state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                depth = 1
                index = pin.end()
                while depth:
                    brace = body.find("{", index)
                    close = body.find("}", index)
                    if brace != -1 and brace < close:
                        depth += 1
                        index = brace + 1
                    else:
                        depth -= 1
                        index = close + 1
                text_of_pin = body[pin.end():index]
                kind = re.search(r'direction\s*:\s*"?(\w+)"?', text_of_pin)
                if kind:
                    pins[pin.group(1)] = kind.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', text_of_pin)
                if function:
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*pin', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus.group(2))
                if direction:
                    pins[bus.group(1)] = direction.group(1)
            state = bool(re.search(r'\b(ff|latch|ff_bank|clock_gating_integrated_cell|memory)\b\s*[\(:]', body))
            cells[name] = {"pins": pins, "state": state, "functions": functions}
    return cells


def expand_port(declared):
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared)
    if not match:
        return [declared.strip()]
    high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
    step = -1 if high >= low else 1
    return [f"{name.strip()}[{bit}]" for name in names.split(",") for bit in range(high, low + step, step)]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)
        if head[0] in ("input", "output"):
            for name in expand_port(head[1]):
                ports[name] = head[0]
            continue
        if head[0] == "wire":
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", connections.strip(), re.S):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{} \n").split(" , ")]
                bits = [net_name(bit) for part in bits for bit in part.split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin.group(1)] = net_name(value)
        if master not in cells:
            raise ValueError(f"{name}: no Liberty cell {master}")
        instances[name] = (master, pins)
    return ports, instances


def direction(cells, master, pin):
    pins = cells[master]["pins"]
    if pin in pins:
        return pins[pin]
    return pins.get(pin.split("[")[0], "input")


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports, self.instances = read_netlist(path, cells)
        self.driver = {}
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if direction(cells, master, pin) == "output":
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_leaf(self, name):
        master = self.instances[name][0]
        return self.cells[master]["state"] or master.startswith("RM_") or master.startswith("sg13g2_tie")

    def leaf_of(self, net):
        """The leaf that drives net, or None for a combinational cell's output."""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        name, pin = driver
        if self.is_leaf(name):
            master = self.instances[name][0]
            if master.startswith("sg13g2_tie"):
                return ("tie", master)
            return ("pin", name, pin)
        return None

    def value(self, net):
        """The net's values over the random patterns, as one integer of PATTERNS bits."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                if leaf[0] == "tie":
                    self.memo[current] = MASK if "hi" in leaf[1] else 0
                else:
                    self.memo[current] = random_pattern(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = {p: n for p, n in pins.items() if direction(self.cells, master, p) == "input"}
            waiting = [n for n in inputs.values() if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.cells[master]["functions"].get(pin)
            if function is None:
                raise ValueError(f"{name}: {master}/{pin} has no function")
            self.memo[current] = evaluate(function, {p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Input pins of state cells and macros, and output ports, with the net on each."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf(name) or master.startswith("sg13g2_tie"):
                continue
            for pin, net in pins.items():
                if direction(self.cells, master, pin) == "input":
                    found[(name, pin)] = net
        for name, kind in self.ports.items():
            if kind == "output":
                found[("port", name)] = name
        return found

    def cone(self, net, cells):
        """Combinational cells behind net, up to the leaves."""
        if self.leaf_of(net) is not None:
            return
        name = self.driver[net][0]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.instances[name]
        for pin, source in pins.items():
            if direction(self.cells, master, pin) == "input":
                self.cone(source, cells)


def tcl_value(value):
    """Tcl text of dicts, lists and names, each word in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(k)} {tcl_value(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if any(c in text for c in "{}\\") :
        raise ValueError(f"name {text} can't be written in braces")
    return "{" + text + "}"


def main():
    start_path, new_path, layout_path, out_path = sys.argv[1:5]
    cells = read_liberty(sys.argv[5:])
    start = Netlist(start_path, cells)
    new = Netlist(new_path, cells)
    layout = Netlist(layout_path, cells)
    start_ends = start.endpoints()
    new_ends = new.endpoints()

    changed = []
    for end, net in sorted(new_ends.items()):
        if end not in start_ends or new.value(net) != start.value(start_ends[end]):
            changed.append(end)
    removed = sorted(set(start_ends) - set(new_ends))
    added_registers = sorted({name for name, _ in changed if name != "port" and name not in start.instances})

    # Signals that the routed start design already has, found by their values in its own netlist:
    # the layout's repairs may have rebuilt a cone or turned a net's polarity under the same name,
    # so the synthesized netlist can't vouch for the database's nets. A value that is almost
    # constant over the patterns says too little to pair nets by, and a buffer's output is no
    # better than its input, so drivers come first. The sign-off's equivalence check proves the
    # result.
    existing = {}
    for net in sorted(layout.driver):
        value = layout.value(net)
        ones = bin(value).count("1")
        if ones < 64 or PATTERNS - ones < 64:
            continue
        driver = layout.driver[net]
        through_buffer = driver[0] != "port" and layout.instances[driver[0]][0].startswith("sg13g2_buf_")
        if value not in existing or (existing[value][1] and not through_buffer):
            existing[value] = (net, through_buffer)

    def reference(net):
        leaf = new.leaf_of(net)
        if leaf is not None and leaf[0] == "pin" and leaf[1] in added_registers:
            return {"new_register": leaf[1], "pin": leaf[2]}
        if leaf is not None and leaf[0] == "pin":
            return {"register": leaf[1], "pin": leaf[2]}
        if leaf is not None and leaf[0] == "undriven":
            raise ValueError(f"net {net} is undriven in the new netlist")
        value = new.value(net)
        if value in existing:
            return {"existing": existing[value][0]}
        if leaf is not None and leaf[0] == "port":
            return {"port": leaf[1]}
        if leaf is not None and leaf[0] == "tie":
            return {"tie": leaf[1]}
        return {"cone": net}

    # Cells to copy: behind each changed endpoint, back to registers, ports and signals that the
    # database already has. The clock and reset pins of new registers are left to the database's
    # own trees.
    copied = set()
    open_nets = []
    for name, pin in changed:
        if not (name in added_registers and pin in ("CLK", "RESET_B", "SET_B")):
            open_nets.append(new_ends[(name, pin)])
    while open_nets:
        net = open_nets.pop()
        if "cone" not in reference(net):
            continue
        name = new.driver[net][0]
        if name in copied:
            continue
        copied.add(name)
        master, pins = new.instances[name]
        open_nets.extend(n for p, n in pins.items() if direction(cells, master, p) == "input")

    def pins_of(name):
        master, pins = new.instances[name]
        return {pin: (reference(net) if direction(cells, master, pin) == "input" else {"cone": net})
                for pin, net in pins.items()}

    patch = {
        "registers": [{"name": name, "master": new.instances[name][0], "pins": pins_of(name)}
                      for name in added_registers],
        "cells": [{"name": name, "master": new.instances[name][0], "pins": pins_of(name)}
                  for name in sorted(copied)],
        "endpoints": [{"name": name, "pin": pin, "source": reference(new_ends[(name, pin)])}
                      for name, pin in changed
                      if not (name in added_registers and pin in ("CLK", "RESET_B", "SET_B"))],
        "removed_endpoints": [list(end) for end in removed],
    }
    with open(out_path, "w") as out:
        out.write("# Generated by flow/eco_cones.py from the start and the patched netlists.\n")
        out.write(f"set patch {tcl_value(patch)}\n")
    print(f"{len(changed)} changed endpoints, {len(added_registers)} new registers, "
          f"{len(copied)} cells to copy, {len(removed)} endpoints gone")
    for name, pin in changed:
        print(f"  changed {name}/{pin}")
    for cell in patch["cells"]:
        print(f"  copy {cell['master']:18s} {cell['name']}")


if __name__ == "__main__":
    main()
