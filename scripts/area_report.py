import argparse
import collections
import fnmatch
import os
import re
import shlex
import sys
import textwrap
import time
from pathlib import Path


class ReportError(Exception):
    pass


# FIXED SETTINGS
CELL_LIBERTY = "sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_PREFIX = "RM_IHPSG13_"
HIGH_FANOUT = 16
STAGES = [
    ("1_floorplan", "synthesis"),
    ("2_macros", "macro placement"),
    ("3_pins", "pin placement"),
    ("4_scan_swap", "scan flop swap"),
    ("5_grid", "power grid"),
    ("6_global_place", "global placement"),
    ("7_scan_stitch", "scan stitching"),
    ("8_detail_place", "detailed placement"),
    ("9_cts", "clock tree"),
    ("10_repair", "timing repair"),
    ("11_global_route", "global route"),
    ("12_detail_route", "detailed route"),
    ("13_fill", "fill"),
    ("14_eco", "ECO"),
    ("final", "final"),
]

# GROUP KINDS
# A group takes the kind of the first pattern that matches its name.
# Release 1.4 builds the kernel products into the rounding sum and the squares into the power
# sum, so each pair is one kind.
LANE_KINDS = [
    ("kernel products and rounding", ["product_ii", "product_qq", "product_iq", "product_qi", "round_*"]),
    ("subtract and saturate", ["y_sample"]),
    ("squares and power sum", ["low_i", "low_q", "high_i", "high_q", "p_power"]),
    ("peak search", ["peak_*", "done"]),
    ("sequence control", ["cycle", "running", "read_word", "write_word", "quarter", "read_pipe",
                          "first_pending", "next_index", "gate_enable", "wake_delayed"]),
    ("sample and pipeline registers", ["x_*", "y_*", "s_*", "p_*", "high_half", "high_pending",
                                       "pair_*", "kernel_value", "kernel_held", "kernel_valid", "product_valid",
                                       "*_index", "*_valid"]),
    ("clock gates", ["u_gate", "clockgate$_*"]),
]
CORRECTION_KINDS = [
    ("root and divide recurrence", ["u_srt.*", "divisor"]),
    ("normalization", ["shift"]),
    ("threshold square and compare", ["square", "above"]),
    ("quotient and gain", ["quotient", "gain"]),
    ("step product", ["step_bits", "step_product"]),
    ("scale", ["scale"]),
    ("peak products", ["peak_i_bits", "peak_q_bits", "product_i", "product_q"]),
    ("round, saturate and result", ["alpha_i", "alpha_q", "run"]),
    ("sequence control", ["busy", "count", "root_phase", "divide_load", "divide_phase",
                          "step_phase", "peak_phase", "done"]),
    ("clock gates", ["clockgate$_*"]),
]
ANALYSED = [("tr_lane", LANE_KINDS), ("correction_unit", CORRECTION_KINDS)]
ENABLE_KIND = "enable multiplexers"
GATE_ENABLE_KIND = "clock-gate enables"
OTHER_KIND = "other"

# Cells in no cone of their own unit's registers are named by what they feed, nearest first.
SINKS = [
    ("registers", "to registers of other units"),
    ("sram", "to SRAM pins"),
    ("port", "to top ports"),
    ("gate", "to clock gate pins"),
    ("control", "to reset, set or clock pins"),
]
UNREAD = "unread"

LOCATIONS = [
    ("constant", "tie-off nets"),
    ("sram", "SRAM inputs"),
    ("scan", "scan enable"),
    ("port", "top ports"),
    ("control", "reset pins"),
    ("fanout", f"over {HIGH_FANOUT} loads"),
    ("between", "between units"),
    ("within", "within a unit"),
]
APART = ("SRAM macros", "fill cells", "tap cells", "antenna cells")

METHOD = [
    "Logic cells leave out buffers and tie cells, as ``scripts/cell_count.tcl`` does, and include the flops; "
    "areas are the slow corner's Liberty areas, with the flops of synthesis before the scan swap.",
    "Each combinational cell of a unit goes to the register group of that unit in whose D-pin cone it lies, "
    "walking back from the D pins and stopping at register outputs, top ports, macro pins and clock gates. "
    "A cell in the cones of several groups goes to the group whose register is the fewest cells away "
    "(buffers not counted), and ties go to the first group in name order; the column Shared counts these "
    "cells. A cell in no cone of its own unit's registers is named by the nearest thing it feeds.",
    "Enable multiplexers are the cells in the D cone of a flop with an enable tag (``$_DFFE_``) that read that "
    "flop's own Q, directly or through buffers; the kind tables take them out of their groups. Counters, "
    "comparators and shift registers with an enable have cells of their arithmetic that match too, so the "
    "figure is an upper bound for those groups.",
    "A layout cell's stage is the last stage whose DEF holds its name while the DEF before it does not, "
    "and its origin follows from its stage, its name and its master.",
    "Added buffers, inverters and delay cells are sorted by the cells beyond the chain of added buffers "
    "around them, in this order: a tie cell driving it, SRAM input pins, the scan enable port, other top "
    f"ports, reset pins only, more than {HIGH_FANOUT} loads, a driver and loads in different units, and "
    "otherwise within a unit.",
]


