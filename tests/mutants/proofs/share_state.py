#!/usr/bin/env python3
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="yosys JSON of the flattened miter")
parser.add_argument("top")
parser.add_argument("output")
parser.add_argument("--exclude", default="", help="regular expression of registers each copy keeps")
parser.add_argument("--flag", default="state_same", help="undriven wire that gets the comparison")
parser.add_argument("--list", help="file for the names of the compared registers")
args = parser.parse_args()

design = json.load(open(args.netlist))
module = design["modules"][args.top]
state_types = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
               "$dlatch", "$adlatch", "$ff"}

# NAMES
names = {}
for name, net in module["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            names.setdefault(bit, []).append((name, index))

# PAIRS
# A register bit of the mutant pairs with the bit of the original that has the same name. Bits
# that match the exclusion stay apart, in both copies.
gold_bits = {}
mutant_bits = []
for cell in module["cells"].values():
    if cell["type"] not in state_types:
        continue
    for bit in cell["connections"]["Q"]:
        for name, index in names.get(bit, []):
            if name.startswith("gold."):
                gold_bits[(name[5:], index)] = bit
            elif name.startswith("mutant."):
                mutant_bits.append((bit, name[7:], index))

partner = {}
labels = {}
for bit, name, index in mutant_bits:
    if bit in partner or (name, index) not in gold_bits:
        continue
    aliases = [alias for alias, _ in names[bit]]
    if args.exclude and any(re.search(args.exclude, alias.split(".", 1)[1]) for alias in aliases if "." in alias):
        continue
    partner[bit] = gold_bits[(name, index)]
    labels[bit] = "%s[%d]" % (name, index)

unpaired = sorted({name for bit, name, _ in mutant_bits if bit not in partner})
if not partner:
    raise SystemExit("no register pairs found")

# REWIRING
# Every reader of a paired mutant register reads the original instead. The mutant registers then
# feed only the comparison, which shows whether their next values still agree.
for cell in module["cells"].values():
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        if directions.get(port) == "output":
            continue
        cell["connections"][port] = [partner.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]

flag = module["netnames"][args.flag]["bits"]
if len(flag) != 1:
    raise SystemExit("the flag %s must be one bit" % args.flag)
mutant_side = sorted(partner)
width = format(len(mutant_side), "032b")
module["cells"]["$share_state_compare"] = {
    "hide_name": 1,
    "type": "$eq",
    "parameters": {"A_SIGNED": "0" * 32, "B_SIGNED": "0" * 32, "A_WIDTH": width, "B_WIDTH": width,
                   "Y_WIDTH": format(1, "032b")},
    "attributes": {},
    "port_directions": {"A": "input", "B": "input", "Y": "output"},
    "connections": {"A": [partner[bit] for bit in mutant_side], "B": mutant_side, "Y": flag},
}

json.dump(design, open(args.output, "w"))
if args.list:
    with open(args.list, "w") as out:
        out.write("compared %d bits\n" % len(mutant_side))
        out.write("kept apart: %s\n" % " ".join(unpaired))
        for bit in mutant_side:
            out.write(labels[bit] + "\n")
