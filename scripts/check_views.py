import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

DESIGN = "seabed_ofdm"
MODES = ["func", "shift"]
RC_CORNERS = ["min", "typ", "max"]
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SIDES = [
    (r"cell\d_", "west"),
    (r"(carrier|ifft|gi)\d_", "east"),
    (r"(core_clk|core_rst_n|symbol_strobe)$", "north"),
    (r"(fabric_clk|fabric_rst_n|s_axi_|scan_)", "south"),
]
CLOCKS = {"core_clk", "fabric_clk"}
RESETS = {"core_rst_n", "fabric_rst_n"}
SRAM_PREFIX = "RM_IHPSG13_"

views = Path(sys.argv[1])
gds_path = Path(sys.argv[2])
repository = Path(__file__).resolve().parent.parent
# The grade's constraints folder (CONSTRAINTS, from the Makefile), or the released one.
constraints_dir = repository / os.environ.get("CONSTRAINTS", "constraints")
platform = Path(os.environ.get("PLATFORM_DIR", ""))

files = {
    "gds": gds_path,
    "lef": views / f"{DESIGN}.lef",
    "netlist": views / f"{DESIGN}.v",
    "power netlist": views / f"{DESIGN}_pg.v",
    "undriven sdc": views / f"{DESIGN}_func_undriven.sdc",
}
files.update({f"spef {rc}": views / f"{DESIGN}_{rc}.spef" for rc in RC_CORNERS})
files.update({f"sdc {mode}": views / f"{DESIGN}_{mode}.sdc" for mode in MODES})
files.update({f"liberty {corner}": views / f"{DESIGN}_{corner}.lib" for corner in CORNERS})

results = []


def check(name):
    def run(function):
        try:
            problems = function()
        except Exception as error:
            problems = [f"could not run: {type(error).__name__}: {error}"]
        results.append((name, problems))
        status = "PASS" if not problems else "FAIL"
        detail = "" if not problems else ": " + "; ".join(problems[:6])
        if len(problems) > 6:
            detail += f"; and {len(problems) - 6} more"
        print(f"{status}  {name}{detail}", flush=True)
        return function
    return run


def text(key):
    return files[key].read_text()


def side_of(name):
    for pattern, side in SIDES:
        if re.match(pattern, name):
            return side
    return None


def bits(ports):
    """{bit name: direction} of {port: (direction, msb, lsb)}."""
    found = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            found[name] = direction
        else:
            step = 1 if lsb >= msb else -1
            for index in range(msb, lsb + step, step):
                found[f"{name}[{index}]"] = direction
    return found


def compare(label, expected, actual):
    problems = []
    missing = sorted(set(expected) - set(actual))
    extra = sorted(set(actual) - set(expected))
    if missing:
        problems.append(f"{len(missing)} {label} missing, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} {label} not in the netlist, such as {extra[0]}")
    for name in sorted(set(expected) & set(actual)):
        if expected[name] != actual[name]:
            problems.append(f"{name} is {actual[name]}, not {expected[name]}")
    return problems


# FILES
@check("every view present and not empty")
def _():
    return [f"{key} {path} missing or empty" for key, path in files.items()
            if not path.is_file() or path.stat().st_size == 0]