# LIBERTY VIEWS
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^";{}]*?)"?\s*;')


def read_liberty(path, library):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, close, attribute, value = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = library.setdefault(name, {"area": None, "pins": {}})
            elif group in ("pin", "bus") and len(stack) == 3 and cell is not None:
                pin = name
        elif close:
            if not stack:
                raise ReportError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif cell is not None:
            if attribute == "area" and len(stack) == 2:
                cell["area"] = float(value)
            elif attribute == "direction" and pin is not None and len(stack) == 3:
                cell["pins"][pin] = value.strip()
    if stack:
        raise ReportError(f"{path}: unbalanced braces")


def load_library(platform, masters):
    library = {}
    read_liberty(platform / "lib" / CELL_LIBERTY, library)
    for master in sorted(master for master in masters if master.startswith(MACRO_PREFIX)):
        read_liberty(platform / "lib" / f"{master}_slow_1p08V_125C.lib", library)
    for master in masters:
        if master not in library or library[master]["area"] is None:
            raise ReportError(f"no Liberty area for {master}")
    return library


def pin_direction(library, master, pin):
    pins = library[master]["pins"]
    if pin in pins:
        return pins[pin]
    base = pin.split("[", 1)[0]
    if base in pins:
        return pins[base]
    raise ReportError(f"pin {pin} of {master} is not in the Liberty views")


# CELL CLASSES
def cell_class(master):
    if master.startswith(MACRO_PREFIX):
        return "macro"
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill"
    if "antenna" in master:
        return "antenna"
    if "tap" in master:
        return "tap"
    if re.match(r"sg13g2_s?df", master):
        return "flop"
    if master.startswith("sg13g2_slgcp"):
        return "gate"
    if master.startswith("sg13g2_buf_"):
        return "buffer"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if master.startswith("sg13g2_dlygate"):
        return "delay"
    if master.startswith("sg13g2_inv_"):
        return "inverter"
    return "logic"


COMBINATIONAL = ("logic", "buffer", "inverter", "delay")


# UNIT NAMES
# As in scripts/cell_count.tcl: an instance one level below a chain, or one level below the top
# elsewhere; a generate block's instance counts as one level.
def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("u_chain") and len(parts) > 3 and parts[1].startswith("g_"):
        return ".".join(parts[:3])
    if parts[0].startswith("u_chain") and len(parts) > 2:
        return ".".join(parts[:2])
    if parts[0].startswith("u_chain"):
        return parts[0] + ".(own)"
    return parts[0]


def group_of(name, unit):
    path, _, leaf = name.rpartition(".")
    leaf = leaf.split("$", 1)[0]
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    inside = (path + ".")[len(unit) + 1:] if path != unit else ""
    return inside + leaf


# NETLIST READER
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
CELL_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(\s*$")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;\s*$")
ELEMENT = re.compile(r"\s*(" + IDENTIFIER + r"|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)\s*(,|$)")


class Cell:
    __slots__ = ("name", "master", "kind", "pins", "inputs", "outputs")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.kind = cell_class(master)
        self.pins = {}
        self.inputs = []
        self.outputs = []


def parse_connection(text, where):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ReportError(f"{where}: unparsed connection {text[:60]}")
        text = text[1:-1].strip()
    nets = []
    position = 0
    while position < len(text):
        match = ELEMENT.match(text, position)
        if not match or match.end() == position:
            raise ReportError(f"{where}: unparsed connection {text[position:position + 60]}")
        if "'" not in match.group(1):
            nets.append(match.group(1).rstrip())
        position = match.end()
    return nets


def read_netlist(path):
    cells = {}
    ports = {}
    cell = None
    header = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            where = f"{path}:{number}"
            stripped = line.strip()
            if header:
                header = not stripped.endswith(");")
                continue
            if stripped == "" or (stripped.startswith("/*") and stripped.endswith("*/")):
                continue
            if cell is not None:
                if stripped == ");":
                    cell = None
                    continue
                match = PIN_LINE.match(line)
                if not match:
                    raise ReportError(f"{where}: unparsed line {stripped[:80]}")
                cell.pins[match.group(1)] = parse_connection(match.group(2), where)
                continue
            if stripped.startswith("module "):
                header = not stripped.endswith(");")
                continue
            if stripped == "endmodule":
                continue

            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                if direction == "inout":
                    raise ReportError(f"{where}: inout port {name}")
                if direction == "wire":
                    continue
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue

            match = CELL_LINE.match(line)
            if match:
                master, name = match.groups()
                name = name.lstrip("\\")
                if name in cells:
                    raise ReportError(f"{where}: cell {name} twice")
                cell = cells[name] = Cell(name, master)
                continue
            raise ReportError(f"{where}: unparsed line {stripped[:80]}")
    if cell is not None or header:
        raise ReportError(f"{path}: ends inside a cell or the module header")
    return cells, ports


