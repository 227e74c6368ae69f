import os
import sys

import pya

environment = os.environ
technology = pya.Technology()
technology.load(environment["LAYER_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [environment["TECH_LEF"], environment["CELL_LEF"], environment["SRAM_LEF"]]
# the technology's paths count from the DEF's folder, so they are made absolute
lefdef.map_file = os.path.join(os.path.dirname(environment["LAYER_TECH"]), os.path.basename(lefdef.map_file))

layout = pya.Layout()
layout.read(environment["DEF"], options)
top = layout.top_cell()

# cell and SRAM layouts from the kit
# The SRAM's bit-cell helpers are empty in the kit's GDS, so they may stay without shapes.
merged = set()
for source in (environment["CELL_GDS"], environment["SRAM_GDS"]):
    library = pya.Layout()
    library.read(source)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        merged.add(cell.name)
        merged.update(layout.cell(index).name for index in target.called_cells())

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in merged:
        continue
    if cell.name.startswith("VIA") or "_VIA" in cell.name or cell.name.startswith("via"):
        continue
    missing.append(cell.name)

layout.write(environment["GDS"])
print("cells taken from the kit's GDS: %d" % len(merged))
if missing:
    print("cells without a layout: %s" % " ".join(sorted(missing)[:20]))
    sys.exit(1)
