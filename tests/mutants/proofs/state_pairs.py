#!/usr/bin/env python3
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="yosys JSON of the flattened design")
parser.add_argument("top")
parser.add_argument("output")
parser.add_argument("--exclude", default="", help="regular expression of registers left out")
args = parser.parse_args()

module = json.load(open(args.netlist))["modules"][args.top]

# NAMES
# A register bit can carry several names (ports of the modules above it). The deepest one is
# the register itself.
names = {}
for name, net in module["netnames"].items():
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        names.setdefault(bit, []).append((name, index))

def depth(entry):
    return (entry[0].count("."), entry[0])

# REGISTER BITS
state = {}
memories = []
for cell in module["cells"].values():
    kind = cell["type"]
    if kind.startswith("$mem"):
        if int(str(cell["parameters"]["WR_PORTS"]), 2) > 0:
            memories.append((cell["parameters"]["MEMID"].lstrip("\\"), int(str(cell["parameters"]["SIZE"]), 2)))
        continue
    if kind not in ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$dlatch", "$adlatch", "$ff"):
        continue
    for bit in cell["connections"]["Q"]:
        entries = names.get(bit, [])
        if not entries:
            raise SystemExit("register bit without a name in " + kind)
        if args.exclude and any(re.search(args.exclude, entry[0]) for entry in entries):
            continue
        name, index = max(entries, key=depth)
        state.setdefault(name, set()).add(index)

# RANGES
terms = []
for name in sorted(state):
    width = len(module["netnames"][name]["bits"])
    offset = module["netnames"][name].get("offset", 0)
    bits = sorted(state[name])
    start = bits[0]
    for position, bit in enumerate(bits):
        last = position == len(bits) - 1
        if last or bits[position + 1] != bit + 1:
            if width == 1:
                select = ""
            elif start == bit:
                select = "[%d]" % (bit + offset)
            else:
                select = "[%d:%d]" % (bit + offset, start + offset)
            terms.append((name + select, name + select))
            if not last:
                start = bits[position + 1]
for name, size in memories:
    for entry in range(size):
        terms.append(("%s[%d]" % (name, entry), "%s[%d]" % (name, entry)))

with open(args.output, "w") as out:
    out.write("wire [%d:0] state_same;\n" % (len(terms) - 1))
    for position, (path, label) in enumerate(terms):
        out.write("assign state_same[%d] = gold.%s == mutant.%s;  // %s\n" % (position, path, path, label))