class Netlist:
    def __init__(self, path, library):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell in self.cells.values():
            if cell.master not in library:
                raise ReportError(f"{cell.name}: no Liberty view of {cell.master}")
            for pin, nets in cell.pins.items():
                direction = pin_direction(library, cell.master, pin)
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            raise ReportError(f"net {net} has two drivers")
                        self.driver[net] = cell
                        cell.outputs.append(net)
                    else:
                        self.loads[net].append((cell, pin))
                        cell.inputs.append(net)
        self.output_ports = {net for net, direction in self.ports.items() if direction == "output"}


# SYNTHESIS BY UNIT
def read_modules(path):
    modules = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            name, module = line.split()
            modules[name] = module
    return modules


def read_unit_counts(path):
    counts = {}
    total_area = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[-1].isdigit() and fields[-2].isdigit():
            counts[fields[0]] = (int(fields[-2]), int(fields[-1]))
        match = re.match(r"standard-cell area (\d+) um2", line)
        if match:
            total_area = int(match.group(1))
    if "total" not in counts or total_area is None:
        raise ReportError(f"{path}: no total line or area line")
    return counts, total_area


def synthesis_units(netlist, library, modules, reference):
    counts, reference_area = reference
    units = collections.defaultdict(lambda: {"cells": 0, "flops": 0, "buffers": 0, "area": 0.0})
    total = {"cells": 0, "flops": 0, "buffers": 0, "ties": 0, "area": 0.0, "macros": 0}
    for cell in netlist.cells.values():
        if cell.kind == "macro":
            total["macros"] += 1
            continue
        area = library[cell.master]["area"]
        unit = units[unit_of(cell.name)]
        unit["area"] += area
        total["area"] += area
        if cell.kind == "buffer":
            unit["buffers"] += 1
            total["buffers"] += 1
        elif cell.kind == "tie":
            total["ties"] += 1
        else:
            unit["cells"] += 1
            total["cells"] += 1
            if cell.kind == "flop":
                unit["flops"] += 1
                total["flops"] += 1

    # AGAINST UNITS.TXT
    for name, (cells, flops) in counts.items():
        found = total if name == "total" else units.get(name)
        if found is None or (found["cells"], found["flops"]) != (cells, flops):
            given = (found["cells"], found["flops"]) if found else (0, 0)
            raise ReportError(f"unit {name}: units.txt has {cells} cells and {flops} flops, the netlist {given}")
    for name, unit in units.items():
        if unit["cells"] and name not in counts:
            raise ReportError(f"unit {name} is not in units.txt")
    if abs(total["area"] - reference_area) > 1.0:
        raise ReportError(f"standard-cell area {total['area']:.0f} against {reference_area} in units.txt")
    for name in units:
        units[name]["module"] = modules.get(name, "-")
    return units, total


# REGISTER CONES
# Depth counts the cells from a register's D pin back to the cell; buffers add nothing.
def cone(netlist, start_nets):
    depth = {}
    queue = collections.deque((net, 0) for net in start_nets)
    while queue:
        net, reached = queue.popleft()
        cell = netlist.driver.get(net)
        if cell is None or cell.kind not in COMBINATIONAL:
            continue
        level = reached + (0 if cell.kind in ("buffer", "delay") else 1)
        if cell.name in depth and depth[cell.name] <= level:
            continue
        depth[cell.name] = level
        for input_net in cell.inputs:
            if level == reached:
                queue.appendleft((input_net, level))
            else:
                queue.append((input_net, level))
    return depth


# READERS OF Q
def readers(netlist, flop):
    found = []
    nets = list(flop.outputs)
    while nets:
        for load, _ in netlist.loads.get(nets.pop(), ()):
            if load.kind == "buffer":
                nets.extend(load.outputs)
            elif load.kind in ("logic", "inverter"):
                found.append(load)
    return found


def feeds_own_d(netlist, start, flop, members):
    seen = {start.name}
    stack = [start]
    while stack:
        cell = stack.pop()
        for net in cell.outputs:
            for load, pin in netlist.loads.get(net, ()):
                if load is flop and pin == "D":
                    return True
                if load.name in members and load.name not in seen:
                    seen.add(load.name)
                    stack.append(load)
    return False


def nearest_sink(netlist, start):
    seen = {start.name}
    frontier = [start]
    while frontier:
        found = set()
        following = []
        for cell in frontier:
            for net in cell.outputs:
                if net in netlist.output_ports:
                    found.add("port")
                for load, pin in netlist.loads.get(net, ()):
                    if load.kind == "flop":
                        found.add("registers" if pin == "D" else "control")
                    elif load.kind == "macro":
                        found.add("sram")
                    elif load.kind == "gate":
                        found.add("gate")
                    elif load.kind in COMBINATIONAL and load.name not in seen:
                        seen.add(load.name)
                        following.append(load)
        for key, label in SINKS:
            if key in found:
                return label
        frontier = following
    return UNREAD


def kind_of(group, kinds):
    for kind, patterns in kinds:
        if any(fnmatch.fnmatchcase(group, pattern) for pattern in patterns):
            return kind
    return OTHER_KIND