# READ BY AN OPEN TIMER
# Each SDC is read with only the netlist, the kit's typical Liberty and the block's views, as the
# chip team would, and any error or warning fails it. The sessions run while the other items are
# checked.
def timer_session(mode):
    libraries = [platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += sorted((platform / "lib").glob(f"{SRAM_PREFIX}*_typ_1p20V_25C.lib"))
    script = "".join(f"read_liberty {path}\n" for path in libraries)
    script += "".join(f"read_liberty {files[f'liberty {corner}']}\n" for corner in CORNERS)
    script += f"read_verilog {files['netlist']}\nlink_design {DESIGN}\n"
    script += f"read_sdc {files[f'sdc {mode}']}\n"
    script += 'puts "clocks [llength [all_clocks]] inputs [llength [all_inputs]]"\n'

    # The timing views leave out the exceptions between the clocks, which is harmless only while
    # no path from or to a port crosses between them.
    if mode == "func":
        clock_of = {}
        for kind, clock, port in re.findall(r"^set_(input|output)_delay \S+ -clock \[get_clocks \{(\w+)\}\].*\[get_ports \{(\S+)\}\]$",
                                            files["sdc func"].read_text(), re.M):
            clock_of.setdefault((kind, clock), set()).add(port)
        for clock in sorted(CLOCKS):
            for other in sorted(CLOCKS - {clock}):
                inputs = " ".join(sorted(clock_of.get(("input", clock), [])))
                outputs = " ".join(sorted(clock_of.get(("output", clock), [])))
                script += (f'puts "crossing {clock} inputs to {other} [llength [find_timing_paths '
                           f'-from [get_ports {{{inputs}}}] -to [get_clocks {other}] -group_path_count 1]]"\n')
                script += (f'puts "crossing {other} to {clock} outputs [llength [find_timing_paths '
                           f'-from [get_clocks {other}] -to [get_ports {{{outputs}}}] -group_path_count 1]]"\n')
    handle = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    handle.write(script)
    handle.close()
    try:
        process = subprocess.Popen(["sta", "-no_splash", "-exit", handle.name], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        os.unlink(handle.name)
        return error, None
    return process, handle.name


sessions = {}
timer_output = {}
for mode in MODES:
    needed = ["netlist", f"sdc {mode}"] + [f"liberty {corner}" for corner in CORNERS]
    if all(files[key].is_file() for key in needed):
        sessions[mode] = timer_session(mode)

# NETLISTS
def read_netlist(key):
    source = text(key)
    modules = re.findall(r"^module\s+(\S+)", source, re.M)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", source, re.M):
        for name in names.replace(",", " ").split():
            ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    instances = {}
    supplies = {}
    for statement in source.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match or match.group(1) in {"module", "wire", "assign", "input", "output", "inout"}:
            continue
        instances[match.group(2)] = match.group(1)
        supplies[match.group(2)] = {net for net in SUPPLIES if re.search(rf"\(\s*{net}\s*\)", statement)}
    return modules, ports, instances, supplies


netlist = {}


@check("netlist: one flat module, ports with direction and width")
def _():
    modules, ports, instances, _ = read_netlist("netlist")
    netlist.update(modules=modules, ports=ports, instances=instances)
    problems = []
    if modules != [DESIGN]:
        problems.append(f"modules {modules}, not only {DESIGN}")
    if any(name in SUPPLIES for name in ports):
        problems.append("supply ports in the plain netlist")
    if not ports or not instances:
        problems.append("no ports or no instances")
    return problems


@check("power netlist: same ports plus VDD and VSS, every instance on both supplies")
def _():
    modules, ports, instances, supplies = read_netlist("power netlist")
    problems = []
    if modules != [DESIGN]:
        problems.append(f"modules {modules}, not only {DESIGN}")
    expected = dict(netlist["ports"])
    expected.update({name: ("inout", None, None) for name in SUPPLIES})
    problems += compare("ports", expected, ports)
    if instances != netlist["instances"]:
        problems.append(f"{len(instances)} instances against {len(netlist['instances'])} in the plain netlist")
    unjoined = sorted(name for name, nets in supplies.items() if nets != set(SUPPLIES))
    if unjoined:
        problems.append(f"{len(unjoined)} instances not joined to both VDD and VSS, such as {unjoined[0]}")
    return problems


ports = {}


def signal_bits():
    if not ports:
        ports.update(bits({name: (direction, msb, lsb)
                           for name, (direction, msb, lsb) in netlist["ports"].items()}))
    return ports


# GDS
layout = db.Layout()
gds = {}


def layer_map():
    """{(LEF layer, purposes): (layer, datatype)} from the kit's stream map."""
    found = {}
    for line in (platform / "sg13g2.map").read_text().splitlines():
        words = line.split()
        if len(words) == 4 and not line.startswith("#"):
            found[(words[0], words[1])] = (int(words[2]), int(words[3]))
    return found


@check("gds: one top cell, every placed master laid out, masters match the netlist")
def _():
    layout.read(str(gds_path))
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        return [f"top cells {tops}, not only {DESIGN}"]
    top = layout.top_cell()
    gds["top"] = top

    # The kit's SRAM layouts have a few placeholder cells that are empty by design; the
    # platform lists them as allowed to be empty.
    allowed = re.search(r"^export GDS_ALLOW_EMPTY\s*=\s*(\S+)", (platform / "config.mk").read_text(), re.M)
    allowed = re.compile(allowed.group(1)) if allowed else None
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()
             and not (allowed and allowed.fullmatch(re.sub(r"\$\d+$", "", cell.name)))]
    if empty:
        problems.append(f"{len(empty)} empty cells, such as {empty[0]}")

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or name.startswith("sg13g2_fill_"):
            continue
        copies = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[name] = placed.get(name, 0) + copies
    in_netlist = {}
    for master in netlist["instances"].values():
        in_netlist[master] = in_netlist.get(master, 0) + 1
    for master in sorted(set(placed) | set(in_netlist)):
        if placed.get(master, 0) != in_netlist.get(master, 0):
            problems.append(f"{master}: {placed.get(master, 0)} placed, {in_netlist.get(master, 0)} in the netlist")
    srams = sum(count for master, count in placed.items() if master.startswith(SRAM_PREFIX))
    if srams != 8:
        problems.append(f"{srams} SRAMs placed, not 8")
    return problems


def gds_pins():
    """{(name, layer): [boxes]} and {(name, layer): [label points]} of the top cell."""
    if "pins" in gds:
        return gds["pins"], gds["labels"]
    mapping = layer_map()
    top = gds["top"]
    pins, labels = {}, {}
    for name in SIGNAL_LAYERS + [SUPPLY_LAYER, "Metal1", "TopMetal2"]:
        shape_layer = layout.find_layer(*mapping[(name, "PIN,LEFPIN")])
        label_layer = layout.find_layer(*mapping[("NAME", f"{name}/PIN")])
        if shape_layer is not None:
            for shape in top.shapes(shape_layer).each():
                net = shape.property(1)
                pins.setdefault((str(net), name), []).append(shape.bbox())
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault((shape.text_string, name), []).append(shape.text_pos)
    gds["pins"], gds["labels"] = pins, labels
    return pins, labels


# LEF
lef = {}


def read_lef():
    source = text("lef")
    macros = re.findall(r"^MACRO\s+(\S+)", source, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", source, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", source, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value) / layout.dbu) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", source, re.M | re.S)
    obstructions = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(round(float(value) / layout.dbu) for value in words[1:5]))
    die = (round(float(size.group(1)) / layout.dbu), round(float(size.group(2)) / layout.dbu)) if size else None
    lef.update(macros=macros, die=die, pins=pins, obstructions=obstructions)


