"""Draws a placed or routed layout of rdoq as a small PNG for the README and runs/.

Each standard cell is drawn as a box in the colour of its unit, and the SRAM
macros in grey, so the picture shows where the floorplan put each unit.
    klayout -zz -r scripts/layout_png.py -rd odb=build/rdoq/5_place.odb -rd png=runs/place.png
    klayout -zz -r scripts/layout_png.py -rd def=build/rdoq/final.def -rd wires=1 -rd png=runs/route.png
From a database, scripts/unit_spread.py (run in openroad) gives every cell its
unit and prints where each unit lies, and the picture gets a legend and
labelled macros. With -rd wires=1 the signal wires on M4 to M7 are drawn over
the cells, thin and hatched, for a routed DEF.
"""

import glob
import json
import os
import subprocess
import sys
import tempfile

import pya

def_file = globals().get("def")
odb_file = globals().get("odb")
png_file = globals().get("png")
draw_wires = globals().get("wires") == "1"
if not (def_file or odb_file) or not png_file:
    sys.exit("layout_png: give -rd odb=FILE or -rd def=FILE, and -rd png=FILE")
if draw_wires and not def_file:
    sys.exit("layout_png: wires=1 needs a routed DEF")

# Unit colours, by the names that scripts/unit_spread.py gives
COLOURS = {
    "u_in_skid": 0xc5b0d5, "u_seq": 0x9467bd, "u_coef_buf": 0x8c564b,
    "u_rate_ring": 0x98df8a, "u_rate_table": 0x2ca02c,
    "u_lane[0]": 0xd62728, "u_lane[1]": 0xff7f0e, "u_lane[2]": 0xbcbd22,
    "u_stall": 0x000000, "u_surv_bank": 0xe377c2, "u_backtrace": 0x1f77b4,
    "u_out": 0x17becf, "other": 0xc7c7c7,
}
MACRO = 0x555555

picture = pya.Layout()
canvas = picture.create_cell("rdoq")
styles = {}


def add_layer(number, colour, dither=0):
    layer = picture.layer(number, 0)
    styles[f"{number}/0"] = (colour, dither)
    return layer


def from_database():
    """Cells by unit, macros outlined and labelled, and a legend east of the die."""
    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "cells.json")
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "unit_spread.py")
        subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", script, odb_file,
                        "--cells", listing], check=True)
        with open(listing) as handle:
            layout = json.load(handle)
    picture.dbu = 1.0 / layout["dbu"]
    micron = layout["dbu"]
    die = pya.Box(*layout["die"])
    canvas.shapes(add_layer(102, None)).insert(die)

    layers = [add_layer(index + 1, COLOURS[unit]) for index, unit in enumerate(layout["units"])]
    stall = layout["units"].index("u_stall")
    for unit, *corners in layout["cells"]:
        box = pya.Box(*corners)
        # The few stall registers would be a pixel each, so they are drawn
        # as 2.5 um squares.
        if unit == stall:
            box = pya.Box(box.center(), box.center()).enlarged(round(1.25 * micron))
        canvas.shapes(layers[unit]).insert(box)

    macro_layer = add_layer(101, MACRO, 1)
    text_layer = add_layer(103, 0x000000, 1)
    band_layer = add_layer(104, 0x000000)
    for x in layout["bands"]:
        canvas.shapes(band_layer).insert(pya.Box(x - round(0.3 * micron), die.bottom, x + round(0.3 * micron), die.top))
    for label, *corners in layout["macros"]:
        box = pya.Box(*corners)
        canvas.shapes(macro_layer).insert(box)
        text = pya.Text(label, pya.Trans(box.center()))
        text.size = round(5 * micron)
        text.font = 2
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        canvas.shapes(text_layer).insert(text)

    # Legend
    entries = [(layers[index], unit) for index, unit in enumerate(layout["units"])]
    entries.append((macro_layer, "SRAM: Cn coef, Sm.k surv"))
    entries.append((band_layer, "plan band edge"))
    step = die.height() / len(entries)
    x = die.right + round(8 * micron)
    swatch = round(6 * micron)
    for row, (layer, name) in enumerate(entries):
        y = die.top - round((row + 0.5) * step)
        canvas.shapes(layer).insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        text = pya.Text(name, pya.Trans(x + swatch + round(3 * micron), y))
        text.size = round(6 * micron)
        text.font = 2
        text.valign = pya.VAlign.VAlignCenter
        canvas.shapes(text_layer).insert(text)

    # Texts count as points in a bounding box, so the picture's frame is set
    # from the longest legend line.
    longest = max(len(name) for _, name in entries)
    frame = die.enlarged(round(3 * micron))
    frame.right = x + swatch + round((4 + 5.6 * longest) * micron)
    return len(layout["cells"]), frame