def analyse_unit(netlist, library, unit, kinds):
    prefix = unit + "."
    members = [cell for cell in netlist.cells.values()
               if unit_of(cell.name) == unit and cell.kind not in ("macro", "tie")]
    groups = collections.defaultdict(list)
    for cell in members:
        if cell.kind == "flop":
            groups[group_of(cell.name, unit)].append(cell)

    # CONES OF THE GROUPS
    best = {}
    candidates = collections.Counter()
    cones = {}
    for group in sorted(groups):
        depth = cone(netlist, [flop.pins["D"][0] for flop in groups[group] if flop.pins.get("D")])
        cones[group] = depth
        for name, level in depth.items():
            if not name.startswith(prefix):
                continue
            candidates[name] += 1
            if name not in best or level < best[name][0]:
                best[name] = (level, group)

    # ENABLE MULTIPLEXERS
    enable_cells = set()
    enable_flops = collections.Counter()
    for group, flops in groups.items():
        for flop in flops:
            if "$_DFFE_" not in flop.name:
                continue
            enable_flops[group] += 1
            for reader in readers(netlist, flop):
                if reader.name in cones[group] and reader.name.startswith(prefix) \
                        and feeds_own_d(netlist, reader, flop, cones[group]):
                    enable_cells.add(reader.name)

    # CELLS TO GROUPS
    rows = {}

    def row(group, kind):
        if group not in rows:
            rows[group] = {"kind": kind, "flops": 0, "enable_flops": enable_flops.get(group, 0), "cells": 0,
                           "buffers": 0, "enable": 0, "enable_area": 0.0, "shared": 0, "area": 0.0}
        return rows[group]

    for cell in members:
        area = library[cell.master]["area"]
        if cell.kind == "flop":
            group = group_of(cell.name, unit)
            entry = row(group, kind_of(group, kinds))
            entry["flops"] += 1
        elif cell.kind == "gate":
            group = cell.name[len(prefix):].rpartition(".")[0] or cell.name[len(prefix):]
            group = re.sub(r"^clockgate\$_\d+$", "clockgate$_*", group)
            entry = row(group, kind_of(group, kinds))
        elif cell.name in best:
            group = best[cell.name][1]
            entry = row(group, kind_of(group, kinds))
            if candidates[cell.name] > 1 and cell.kind != "buffer":
                entry["shared"] += 1
        else:
            sink = nearest_sink(netlist, cell)
            entry = row("(" + sink + ")", GATE_ENABLE_KIND if sink == "to clock gate pins" else OTHER_KIND)
        if cell.kind == "buffer":
            entry["buffers"] += 1
            continue
        entry["cells"] += 1
        entry["area"] += area
        if cell.name in enable_cells:
            entry["enable"] += 1
            entry["enable_area"] += area
    return rows


# DEF READERS
def unescape(text):
    return text.replace("\\", "")


def read_components(path):
    components = {}
    declared = None
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise ReportError(f"{path}: no COMPONENTS section")
        for line in file:
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if fields and fields[0] == "-":
                components[unescape(fields[1])] = fields[2]
            elif fields and not fields[0].startswith("+"):
                raise ReportError(f"{path}: unparsed component line {line.strip()[:80]}")
        else:
            raise ReportError(f"{path}: COMPONENTS section not closed")
    if len(components) != declared:
        raise ReportError(f"{path}: {len(components)} components read, {declared} declared")
    return components