@check("lef: one macro, pins and directions as in the netlist, supplies as USE POWER and GROUND")
def _():
    read_lef()
    problems = []
    if lef["macros"] != [DESIGN]:
        problems.append(f"macros {lef['macros']}, not only {DESIGN}")
    expected = dict(signal_bits())
    expected.update({name: "inout" for name in SUPPLIES})
    problems += compare("pins", expected, {name: pin["direction"] for name, pin in lef["pins"].items()})
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin and pin["use"] != use:
            problems.append(f"{name} has USE {pin['use']}, not {use}")
    for name, pin in lef["pins"].items():
        if name not in SUPPLIES and pin["use"] != "SIGNAL":
            problems.append(f"{name} has USE {pin['use']}")
    return problems


@check("lef: size equals the GDS die, obstructions on Metal1 to Metal5 only")
def _():
    problems = []
    die = layout.find_layer(*layer_map()[("DIEAREA", "ALL")])
    boxes = [shape.bbox() for shape in gds["top"].shapes(die).each()] if die is not None else []
    if len(boxes) != 1:
        problems.append(f"{len(boxes)} die boxes in the GDS")
    elif (boxes[0].left, boxes[0].bottom, boxes[0].width(), boxes[0].height()) != (0, 0, *lef["die"]):
        problems.append(f"LEF size {lef['die']}, GDS die {boxes[0]}")
    if sorted(lef["obstructions"]) != OBSTRUCTED:
        problems.append(f"obstructions on {sorted(lef['obstructions'])}, not {OBSTRUCTED}")
    for layer, rects in lef["obstructions"].items():
        if (0, 0, *lef["die"]) not in rects:
            problems.append(f"{layer} obstruction does not cover the die")
    return problems


