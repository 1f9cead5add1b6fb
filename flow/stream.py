# GDS of the final DEF (klayout -zz -r), with the kit's cells as instances
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split(",")

layout = pya.Layout()
layout.read(def_file, options)

# The DEF gives each cell only its LEF abstract. Those are emptied and
# refilled from the kit's GDS, while the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)

# Only the top cell's tree is written, so no unused library cell comes along.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = set(black_boxes.split(","))
for cell in stream.each_cell():
    if cell.is_empty() and cell.name not in allowed:
        print(f"error: cell {cell.name} has no layout in the kit's GDS")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(1)

stream.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in stream.each_cell())} cells")
