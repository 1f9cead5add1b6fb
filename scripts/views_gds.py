# Read-back of the hand-off GDS against the abstract LEF, in KLayout
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology that the GDS was streamed with")
parser.add_argument("--top", required=True)
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"error: {message}")


# Abstract: size and pin rectangles by layer
size = None
origin = (0.0, 0.0)
pins = {}
macro = None
pin = None
layer = None
with open(args.lef) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != args.top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            pins[pin].append((layer, db.DBox(x1, y1, x2, y2)))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
if size is None or not pins:
    print(f"FAIL views gds: no MACRO {args.top} with SIZE and pins in {args.lef}")
    sys.exit(1)

# Label and pin layers of each metal, from the technology's LEF/DEF layer map
with open(args.tech) as tech:
    entries = re.findall(r"'(\w+)\.(LABEL|PIN) : (\d+)/(\d+)'", tech.read())
purposes = {(name, purpose): (int(number), int(datatype)) for name, purpose, number, datatype in entries}
for layer in sorted({layer for shapes in pins.values() for layer, _ in shapes}):
    for purpose in ("LABEL", "PIN"):
        if (layer, purpose) not in purposes:
            fail(f"{args.tech} maps no {layer}.{purpose} layer")
if failures:
    print("FAIL views gds: the layer map is incomplete")
    sys.exit(1)

layout = db.Layout()
layout.read(args.gds)
dbu = layout.dbu

# Top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"top cells are {tops}, not [{args.top}]")
top = layout.cell(args.top)
if top is None:
    print(f"FAIL views gds: no cell {args.top} in {args.gds}")
    sys.exit(1)

# Outline against SIZE, to the GDS grid
expected = db.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]).to_itype(dbu)
if top.bbox() != expected:
    fail(f"bounding box {top.bbox().to_dtype(dbu)} differs from the LEF outline {expected.to_dtype(dbu)}")

# Each LEF pin needs a label of its own name on its layer's label purpose,
# placed on a pin shape that lies over one of the pin's LEF rectangles.
labels = {}
pin_shapes = {}
for (layer, purpose), (number, datatype) in purposes.items():
    index = layout.find_layer(number, datatype)
    if purpose == "LABEL":
        labels[layer] = []
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels[layer].append((shape.text_string, db.Point(shape.text.x, shape.text.y)))
    else:
        pin_shapes[layer] = db.Region(top.shapes(index)) if index is not None else db.Region()

unlabelled = []
for name, shapes in sorted(pins.items()):
    found = False
    for layer, box in shapes:
        area = box.to_itype(dbu)
        for text, point in labels[layer]:
            if text != name or not area.contains(point):
                continue
            marker = db.Region(db.Box(point, point).enlarged(1, 1))
            if not marker.interacting(pin_shapes[layer]).is_empty():
                found = True
                break
        if found:
            break
    if not found:
        unlabelled.append(name)
if unlabelled:
    fail(f"{len(unlabelled)} LEF pins have no label on a pin shape over their LEF rectangle: {' '.join(unlabelled[:20])}")

# Labels in the GDS that the abstract does not have
names = set(pins)
strays = sorted({text for texts in labels.values() for text, _ in texts if text not in names})
if strays:
    fail(f"{len(strays)} labels of the top cell are no LEF pin: {' '.join(strays[:20])}")

if failures:
    print(f"FAIL views gds: {len(failures)} problems in {args.gds}")
    sys.exit(1)
print(f"PASS views gds: top cell {args.top}, {expected.to_dtype(dbu).width()} by {expected.to_dtype(dbu).height()} um, "
      f"{len(pins)} pins labelled")
