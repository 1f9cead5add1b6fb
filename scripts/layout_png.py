"""Draws a placed or routed DEF of rdoq as a small PNG for the README and runs/.

Each standard cell is drawn as a box in the colour of its unit, and the SRAM
macros in grey, so the picture shows where the floorplan put each unit.
    klayout -zz -r scripts/layout_png.py -rd def=build/rdoq/place.def -rd png=runs/place.png
With -rd wires=1 the signal wires on M4 to M7 are drawn over the cells, thin
and hatched, for a routed DEF.
"""

import glob
import os
import sys

import pya

def_file = globals().get("def")
png_file = globals().get("png")
draw_wires = globals().get("wires") == "1"
if not def_file or not png_file:
    sys.exit("layout_png: give -rd def=FILE -rd png=FILE")

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeram_256x64.lef")]
for path in lefs + [def_file]:
    if not os.path.exists(path):
        sys.exit(f"layout_png: missing {path}")

# units by instance-name prefix, with their colours
UNITS = [
    ("g_lane[0]", 0xd62728), ("g_lane[1]", 0xff7f0e), ("g_lane[2]", 0xbcbd22),
    ("u_backtrace", 0x1f77b4), ("u_rate_table", 0x2ca02c), ("u_rate_ring", 0x98df8a),
    ("u_seq", 0x9467bd), ("u_in_skid", 0xc5b0d5), ("u_out", 0x17becf),
    ("g_coef", 0x8c564b), ("u_stall", 0x000000),
]
OTHER = 0xc7c7c7

# Cell sizes from the LEF files, since the DEF reader leaves the cells empty
sizes = {}
for lef in lefs:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("layout_png: no cell sizes in the LEF files")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_regular_routing = draw_wires
config.produce_via_geometry = False
config.produce_inst_names = True
name_key = config.instance_property_name
options.lefdef_config = config
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("rdoq")
layers = {name: picture.layer(index + 1, 0) for index, (name, _) in enumerate(UNITS)}
other_layer = picture.layer(100, 0)
macro_layer = picture.layer(101, 0)
die_layer = picture.layer(102, 0)
canvas.shapes(die_layer).insert(top.bbox())

placed = 0
for instance in top.each_inst():
    cell = source.cell(instance.cell_index)
    if cell.name not in sizes or cell.name.startswith("TAPCELL"):
        continue
    width, height = sizes[cell.name]
    corner = instance.trans.disp
    box = pya.Box(corner.x, corner.y, corner.x + round(width / source.dbu), corner.y + round(height / source.dbu))
    if cell.name.startswith("fakeram"):
        box = instance.trans * pya.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
        canvas.shapes(macro_layer).insert(box)
        continue
    name = str(instance.property(name_key))
    for prefix, _ in UNITS:
        if name.startswith(prefix):
            canvas.shapes(layers[prefix]).insert(box)
            break
    else:
        canvas.shapes(other_layer).insert(box)
    placed += 1
if placed == 0:
    sys.exit("layout_png: the DEF places no cells")

# Signal wires, upper layers only
WIRES = [("M4", 0x6baed6), ("M5", 0xfd8d3c), ("M6", 0x74c476), ("M7", 0x9e9ac8)]
wire_layers = {}
if draw_wires:
    for index in source.layer_indexes():
        info = source.get_info(index)
        for metal, colour in WIRES:
            if info.name == metal or (info.name == "" and str(info).split()[0] == metal):
                target = picture.layer(110 + WIRES.index((metal, colour)), 0)
                wire_layers[target] = colour
                canvas.shapes(target).insert(top.shapes(index))
    if not wire_layers:
        sys.exit("layout_png: wires=1, but the DEF has no wires on M4 to M7")

drawing = os.path.splitext(png_file)[0] + ".oas"
picture.write(drawing)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(drawing, False)

colours = {die_layer: None, other_layer: OTHER, macro_layer: 0x555555}
colours.update({layers[prefix]: colour for prefix, colour in UNITS})
colours.update(wire_layers)
by_source = {f"{picture.get_info(index).layer}/{picture.get_info(index).datatype}": colour
             for index, colour in colours.items()}
node = view.begin_layers()
while not node.at_end():
    props = node.current().dup()
    colour = by_source.get(props.source.split("@")[0])
    if colour is None:
        props.dither_pattern = 1
        props.fill_color = 0xff000000
        props.frame_color = 0xff000000
    elif props.source.split("@")[0].split("/")[0] in {"110", "111", "112", "113"}:
        props.dither_pattern = 5
        props.fill_color = 0xff000000 | colour
        props.frame_color = 0xff000000 | colour
    else:
        props.dither_pattern = 0
        props.fill_color = 0xff000000 | colour
        props.frame_color = 0xff000000 | colour
    view.set_layer_properties(node, props)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1100, 520)
os.remove(drawing)
print(f"layout_png: {placed} cells drawn, wrote {png_file}")