@check("lef against gds: every pin shape on the same layer and place, with its label")
def _():
    pins, labels = gds_pins()
    problems = []
    lef_shapes = set()
    for name, pin in lef["pins"].items():
        for layer, rect in pin["shapes"]:
            lef_shapes.add((name, layer, rect))
            boxes = [(box.left, box.bottom, box.right, box.top) for box in pins.get((name, layer), [])]
            if rect not in boxes:
                problems.append(f"{name} on {layer} at {rect} has no pin shape in the GDS")
        layers = {layer for layer, _ in pin["shapes"]}
        points = [point for layer in layers for point in labels.get((name, layer), [])]
        inside = [point for point in points for layer, (x0, y0, x1, y1) in pin["shapes"]
                  if x0 <= point.x <= x1 and y0 <= point.y <= y1]
        if not inside:
            problems.append(f"{name} has no label on its pin in the GDS")
    gds_shapes = {(name, layer, (box.left, box.bottom, box.right, box.top))
                  for (name, layer), boxes in pins.items() for box in boxes}
    extra = sorted(gds_shapes - lef_shapes)
    if extra:
        problems.append(f"{len(extra)} GDS pin shapes not in the LEF, such as {extra[0]}")
    return problems


@check("lef: signal pins on Metal2 to Metal5 at their edge, supplies on TopMetal1 only")
def _():
    problems = []
    width, height = lef["die"]
    for name, pin in lef["pins"].items():
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if name in SUPPLIES:
                if layer != SUPPLY_LAYER:
                    problems.append(f"{name} has a shape on {layer}")
                continue
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{name} on {layer}")
            touches = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}
            side = side_of(name)
            if side is None:
                problems.append(f"{name} belongs to no edge")
            elif not touches[side]:
                problems.append(f"{name} is not on the {side} edge")
    for name in SUPPLIES:
        if name in lef["pins"] and len(lef["pins"][name]["shapes"]) < 2:
            problems.append(f"{name} has {len(lef['pins'][name]['shapes'])} straps")
    return problems


# LIBERTY
liberty = {}


def read_liberty(corner):
    source = files[f"liberty {corner}"].read_text()
    library = re.search(r"^library\s*\(\s*\"?([^\")]+)\"?\s*\)", source, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", source, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", source)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", source)
    types = {}
    for name, body in re.findall(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", source, re.S):
        fields = dict(re.findall(r"(\w+)\s*:\s*([-\w.]+)", body))
        types[name] = (int(fields["bit_from"]), int(fields["bit_to"]))
    buses = {}
    for name, bus_type, direction in re.findall(
            r"bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?\s*;\s*direction\s*:\s*(\w+)", source):
        buses[name] = (direction, *types[bus_type])
    pins = dict(re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", source))
    pg_pins = re.findall(r"pg_pin\s*\(\s*\"?(\w+)\"?\s*\)", source)
    first_delays = {}
    for name, body in re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*output(.*?)(?=\bpin\s*\(|\Z)",
                                 source, re.S):
        delay = re.search(r"cell_rise\s*\(\w+\)\s*\{\s*values\s*\(\s*\"([-\d.]+)", body)
        if delay:
            first_delays[name] = float(delay.group(1))
    return {"library": library.group(1) if library else None, "cells": cells, "buses": buses, "pins": pins,
            "pg_pins": pg_pins, "first_delays": first_delays,
            "voltage": float(voltage.group(1)) if voltage else None,
            "temperature": float(temperature.group(1)) if temperature else None}


for corner, (voltage, temperature) in CORNERS.items():
    @check(f"liberty {corner}: one cell, pins, directions and bus widths as in the netlist, corner {voltage} V {temperature:g} C")
    def _(corner=corner, voltage=voltage, temperature=temperature):
        view = read_liberty(corner)
        liberty[corner] = view
        problems = []
        if view["library"] != f"{DESIGN}_{corner}":
            problems.append(f"library {view['library']}")
        if view["cells"] != [DESIGN]:
            problems.append(f"cells {view['cells']}")
        if (view["voltage"], view["temperature"]) != (voltage, temperature):
            problems.append(f"characterised at {view['voltage']} V {view['temperature']} C")
        problems += compare("pins", signal_bits(), view["pins"])
        buses = {name: (direction, msb, lsb) for name, (direction, msb, lsb) in netlist["ports"].items()
                 if msb is not None}
        problems += compare("buses", buses, view["buses"])
        if sorted(view["pg_pins"]) != sorted(SUPPLIES):
            problems.append(f"supply pins {view['pg_pins']}")
        return problems


@check("liberty: every clock-to-output delay falls from slow to typical to fast")
def _():
    problems = []
    common = set.intersection(*(set(liberty[corner]["first_delays"]) for corner in CORNERS))
    if not common:
        return ["no output delays to compare"]
    for name in sorted(common):
        slow, typical, fast = (liberty[corner]["first_delays"][name] for corner in CORNERS)
        if not slow > typical > fast:
            problems.append(f"{name}: {slow} / {typical} / {fast} ns")
    return problems


# SPEF
spef = {}


def read_spef(rc):
    design = None
    port_lines = {}
    nets = 0
    capacitance = resistance = 0.0
    section = None
    with open(files[f"spef {rc}"]) as source:
        for line in source:
            if line.startswith("*D_NET"):
                nets += 1
                capacitance += float(line.split()[2])
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3])
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "ports":
                words = line.split()
                if len(words) == 2:
                    port_lines[words[0]] = words[1]
                elif not words:
                    section = None
    return {"design": design, "ports": port_lines, "nets": nets, "capacitance": capacitance,
            "resistance": resistance}


