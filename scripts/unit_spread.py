"""Where each unit of rdoq lies in x on a placed database (openroad -python)."""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

import odb

# Plan bands in x, set out on a 254 um core and scaled to the real one
REFERENCE_WIDTH = 254.0
UNITS = [
    ("u_in_skid", (0, 14)),
    ("u_seq", (0, 14)),
    ("u_coef_buf", (14, 88)),
    ("u_rate_ring", (14, 88)),
    ("u_rate_table", (14, 88)),
    ("u_lane[0]", (88, 146)),
    ("u_lane[1]", (88, 146)),
    ("u_lane[2]", (88, 146)),
    ("u_stall", (88, 146)),
    ("u_surv_bank", (146, 220)),
    ("u_backtrace", (146, 254)),
    ("u_out", (220, 254)),
    ("other", None),
]

# Nets with more loads than this (clocks, stall copies, resets, broadcast
# operands) would carry a unit across the die, so no unit spreads over them.
FANOUT_LIMIT = 32

# Cells that the resizer adds are drawn as other, since they belong to a net
# and not to a unit.
REPAIR_CELL = re.compile(r"(place|load_slew|wire|rebuffer|split|max_length|input|output|hold|clkbuf|clkload|cts)\d")


def unit_of_name(name):
    """The unit of a cell that kept its hierarchical name, or None."""
    name = name.replace("\\", "")
    if "." not in name:
        return None
    if ".u_surv_bank." in name:
        return "u_surv_bank"
    if name.startswith("g_coef["):
        return "u_coef_buf"
    lane = re.match(r"g_lane\[(\d)\]\.", name)
    if lane:
        return f"u_lane[{lane.group(1)}]"
    head = name.split(".")[0]
    return head if head in dict(UNITS) else "other"


def label_cells(block):
    """Units of the standard cells. A cell that synthesis left without a
    hierarchical name takes the unit that most of its nearest named cells
    carry, in a breadth-first search from every named cell at once."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP" or master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        cells.append(inst)
    index = {inst.getId(): number for number, inst in enumerate(cells)}

    nets_of = [[] for _ in cells]
    members = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        terms = [index[iterm.getInst().getId()] for iterm in net.getITerms() if iterm.getInst().getId() in index]
        if len(terms) < 2 or len(terms) > FANOUT_LIMIT + 1:
            continue
        members[net.getId()] = terms
        for number in terms:
            nets_of[number].append(net.getId())

    labels = [unit_of_name(inst.getName()) for inst in cells]
    frontier = [number for number, label in enumerate(labels) if label is not None]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for number in frontier:
            for net in nets_of[number]:
                for other in members[net]:
                    if labels[other] is None:
                        votes[other][labels[number]] += 1
        frontier = []
        for other, counter in votes.items():
            labels[other] = counter.most_common(1)[0][0]
            frontier.append(other)

    result = []
    for inst, label in zip(cells, labels):
        if label is None or REPAIR_CELL.match(inst.getName()):
            label = "other"
        result.append((inst, label))
    return result


def macro_label(name):
    name = name.replace("\\", "")
    coef = re.match(r"g_coef\[(\d)\]", name)
    if coef:
        return f"C{coef.group(1)}"
    surv = re.match(r"g_lane\[(\d)\]\.g_surv\[(\d)\]", name)
    if surv:
        return f"S{surv.group(1)}.{surv.group(2)}"
    return name.split(".")[0]


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed database, such as BUILD/5_place.odb")
    parser.add_argument("--cells", help="write every cell's unit and box, and the macros, here (JSON)")
    args = parser.parse_args()
    if not Path(args.database).is_file():
        sys.exit(f"unit_spread: no database {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    scale = (core.xMax() - core.xMin()) / dbu / REFERENCE_WIDTH

    labelled = label_cells(block)
    if not labelled:
        sys.exit("unit_spread: the database places no cells")
    centres = collections.defaultdict(list)
    for inst, label in labelled:
        box = inst.getBBox()
        centres[label].append((box.xMin() + box.xMax()) / 2 / dbu)

    print(f"{args.database}: die {die.xMax() / dbu:.1f} x {die.yMax() / dbu:.1f} um, "
          f"plan x scaled by {scale:.3f} from the {REFERENCE_WIDTH:g} um core")
    print(f"{'unit':<14} {'cells':>7} {'band (um)':>13} {'centroid':>9} {'x10-x90 (um)':>14} "
          f"{'x min-max (um)':>15} {'in band':>8}")
    for unit, band in UNITS:
        xs = sorted(centres.get(unit, []))
        if not xs:
            print(f"{unit:<14} {0:>7}")
            continue
        spread = f"{quantile(xs, 0.1):.0f}-{quantile(xs, 0.9):.0f}"
        extent = f"{xs[0]:.0f}-{xs[-1]:.0f}"
        if band:
            low, high = (core.xMin() / dbu + edge * scale for edge in band)
            inside = f"{100.0 * sum(low <= x <= high for x in xs) / len(xs):.0f}%"
            band_text = f"{low:.0f}-{high:.0f}"
        else:
            inside = band_text = ""
        print(f"{unit:<14} {len(xs):>7} {band_text:>13} {sum(xs) / len(xs):>9.1f} {spread:>14} {extent:>15} {inside:>8}")

    if args.cells:
        units = [unit for unit, _ in UNITS]
        cells = []
        for inst, label in labelled:
            box = inst.getBBox()
            cells.append([units.index(label), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        macros = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                macros.append([macro_label(inst.getName()), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        edges = sorted({edge for _, band in UNITS if band for edge in band} - {0, REFERENCE_WIDTH})
        layout = {"dbu": dbu, "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
                  "bands": [round(core.xMin() + edge * scale * dbu) for edge in edges],
                  "units": units, "cells": cells, "macros": macros}
        Path(args.cells).write_text(json.dumps(layout, separators=(",", ":")))


main()
