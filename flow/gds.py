import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ.get("DESIGN", "seabed_ofdm")
def_path, gds_path = sys.argv[1], sys.argv[2]
macros = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]
lef_files = [os.path.join(platform, "lef", name) for name in ["sg13g2_tech.lef", "sg13g2_stdcell.lef"]]
lef_files += [os.path.join(platform, "lef", master + ".lef") for master in macros]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(platform, "gds", master + ".gds") for master in macros]
via_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}

# ROUTED DEF
# LEF files and the layer map are given with their full paths: relative ones would count from the
# DEF's folder, and the vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.via_cellname_prefix = "VIA_"
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top.name != design:
    sys.exit(f"top cell is {top.name}, not {design}")

# VIAS OF THE ROUTES
# Counted before the cells' layouts come in, so that only the router's and the grid's vias count.
layer_index = {name: layout.find_layer(*pair) for name, pair in via_layers.items()}
via_count = dict.fromkeys(via_layers, 0)
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("VIA_"):
        continue
    copies = instance.na * instance.nb if instance.is_regular_array() else 1
    for name, index in layer_index.items():
        if index is not None and not cell.shapes(index).is_empty():
            via_count[name] += copies

# Every via of the signal routes in the DEF must be in the layout too, layer by layer.
signal_vias = dict.fromkeys(via_layers, 0)
with open(def_path) as text:
    inside = False
    for line in text:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside:
            for via in re.findall(r"\)\s+(Via\d|TopVia\d)_\w*", line):
                signal_vias[via] += 1
for name, count in signal_vias.items():
    if via_count[name] < count:
        sys.exit(f"the layout has {via_count[name]} {name}, fewer than the {count} of the DEF's signal routes")

# CELL AND SRAM LAYOUTS
library = db.Layout()
for path in gds_files:
    library.read(path)
masters = {instance.cell.name for instance in top.each_inst() if not instance.cell.name.startswith("VIA_")}
missing = sorted(name for name in masters if library.cell(name) is None)
if missing:
    sys.exit(f"no layout for {len(missing)} masters, such as {missing[0]}")
# Masters are copied in name order and the file carries no time stamps, so that the same DEF always
# gives the same bytes.
for name in sorted(masters):
    cell = layout.cell(name)
    cell.clear()
    cell.copy_tree(library.cell(name))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_path, options)

placed = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith("VIA_"))
print(f"top cell            {top.name}")
print(f"placed instances    {placed}")
print(f"masters merged      {len(masters)}")
print(f"{'via layer':<19} {'layout':>8} {'signal routes':>14}")
for name, count in via_count.items():
    print(f"{name:<19} {count:>8} {signal_vias[name]:>14}")
