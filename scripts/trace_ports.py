import json
import re
import sys
from pathlib import Path

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def fail(text):
    print(f"trace ports: {text}", file=sys.stderr)
    sys.exit(1)


# tree walk
def nodes(tree):
    if isinstance(tree, dict):
        yield tree
        for value in tree.values():
            yield from nodes(value)
    elif isinstance(tree, list):
        for value in tree:
            yield from nodes(value)


# port widths
def port_width(name, dtype):
    if dtype is None:
        fail(f"port {name} has no type in the elaborated design")
    if dtype.get("type") != "BASICDTYPE" or dtype.get("keyword") not in ("logic", "bit", "wire"):
        fail(f"port {name} is of type {dtype.get('type')} {dtype.get('keyword', '')}, which the trace does not record")
    bounds = dtype.get("range")
    if not bounds:
        return 1
    match = re.fullmatch(r"(-?\d+):(-?\d+)", bounds)
    if not match:
        fail(f"port {name} has the range {bounds}, which the trace does not record")
    return abs(int(match.group(1)) - int(match.group(2))) + 1


# READ THE ELABORATED TOP
tree_file, top, output = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
tree = json.loads(tree_file.read_text())
by_address = {node["addr"]: node for node in nodes(tree) if "addr" in node}
modules = [module for module in tree.get("modulesp", []) if module.get("origName") == top]
if len(modules) != 1:
    fail(f"{len(modules)} modules named {top} in {tree_file}, not one")

ports = []
for statement in modules[0].get("stmtsp", []):
    if statement.get("type") != "VAR" or statement.get("varType") != "PORT":
        continue
    name = statement["origName"]
    if statement.get("direction") not in DIRECTIONS:
        fail(f"port {name} has the direction {statement.get('direction')}")
    width = port_width(name, by_address.get(statement.get("dtypep")))
    ports.append((name, DIRECTIONS[statement["direction"]], width))

if not ports:
    fail(f"{top} has no ports in {tree_file}")
names = [name for name, _, _ in ports]
for clock in ("core_clk", "fabric_clk"):
    if clock not in names:
        fail(f"{top} has no port {clock}, whose edges the trace is taken at")

# WRITE THE MONITOR FILES
# Every port is an input of the monitor, so outputs and inputs of the design are read alike.
declarations = []
for name, _, width in ports:
    bounds = f"[{width - 1}:0] " if width > 1 else ""
    declarations.append(f"  input logic {bounds}{name}")
output.mkdir(parents=True, exist_ok=True)
(output / "port_trace_ports.svh").write_text(",\n".join(declarations) + "\n")

header = " ".join(f"{name}:{direction}:{width}" for name, direction, width in ports)
line_format = "%0d %s" + " %h" * len(ports)
values = ", ".join(f"$sampled({name})" for name in names)
(output / "port_trace_line.svh").write_text(
    f'`define PORT_TRACE_HEADER "{header}"\n'
    f'`define PORT_TRACE_FORMAT "{line_format}"\n'
    f"`define PORT_TRACE_VALUES {values}\n"
)
print(f"trace ports: {len(ports)} ports of {top}, {sum(width for _, _, width in ports)} bits")