for rc in RC_CORNERS:
    @check(f"spef {rc}: design and ports as in the netlist")
    def _(rc=rc):
        spef[rc] = read_spef(rc)
        problems = []
        if spef[rc]["design"] != DESIGN:
            problems.append(f"design {spef[rc]['design']}")
        letters = {"input": "I", "output": "O", "inout": "B"}
        problems += compare("ports", {name: letters[direction] for name, direction in signal_bits().items()},
                            spef[rc]["ports"])
        return problems


@check("spef: same nets at every RC corner, capacitance and resistance rise from min to typ to max")
def _():
    problems = []
    counts = {rc: spef[rc]["nets"] for rc in RC_CORNERS}
    if len(set(counts.values())) != 1 or not counts["typ"]:
        problems.append(f"nets {counts}")
    for quantity in ["capacitance", "resistance"]:
        values = [spef[rc][quantity] for rc in RC_CORNERS]
        if not values[0] < values[1] < values[2]:
            problems.append(f"{quantity} {values}")
    print("      total capacitance " + ", ".join(f"{rc} {spef[rc]['capacitance']:.1f} pF" for rc in RC_CORNERS))
    print("      total resistance  " + ", ".join(f"{rc} {spef[rc]['resistance'] / 1e6:.3f} Mohm" for rc in RC_CORNERS))
    return problems


# SDC
def statements(source):
    return [line for line in source.replace("\\\n", " ").splitlines() if line.strip() and not line.startswith("#")]


def objects(argument):
    """Names in [get_ports {a b}], [get_clocks {a}] or a [list ...] of them."""
    return [name for group in re.findall(r"\[get_\w+\s+\{([^}]*)\}\]", argument) for name in group.split()]


def exceptions(lines, variables):
    found = set()
    for line in lines:
        words = line.split()
        if not words or words[0] not in {"set_max_delay", "set_false_path"}:
            continue
        value = next((word for word in words[1:] if re.fullmatch(r"[\d.]+|\$\w+", word)), None)
        if value and value.startswith("$"):
            value = variables[value[1:]]
        value = round(float(value), 3) if value else None
        hold = "-hold" in words
        source = re.search(r"-from\s+(\[list.*?\]\]|\[[^\]]*\])", line)
        target = re.search(r"-to\s+(\[list.*?\]\]|\[[^\]]*\])", line)
        sources = objects(source.group(1)) if source else [""]
        targets = objects(target.group(1)) if target else [""]
        if source and not sources:
            sources = re.findall(r"get_\w+\s+(\w+)", source.group(1))
        if target and not targets:
            targets = re.findall(r"get_\w+\s+(\w+)", target.group(1))
        for start in sources:
            for end in targets:
                found.add((words[0], hold, start, end, value))
    return found