def from_def():
    """Cells by instance-name prefix and grey macros, from a DEF and the kit's LEF files."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeram_256x64.lef")]
    for path in lefs + [def_file]:
        if not os.path.exists(path):
            sys.exit(f"layout_png: missing {path}")

    # units by instance-name prefix
    prefixes = [
        ("g_lane[0]", "u_lane[0]"), ("g_lane[1]", "u_lane[1]"), ("g_lane[2]", "u_lane[2]"),
        ("u_backtrace", "u_backtrace"), ("u_rate_table", "u_rate_table"), ("u_rate_ring", "u_rate_ring"),
        ("u_seq", "u_seq"), ("u_in_skid", "u_in_skid"), ("u_out", "u_out"),
        ("g_coef", "u_coef_buf"), ("u_stall", "u_stall"),
    ]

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

    picture.dbu = source.dbu
    layers = {unit: add_layer(index + 1, COLOURS[unit]) for index, (_, unit) in enumerate(prefixes)}
    other_layer = add_layer(100, COLOURS["other"])
    macro_layer = add_layer(101, MACRO)
    canvas.shapes(add_layer(102, None)).insert(top.bbox())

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
        for prefix, unit in prefixes:
            if name.startswith(prefix):
                canvas.shapes(layers[unit]).insert(box)
                break
        else:
            canvas.shapes(other_layer).insert(box)
        placed += 1
    if placed == 0:
        sys.exit("layout_png: the DEF places no cells")

    # Signal wires, upper layers only
    wires = [("M4", 0x6baed6), ("M5", 0xfd8d3c), ("M6", 0x74c476), ("M7", 0x9e9ac8)]
    if draw_wires:
        found = False
        for index in source.layer_indexes():
            info = source.get_info(index)
            for number, (metal, colour) in enumerate(wires):
                if info.name == metal or (info.name == "" and str(info).split()[0] == metal):
                    canvas.shapes(add_layer(110 + number, colour, 5)).insert(top.shapes(index))
                    found = True
        if not found:
            sys.exit("layout_png: wires=1, but the DEF has no wires on M4 to M7")
    return placed, None


placed, frame = from_database() if odb_file else from_def()
if placed == 0:
    sys.exit("layout_png: no cells to draw")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Texts are drawn only with lazy rendering off, and at their own size only
# with their transformation applied.
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.add_missing_layers()

# Filled boxes, hatched wires and outlined macros, in the colours above
node = view.begin_layers()
while not node.at_end():
    props = node.current().dup()
    colour, dither = styles.get(props.source.split("@")[0], (None, 1))
    props.dither_pattern = 1 if colour is None else dither
    props.fill_color = 0xff000000 | (colour or 0)
    props.frame_color = 0xff000000 | (colour or 0)
    view.set_layer_properties(node, props)
    node.next()
view.max_hier()
if frame is None:
    view.zoom_fit()
    view.save_image(png_file, 1100, 520)
else:
    view.zoom_box(frame.to_dtype(picture.dbu))
    view.save_image(png_file, 1200, round(1200 * frame.height() / frame.width()))
print(f"layout_png: {placed} cells drawn, wrote {png_file}")