# Connections come before the first "+" of a net; the routing after it is skipped.
def read_nets(path):
    nets = {}
    declared = None
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise ReportError(f"{path}: no NETS section")
        current = None
        connecting = False
        for line in file:
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                fields = stripped.split()
                current = nets[unescape(fields[1])] = []
                fields = fields[2:]
                connecting = True
            elif connecting:
                fields = stripped.split()
            else:
                continue
            index = 0
            while index < len(fields):
                if fields[index].startswith("+") or fields[index] == ";":
                    connecting = False
                    break
                if fields[index] != "(" or index + 3 >= len(fields) or fields[index + 3] != ")":
                    raise ReportError(f"{path}: unparsed net line {stripped[:80]}")
                current.append((unescape(fields[index + 1]), unescape(fields[index + 2])))
                index += 4
        else:
            raise ReportError(f"{path}: NETS section not closed")
    if len(nets) != declared:
        raise ReportError(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets


# LAYOUT ORIGINS
def origin_of(name, master, stage):
    kind = cell_class(master)
    leaf = name.rsplit(".", 1)[-1]
    if kind in ("fill", "antenna", "tap", "macro"):
        return {"fill": "fill cells", "antenna": "antenna cells", "tap": "tap cells", "macro": "SRAM macros"}[kind]
    if stage == "synthesis":
        return {"flop": "synthesis: flops (scan twins)", "gate": "synthesis: clock gates",
                "buffer": "synthesis: buffers", "tie": "synthesis: tie cells"}.get(kind, "synthesis: logic")
    if leaf.startswith(("clkbuf", "clkload", "clkinv")):
        return "clock tree: buffers and inverters"
    if kind == "gate":
        return "clock tree: clock gates for the SRAM clocks"
    if leaf.startswith("reset_") or re.fullmatch(r"\w+_rst_n_buffer", leaf):
        return "reset trees"
    if kind == "tie":
        return "tie cells at SRAM pins" if re.fullmatch(r"u_macro_\d+", leaf) else "tie cells"
    if leaf.startswith("hold"):
        return "hold fixing: delay cells" if kind == "delay" else "hold fixing: buffers"
    if leaf.startswith(("input", "output")):
        return "port buffers made delay cells by hold fixing" if kind == "delay" else "port buffers"
    if leaf.startswith("remap"):
        return "rebuilt logic"
    if leaf.startswith("rebuffer"):
        return "placement rebuffering" if stage == "global placement" else "setup buffers"
    if leaf.startswith(("fanout", "load_slew", "max_cap", "split")):
        return "design-rule buffers"
    return "other added cells"


def standard_count(components):
    return sum(1 for master in components.values() if cell_class(master) not in ("fill", "macro"))


class Layout:
    def __init__(self, build, library, netlist):
        self.library = library
        self.stage_of = {}
        self.history = []
        previous = None
        for stage, label in STAGES:
            components = read_components(build / f"{stage}.def")
            if previous is None:
                if set(components) != set(netlist.cells):
                    missing = len(set(netlist.cells) - set(components))
                    extra = len(set(components) - set(netlist.cells))
                    raise ReportError(f"{stage}.def differs from the synthesized netlist: "
                                      f"{missing} missing, {extra} extra")
                added = list(components)
                removed = changed = 0
            else:
                added = [name for name in components if name not in previous]
                removed = sum(1 for name in previous if name not in components)
                changed = sum(1 for name, master in components.items()
                              if name in previous and previous[name] != master)
            for name in added:
                self.stage_of[name] = label
            self.history.append((label, stage, len(added) if previous else 0, removed, changed,
                                 standard_count(components)))
            previous = components
        self.components = previous
        for master in set(self.components.values()):
            if master not in library:
                raise ReportError(f"final.def: no Liberty view of {master}")

        # NET CONNECTIONS
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, connections in read_nets(build / "final.def").items():
            for name, pin in connections:
                if name == "PIN":
                    direction = netlist.ports.get(pin)
                    if direction is None:
                        raise ReportError(f"final.def: port {pin} is not in the synthesized netlist")
                    if direction == "input":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = self.components.get(name)
                if master is None:
                    raise ReportError(f"final.def: net {net} names an unknown cell {name}")
                if pin_direction(library, master, pin) == "output":
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append(net)
        self.unit_guesses = {}

    def origin(self, name):
        return origin_of(name, self.components[name], self.stage_of[name])

    # Added buffers, inverters and delay cells, outside the clock tree and rebuilt logic.
    def transparent(self, name):
        if name == "PIN" or self.stage_of.get(name) == "synthesis":
            return False
        leaf = name.rsplit(".", 1)[-1]
        return cell_class(self.components[name]) in ("buffer", "inverter", "delay") \
            and not leaf.startswith(("clkbuf", "clkload", "remap"))

    def source(self, name):
        net = self.inputs[name][0] if self.inputs[name] else None
        while net is not None:
            driver = self.driver.get(net)
            if driver is None or not self.transparent(driver[0]):
                return driver
            inputs = self.inputs[driver[0]]
            net = inputs[0] if inputs else None
        return None

    def sinks(self, name):
        found = []
        nets = list(self.outputs[name])
        seen = set()
        while nets:
            for load in self.loads.get(nets.pop(), ()):
                if self.transparent(load[0]):
                    if load[0] not in seen:
                        seen.add(load[0])
                        nets.extend(self.outputs[load[0]])
                else:
                    found.append(load)
        return found

    # Added cells other than buffers carry no hierarchy; they take the unit of the first cell
    # around them that has one.
    def unit(self, name):
        if name == "PIN":
            return "(port)"
        if name in self.unit_guesses:
            return self.unit_guesses[name]
        self.unit_guesses[name] = None
        guess = None
        if self.stage_of.get(name) == "synthesis" or "." in name:
            guess = unit_of(name)
        else:
            for net in self.outputs[name] + self.inputs[name]:
                neighbours = self.loads.get(net, []) + ([self.driver[net]] if net in self.driver else [])
                for other, _ in neighbours:
                    if other not in (name, "PIN") and not self.transparent(other):
                        guess = self.unit(other)
                        if guess:
                            break
                if guess:
                    break
        self.unit_guesses[name] = guess
        return guess

    def sram_input(self, connection):
        master = self.components.get(connection[0], "")
        return master.startswith(MACRO_PREFIX) and pin_direction(self.library, master, connection[1]) != "output"

    def location(self, name):
        source = self.source(name)
        sinks = self.sinks(name)
        if source and source[0] != "PIN" and cell_class(self.components[source[0]]) == "tie":
            return "constant"
        if any(self.sram_input(load) for load in sinks):
            return "sram"
        if source == ("PIN", "scan_en"):
            return "scan"
        if (source and source[0] == "PIN") or any(load[0] == "PIN" for load in sinks):
            return "port"
        if sinks and all(pin in ("RESET_B", "SET_B") for _, pin in sinks):
            return "control"
        if len(sinks) > HIGH_FANOUT:
            return "fanout"
        source_unit = self.unit(source[0]) if source else None
        load_units = {self.unit(load[0]) for load in sinks} - {None}
        if source_unit and load_units - {source_unit}:
            return "between"
        return "within"

    def drives_sram(self, name):
        return any(self.sram_input(load) for net in self.outputs[name] for load in self.loads.get(net, ()))

    def on_sram_net(self, name):
        return any(self.sram_input(load) for net in self.outputs[name] + self.inputs[name]
                   for load in self.loads.get(net, ()))


# TABLE OUTPUT
NUMBER = re.compile(r"^(-?[\d,.]+( %)?|-|)$")


class Table:
    def __init__(self, title, header):
        self.title = title
        self.header = header
        self.rows = []

    def add(self, *cells):
        if len(cells) != len(self.header):
            raise ReportError(f"table {self.title}: row of {len(cells)} cells for {len(self.header)} columns")
        self.rows.append([figure(cell) for cell in cells])

    def lines(self, indent=""):
        lines = [self.header] + self.rows
        widths = [max(len(line[index]) for line in lines) for index in range(len(self.header))]
        numeric = [index > 0 and all(NUMBER.match(row[index]) for row in self.rows)
                   for index in range(len(self.header))]
        text = []
        for line in lines:
            cells = [cell.rjust(widths[index]) if numeric[index] else cell.ljust(widths[index])
                     for index, cell in enumerate(line)]
            text.append((indent + "  ".join(cells)).rstrip())
        return text, indent + "  ".join("=" * width for width in widths)

    def text(self):
        rows, _ = self.lines()
        return "\n".join([self.title, "-" * len(self.title)] + rows)

    # A simple table; every row has a first cell, which such a table needs.
    def rst(self):
        rows, rule = self.lines("   ")
        return "\n".join([f".. table:: {self.title}", "", rule, rows[0], rule] + rows[1:] + [rule])


def figure(value):
    if isinstance(value, float):
        return f"{value:,.0f}"
    if isinstance(value, int):
        return f"{value:,}"
    return str(value)


def share(part, whole):
    return f"{100.0 * part / whole:.1f} %" if whole else "-"


# SYNTHESIS TABLES
def unit_table(units, total, label):
    table = Table(f"Synthesis by unit, {label}",
                  ["Unit", "Module", "Logic cells", "Flops", "Buffers", "Area, um2", "Share of cells"])
    for name in sorted(units):
        unit = units[name]
        if unit["cells"] or unit["buffers"]:
            table.add(name, unit["module"], unit["cells"], unit["flops"], unit["buffers"], unit["area"],
                      share(unit["cells"], total["cells"]))
    table.add("total", "", total["cells"], total["flops"], total["buffers"], total["area"], "100.0 %")
    return table


def group_tables(netlist, library, units, module, kinds, label):
    instances = sorted((name for name in units if units[name]["module"].startswith(module)),
                       key=lambda name: re.sub(r"\.g_\w+\.", ".", name))
    if not instances:
        raise ReportError(f"{label}: no instance of {module}")
    results = {}
    for instance in instances:
        rows = analyse_unit(netlist, library, instance, kinds)
        for field in ("cells", "buffers"):
            counted = sum(entry[field] for entry in rows.values())
            if counted != units[instance][field]:
                raise ReportError(f"{instance}: groups hold {counted} {field}, the unit {units[instance][field]}")
        results[instance] = rows
    groups = sorted({group for rows in results.values() for group in rows})
    kind_order = [kind for kind, _ in kinds] + [ENABLE_KIND, GATE_ENABLE_KIND, OTHER_KIND]
    all_cells = sum(units[instance]["cells"] for instance in instances)

    def value(instance, group, field):
        return results[instance].get(group, {}).get(field, 0)

    def total(group, field):
        return sum(value(instance, group, field) for instance in instances)

    def group_kind(group):
        for instance in instances:
            if group in results[instance]:
                return results[instance][group]["kind"]
        return OTHER_KIND

    # BY REGISTER GROUP
    fields = ("flops", "enable_flops", "cells", "enable", "shared", "area", "buffers")
    group_table = Table(f"{module} by register group, {len(instances)} instances together, {label}",
                        ["Group", "Kind", "Flops", "Enable flops"] + instances +
                        ["All cells", "Enable muxes", "Shared", "Area, um2", "Buffers"])
    ordered = sorted(groups, key=lambda group: (kind_order.index(group_kind(group)), -total(group, "cells"), group))
    sums = collections.Counter()
    for group in ordered:
        values = {field: total(group, field) for field in fields}
        sums.update(values)
        group_table.add(group, group_kind(group), values["flops"], values["enable_flops"],
                        *[value(instance, group, "cells") for instance in instances], values["cells"],
                        values["enable"], values["shared"], values["area"], values["buffers"])
    group_table.add("total", "", sums["flops"], sums["enable_flops"],
                    *[units[instance]["cells"] for instance in instances], sums["cells"], sums["enable"],
                    sums["shared"], sums["area"], sums["buffers"])

    # BY KIND
    kind_cells = {instance: collections.Counter() for instance in instances}
    kind_area = {instance: collections.Counter() for instance in instances}
    kind_flops = collections.Counter()
    for instance in instances:
        for values in results[instance].values():
            kind_cells[instance][values["kind"]] += values["cells"] - values["enable"]
            kind_cells[instance][ENABLE_KIND] += values["enable"]
            kind_area[instance][values["kind"]] += values["area"] - values["enable_area"]
            kind_area[instance][ENABLE_KIND] += values["enable_area"]
            kind_flops[values["kind"]] += values["flops"]
        if sum(kind_cells[instance].values()) != units[instance]["cells"]:
            raise ReportError(f"{instance}: kinds hold {sum(kind_cells[instance].values())} cells")
    cell_table = Table(f"{module} by kind, cells, {label}",
                       ["Kind"] + instances + ["All cells", "Of them flops", "Share"])
    for kind in kind_order:
        cells = sum(kind_cells[instance][kind] for instance in instances)
        cell_table.add(kind, *[kind_cells[instance][kind] for instance in instances], cells, kind_flops[kind],
                       share(cells, all_cells))
    cell_table.add("total", *[units[instance]["cells"] for instance in instances], all_cells,
                   sum(kind_flops.values()), "100.0 %")
    all_area = sum(sum(kind_area[instance].values()) for instance in instances)
    area_table = Table(f"{module} by kind, area in um2 without buffers, {label}",
                       ["Kind"] + instances + ["All, um2", "Share"])
    for kind in kind_order:
        area = sum(kind_area[instance][kind] for instance in instances)
        area_table.add(kind, *[kind_area[instance][kind] for instance in instances], area, share(area, all_area))
    area_table.add("total", *[sum(kind_area[instance].values()) for instance in instances], all_area, "100.0 %")

    note = (f"In the {len(instances)} {module} instances {sums['shared']:,} of {all_cells:,} cells lie "
            f"in the cones of more than one group, and {sums['enable']:,} cells are enable multiplexers.")
    return [group_table, cell_table, area_table], note


# LAYOUT TABLES
def stage_table(layout, label):
    table = Table(f"Layout cells by stage, {label}",
                  ["Stage", "DEF", "Added", "Removed", "Master changed", "Standard cells after"])
    for stage_label, stage, added, removed, changed, standard in layout.history:
        table.add(stage_label, f"{stage}.def", added, removed, changed, standard)
    return table


def origin_table(layout, label):
    origins = collections.OrderedDict()
    for apart in ("antenna cells", "tap cells"):
        origins[(apart, "-")] = [0, 0.0, 0]
    for name, master in layout.components.items():
        origin = layout.origin(name)
        stage = "-" if origin in ("antenna cells", "tap cells") else layout.stage_of[name]
        entry = origins.setdefault((origin, stage), [0, 0.0, 0])
        entry[0] += 1
        entry[1] += layout.library[master]["area"]
        entry[2] += int(cell_class(master) == "inverter")
    if not any(stage == "scan stitching" for _, stage in origins):
        origins[("scan stitching: added cells", "scan stitching")] = [0, 0.0, 0]

    stage_order = [stage_label for _, stage_label in STAGES]
    placed = sorted((key for key in origins if key[0] not in APART),
                    key=lambda key: (stage_order.index(key[1]), key[0]))
    placed_cells = sum(origins[key][0] for key in placed)
    placed_area = sum(origins[key][1] for key in placed)
    table = Table(f"Layout cells by origin, final.def, {label}",
                  ["Origin", "Stage", "Cells", "Of them inverters", "Area, um2", "Share of cells"])
    for key in placed:
        cells, area, inverters = origins[key]
        table.add(key[0], key[1], cells, inverters, area, share(cells, placed_cells))
    table.add("placed standard cells", "", placed_cells, sum(origins[key][2] for key in placed), placed_area,
              "100.0 %")
    for key in origins:
        if key[0] in APART:
            table.add(key[0] + " (apart)", key[1], origins[key][0], "", origins[key][1], "")
    macros = sum(origins[key][0] for key in origins if key[0] == "SRAM macros")
    diodes_taps = sum(origins[key][0] for key in origins if key[0] in ("antenna cells", "tap cells"))
    fill = sum(origins[key][0] for key in origins if key[0] == "fill cells")
    return table, placed_cells, placed_area, macros, diodes_taps, fill


def location_table(layout, label):
    locations = collections.OrderedDict()
    for name in layout.components:
        if layout.transparent(name):
            locations.setdefault(layout.origin(name), collections.Counter())[layout.location(name)] += 1
    table = Table(f"Added buffers, inverters and delay cells by where they sit, final.def, {label}",
                  ["Origin"] + [text for _, text in LOCATIONS] + ["All"])
    columns = collections.Counter()
    for origin, counts in locations.items():
        columns.update(counts)
        table.add(origin, *[counts[key] for key, _ in LOCATIONS], sum(counts.values()))
    table.add("all", *[columns[key] for key, _ in LOCATIONS], sum(columns.values()))
    return table


def hold_table(layout, label):
    hold = [name for name in layout.components if layout.origin(name).startswith("hold fixing")]
    delay = [name for name, master in layout.components.items() if cell_class(master) == "delay"]
    either = sorted(set(hold) | set(delay))
    table = Table(f"Hold buffers and delay cells, final.def, {label}",
                  ["Cells", "All", "Driving an SRAM input pin", "On a net with an SRAM input pin"])
    for text, names in (("hold buffers and delay cells of hold fixing", hold),
                        ("delay cells of any origin", delay), ("either of them", either)):
        table.add(text, len(names), sum(1 for name in names if layout.drives_sram(name)),
                  sum(1 for name in names if layout.on_sram_net(name)))
    return table


# ONE BUILD
def clock_period(build):
    text = (build / "seabed_ofdm.sdc").read_text()
    match = re.search(r"create_clock\s+-name\s+core_clk\s+-period\s+([0-9.]+)", text)
    if not match:
        raise ReportError(f"{build}/seabed_ofdm.sdc: no core_clk period")
    return float(match.group(1))


def flow_cell_count(build):
    text = (build / "reports" / "final.txt").read_text()
    match = re.search(r"^cells (\d+), fill cells (\d+)$", text, flags=re.M)
    if not match:
        raise ReportError(f"{build}/reports/final.txt: no line of cells and fill cells")
    return int(match.group(1)), int(match.group(2))


def report_build(build, platform):
    label = f"{build.name} ({1000.0 / clock_period(build):.0f} MHz)"
    synth = build / "synth"
    netlist_path = synth / "seabed_ofdm.v"
    masters = set()
    with open(netlist_path) as file:
        for line in file:
            match = CELL_LINE.match(line)
            if match:
                masters.add(match.group(1))
    library = load_library(platform, masters)
    netlist = Netlist(netlist_path, library)
    units, total = synthesis_units(netlist, library, read_modules(synth / "instances.txt"),
                                   read_unit_counts(synth / "units.txt"))
    tables = [unit_table(units, total, label)]
    notes = [f"In synthesis {total['ties']} tie cells are counted in the area and in no unit's cells, and "
             f"{total['macros']} SRAM macros are left out."]

    for module, kinds in ANALYSED:
        more, note = group_tables(netlist, library, units, module, kinds, label)
        tables += more
        notes.append(note)

    layout = Layout(build, library, netlist)
    tables.append(stage_table(layout, label))
    table, placed_cells, placed_area, macros, diodes_taps, fill = origin_table(layout, label)
    tables += [table, location_table(layout, label), hold_table(layout, label)]

    # CROSS-CHECKS
    flow_cells, flow_fill = flow_cell_count(build)
    table = Table(f"Cross-checks, {label}", ["Figure", "Flow report", "This count"])
    table.add("cells other than fill (with SRAMs, antenna and tap cells), reports/final.txt", flow_cells, placed_cells + macros + diodes_taps)
    table.add("fill cells, reports/final.txt", flow_fill, fill)
    table.add("logic cells, synth/units.txt", total["cells"], total["cells"])
    tables.append(table)
    if flow_cells != placed_cells + macros + diodes_taps or flow_fill != fill:
        raise ReportError(f"{label}: final.def counts differ from reports/final.txt")
    notes.append(f"In final.def {placed_cells:,} placed standard cells, {macros} SRAM macros and {diodes_taps} antenna "
                 f"or tap cells make the flow's {flow_cells:,} cells; the standard cells take {placed_area:,.0f} um2 "
                 "without fill.")
    return label, tables, notes


# TABLES DOCUMENT
def write_document(path, results, command):
    lines = ["Release 1.3 area by unit, register group and layout origin",
             "===========================================================", "",
             "These tables come from ``scripts/area_report.py``, run on the builds of release 1.3",
             "listed below by this command::", "", "    " + command, ""]
    for build, label, _, _ in results:
        lines.append(f"* ``{build}``, {label}")
    lines.append("")
    for paragraph in METHOD:
        lines += textwrap.wrap(paragraph, 78) + [""]
    for build, label, tables, notes in results:
        heading = f"Build {label}"
        lines += [heading, "-" * len(heading), ""]
        lines += textwrap.wrap(f"Read from ``{build}``. " + " ".join(notes), 78) + [""]
        for table in tables:
            lines += [table.rst(), ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("builds", nargs="+", type=Path)
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--platform", type=Path)
    arguments = parser.parse_args()
    platform = arguments.platform
    if platform is None:
        if "FLOW_HOME" not in os.environ:
            raise ReportError("FLOW_HOME is not set and no --platform is given")
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"

    started = time.monotonic()
    results = []
    for build in arguments.builds:
        build = build.resolve()
        print(f"build folder read: {build}")
        label, tables, notes = report_build(build, platform)
        for table in tables:
            print()
            print(table.text())
        print()
        for note in notes:
            print(f"{label}: {note}")
        print()
        results.append((build, label, tables, notes))
    print(f"run time {time.monotonic() - started:.1f} s")

    if arguments.rst:
        write_document(arguments.rst, results, shlex.join(["python3"] + sys.argv))


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"area_report: {error}", file=sys.stderr)
        sys.exit(1)