for mode in MODES:
    @check(f"sdc {mode}: no paths or sourced files, clocks, budgets on every port, case analysis, exceptions")
    def _(mode=mode):
        source = files[f"sdc {mode}"].read_text()
        lines = statements(source)
        problems = []

        # Self-contained
        for line in source.splitlines():
            if re.search(r"(^|[\s{\"\[])(/|~/)[A-Za-z]|\$::env|^\s*source\s|\binfo script\b|\bfile join\b", line):
                problems.append(f"path or sourced file: {line[:80]}")
                break
        if any(" -library " in line for line in lines if line.startswith("set_driving_cell")):
            problems.append("set_driving_cell names a library")

        # Expected figures from the constraints
        constraints = (constraints_dir / f"{mode}.sdc").read_text()
        variables = dict(re.findall(r"^set\s+(\w+_period)\s+([\d.]+)", constraints, re.M))
        cases = {}
        for value, names in re.findall(r"^set_case_analysis\s+(\d)\s+\[get_ports\s+\{([^}]*)\}\]", constraints, re.M):
            cases.update({name: value for name in names.split()})

        clocks = {}
        for line in lines:
            match = re.match(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", line)
            if match:
                clocks[match.group(1)] = (round(float(match.group(2)), 3), match.group(3))
        expected_clocks = {name: (round(float(variables[name.split("_")[0] + "_period"]), 3), name) for name in CLOCKS}
        if clocks != expected_clocks:
            problems.append(f"clocks {clocks}, not {expected_clocks}")
        propagated = {name for line in lines if line.startswith("set_propagated_clock") for name in objects(line)}
        if propagated != CLOCKS:
            problems.append(f"propagated clocks {sorted(propagated)}")

        written_cases = {}
        for line in lines:
            match = re.match(r"set_case_analysis (\d) \[get_ports \{(\S+)\}\]", line)
            if match:
                written_cases[match.group(2)] = match.group(1)
        if written_cases != cases:
            problems.append(f"case analysis {written_cases}, not {cases}")

        budgets = {}
        for line in lines:
            match = re.match(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] (-max|-min) .*?\[get_ports \{([^}]+)\}\]$", line)
            if match:
                for port in match.group(5).split():
                    budgets.setdefault((match.group(1), port), set()).add(match.group(4))
        for port, direction in signal_bits().items():
            if port in CLOCKS or port in RESETS or port in cases:
                continue
            kind = "input" if direction == "input" else "output"
            if budgets.get((kind, port)) != {"-max", "-min"}:
                problems.append(f"{port} lacks a {kind} delay for max and min")
        unknown = sorted({port for _, port in budgets} - set(signal_bits()))
        if unknown:
            problems.append(f"budgets on unknown ports, such as {unknown[0]}")

        crossings = (constraints_dir / "crossings.sdc").read_text()
        expected = exceptions(statements(crossings), variables)
        written = exceptions(lines, variables)
        if written != expected:
            problems.append(f"exceptions differ: missing {sorted(expected - written)[:2]}, extra {sorted(written - expected)[:2]}")
        return problems


@check("sdc func without driving cells: the func SDC less its set_driving_cell lines")
def _():
    driven = [line for line in text("sdc func").splitlines() if not line.startswith("set_driving_cell")]
    undriven = text("undriven sdc").splitlines()
    problems = []
    if undriven != driven:
        problems.append("differs from the func SDC beyond its set_driving_cell lines")
    if any(line.startswith("set_driving_cell") for line in undriven):
        problems.append("still has set_driving_cell")
    return problems


for mode in MODES:
    @check(f"sdc {mode} reads cleanly in OpenSTA with the netlist, the views and the kit's Liberty")
    def _(mode=mode):
        if mode not in sessions:
            return ["could not run: a view is missing"]
        process, script = sessions[mode]
        if script is None:
            return [f"could not run OpenSTA: {process}"]
        output, _ = process.communicate(timeout=600)
        os.unlink(script)
        timer_output[mode] = output
        problems = [line for line in output.splitlines() if re.match(r"(Error|Warning)", line)]
        if process.returncode != 0:
            problems.append(f"exit code {process.returncode}")
        if not re.search(r"^clocks 2 ", output, re.M):
            problems.append("two clocks not found")
        return problems


@check("sdc func: no path from or to a port crosses between the clocks, as the timing views assume")
def _():
    output = timer_output.get("func")
    if output is None:
        return ["could not run: no OpenSTA output"]
    counts = re.findall(r"^crossing (.*) (\d+)$", output, re.M)
    problems = [f"{route}: {count} paths" for route, count in counts if count != "0"]
    if len(counts) != 4:
        problems.append(f"{len(counts)} of 4 crossings reported")
    return problems


failed = [name for name, problems in results if problems]
if failed:
    print(f"CHECK VIEWS: FAIL, {len(failed)} of {len(results)} items")
    sys.exit(1)
print(f"CHECK VIEWS: PASS, {len(results)} items")
