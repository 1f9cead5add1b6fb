"""Floorplan and scan targets on the placed database (openroad -python)."""
import argparse
import re
import sys
from pathlib import Path

import odb

# Floorplan and scan targets. The region limits leave room for the clock tree and
# timing repair, which add 7 to 10 points before routing.
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = (2.15, 2.25)
PLACED_UTILIZATION_MAX = 65.0
REGION_DENSITY_MAX = 70.0
SLVT_SHARE_MAX = 35.0
# Global placement is not yet legal: there a cell counts in a keep-out by its
# centre, and legalisation moves out the few that the placer leaves inside.
GLOBAL_KEEPOUT_SHARE_MAX = 0.1
CHAIN_SPREAD_MAX = 0.05
SIGNAL_TOP_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
# Region x ranges are set out on a 254 um core and scale with the real one.
REFERENCE_WIDTH = 254.0
SETTINGS = {"CORE_UTILIZATION": "52", "SCAN_CHAINS_CLK": "16", "MAX_ROUTING_LAYER": "M7"}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not Path(path).is_file():
        raise SystemExit(f"FAIL: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlap(box, x1, y1, x2, y2):
    width = min(box.xMax(), x2) - max(box.xMin(), x1)
    height = min(box.yMax(), y2) - max(box.yMin(), y1)
    return max(width, 0) * max(height, 0)


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def is_buffer(master):
    return re.match(r"(BUF|HB|INV)", master.getName()) is not None


def utilization(block):
    core = block.getCoreArea()
    used = sum(area(inst.getBBox()) for inst in block.getInsts())
    return 100.0 * used / area(core)


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def check_settings(settings):
    for name, value in SETTINGS.items():
        report(settings.get(name) == value, f"setting {name}", f"{settings.get(name)} (target {value})")
    ratio = float(settings.get("ASPECT_RATIO", "0"))
    report(ASPECT[0] <= ratio <= ASPECT[1], "setting ASPECT_RATIO", f"{ratio}")


def check_outline(block, floorplan_block):
    die = block.getDieArea()
    ratio = (die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
    report(ASPECT[0] <= ratio <= ASPECT[1], "aspect", f"die {ratio:.3f} (target {ASPECT[0]} to {ASPECT[1]})")
    start = utilization(floorplan_block)
    report(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization",
           f"{start:.1f}% of the core at the floorplan (target {UTILIZATION}%)")
    placed = utilization(block)
    report(placed <= PLACED_UTILIZATION_MAX, "placed utilization",
           f"{placed:.1f}% of the core with taps, scan and repair (at most {PLACED_UTILIZATION_MAX}%)")


def check_macros(block, tech, channel, halo):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rows = block.getRows()
    site = rows[0].getSite()
    tracks = set(block.findTrackGrid(tech.findLayer("M4")).getGridY())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    names = sorted(inst.getMaster().getName() for inst in macros)
    report(names == ["fakeram_256x128"] * 3 + ["fakeram_256x64"] * 6, "macro count", f"{len(macros)} macros")
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    channels = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        coef = inst.getMaster().getName() == "fakeram_256x128"
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        on_grid = ((box.xMin() - core.xMin()) % site.getWidth() == 0
                   and (box.yMin() - core.yMin()) % site.getHeight() == 0)
        signals = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"]
        centres = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2 for iterm in signals]
        on_track = all(centre in tracks for centre in centres)
        pin_x = {(iterm.getBBox().xMin() + iterm.getBBox().xMax()) // 2 for iterm in signals}
        if coef:
            facing = "east" if all(abs(x - box.xMax()) < dbu for x in pin_x) else "not east"
            wanted = "east"
        else:
            facing = "west" if all(abs(x - box.xMin()) < dbu for x in pin_x) else "not west"
            wanted = "west"
        flush = box.yMin() == core.yMin() or any(
            other is not inst and other.getBBox().yMax() < box.yMin() and other.getBBox().xMin() == box.xMin()
            for other in macros)
        if coef:
            x1, x2 = box.xMax(), box.xMax() + int(channel * dbu)
        else:
            x1, x2 = box.xMin() - int(channel * dbu), box.xMin()
        channels.append((name, x1, box.yMin(), x2, box.yMax()))
        covered = sum(overlap(blockage, x1, box.yMin(), x2, box.yMax()) for blockage in soft)
        blocked = covered >= 0.99 * (x2 - x1) * (box.yMax() - box.yMin())
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report(inside and on_grid and on_track and facing == wanted and fixed and flush and blocked, f"macro {name}",
               f"{inst.getOrient()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}), pins facing {facing}, "
               f"inside the core {inside}, on the site grid {on_grid}, pins on M4 tracks {on_track}, "
               f"fixed {fixed}, flush south or stacked {flush}, pin channel blocked {blocked}")
    legal = all(
        (inst.getBBox().xMin() - core.xMin()) % site.getWidth() == 0
        and (inst.getBBox().yMin() - core.yMin()) % site.getHeight() == 0
        for inst in block.getInsts() if not inst.getMaster().isBlock())
    halo_dbu = int(halo * dbu)
    crowding = []
    in_channels = []
    movable = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        movable += 1
        box = inst.getBBox()
        if not legal:
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            box = odb.Rect(x, y, x + 1, y + 1)
        for macro in macros:
            mbox = macro.getBBox()
            if overlap(box, mbox.xMin() - halo_dbu + 1, mbox.yMin() - halo_dbu + 1,
                       mbox.xMax() + halo_dbu - 1, mbox.yMax() + halo_dbu - 1):
                crowding.append(inst.getName())
        if not is_buffer(master):
            for channel_box in channels:
                if overlap(box, *channel_box[1:]):
                    in_channels.append(inst.getName())
    near_rows = [row.getName() for row in block.getRows() for macro in macros
                 if overlap(row.getBBox(), macro.getBBox().xMin() - halo_dbu + 1, macro.getBBox().yMin() - halo_dbu + 1,
                            macro.getBBox().xMax() + halo_dbu - 1, macro.getBBox().yMax() + halo_dbu - 1)]
    allowed = 0 if legal else int(movable * GLOBAL_KEEPOUT_SHARE_MAX / 100)
    if legal:
        report(not near_rows and not crowding, "macro halos",
               f"{len(near_rows)} rows and {len(crowding)} cells within {halo} um of a macro {crowding[:5]}")
    else:
        report(not near_rows, "macro halos",
               f"{len(near_rows)} rows within {halo} um of a macro; cells are judged after legalisation")
    stage = "legalised" if legal else f"global placement, by cell centre, at most {allowed} allowed"
    report(len(in_channels) <= allowed, "pin channels",
           f"{len(in_channels)} logic cells in the pin channels ({stage}) {in_channels[:5]}")


def check_pins(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    sides = {}
    problems = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if not boxes:
            problems.append(f"{name} unplaced")
            continue
        box = boxes[0]
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMax() == die.yMax():
            side = "north"
        elif box.yMin() == die.yMin():
            side = "south"
        else:
            side = "inside"
        layer = box.getTechLayer()
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layer.getName() != SUPPLY_PIN_LAYER:
                problems.append(f"{name} on {layer.getName()}")
            continue
        if layer.getRoutingLevel() > block.getTech().findLayer(SIGNAL_TOP_LAYER).getRoutingLevel():
            problems.append(f"{name} on {layer.getName()}")
        sides[name] = (side, box)
        if name.startswith("in_"):
            wanted = "west"
        elif name.startswith("out_"):
            wanted = "east"
        else:
            wanted = "north"
        if side != wanted:
            problems.append(f"{name} on the {side} edge, not {wanted}")
    for bus in ("in_data", "out_data"):
        bits = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), box.yMin())
                      for name, (side, box) in sides.items() if name.startswith(bus + "["))
        if any(b[1] <= a[1] for a, b in zip(bits, bits[1:])):
            problems.append(f"{bus} not in bit order")
    clock = sides.get("clk")
    middle = (die.xMin() + die.xMax()) / 2
    if clock is None or abs((clock[1].xMin() + clock[1].xMax()) / 2 - middle) > dbu:
        problems.append("clk not at the middle of the north edge")
    supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    if {bterm.getSigType() for bterm in supplies} != {"POWER", "GROUND"}:
        problems.append("no supply pins")
    report(not problems, "pins", f"{len(sides)} signal ports by edge, supplies on {SUPPLY_PIN_LAYER}; {problems[:8]}")


def check_layers(block, tech):
    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(net.getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(net.getName())
    report(not high, "signal layers", f"{len(high)} signal nets above {SIGNAL_TOP_LAYER} {sorted(high)[:5]}")


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            break
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        source = drivers[0].getInst()
        inputs = [iterm for iterm in source.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            break
        net = inputs[0].getNet()
    return None


def follow(net):
    """The scan input or port that a chain net reaches, through buffers."""
    for _ in range(16):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        scan = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
        if scan:
            return scan
        ports = net.getBTerms()
        if ports and ports[0].getIoType() == "OUTPUT":
            return ports
        buffers = [iterm.getInst() for iterm in loads if iterm.getInst().getMaster().getName().startswith("BUF")]
        outputs = [iterm for inst in buffers for iterm in inst.getITerms() if iterm.isOutputSignal()]
        reached = []
        for output in outputs:
            reached += follow(output.getNet())
        return reached
    return []


def check_scan(block, chain_count):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    report(not plain, "scan swap", f"{len(flops)} scan flops, {len(plain)} plain flops left {plain[:3]}")
    scan_enable = block.findBTerm("scan_en").getNet()
    known = {}
    loose = [inst.getName() for inst in flops if not enable_reaches(inst.findITerm("SE").getNet(), scan_enable, known)]
    report(not loose, "scan enable", f"{len(loose)} scan flops not on scan_en {loose[:3]}")
    seen = set()
    lengths = []
    problems = []
    for chain in range(chain_count + 1):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        wanted = "clk" if chain < chain_count else "ring_clk"
        length = 0
        last = None
        while net is not None:
            reached = follow(net)
            if len(reached) != 1:
                problems.append(f"chain {chain} forks or breaks after {length} flops")
                break
            target = reached[0]
            if isinstance(target, odb.dbBTerm):
                if target.getName() != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {target.getName()}")
                break
            inst = target.getInst()
            if inst.getName() in seen:
                problems.append(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            if clock_root(inst) != wanted:
                problems.append(f"chain {chain} holds {inst.getName()} of {clock_root(inst)}")
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
        if last is not None and re.search(r"\.meta(\[\d+\])?(\$.*)?$", last.getName()):
            problems.append(f"chain {chain} ends on synchroniser stage {last.getName()}")
        lengths.append(length)
    missing = len(flops) - len(seen)
    clk_lengths = lengths[:chain_count]
    spread = (max(clk_lengths) - min(clk_lengths)) / max(max(clk_lengths), 1)
    report(not problems and missing == 0 and spread <= CHAIN_SPREAD_MAX, "scan chains",
           f"lengths {lengths}, {missing} flops in no chain, spread {spread:.1%} (at most {CHAIN_SPREAD_MAX:.0%}); "
           f"{problems[:5]}")


def enable_reaches(net, scan_enable, known):
    """Whether net is scan_en itself or a buffered copy of it."""
    path = []
    result = False
    while net is not None:
        name = net.getName()
        if name in known:
            result = known[name]
            break
        path.append(name)
        if net == scan_enable:
            result = True
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            break
        net = drivers[0].getInst().findITerm("A").getNet()
    for name in path:
        known[name] = result
    return result


def region_density(block, x1, y1, x2, y2):
    free = (x2 - x1) * (y2 - y1)
    used = 0
    for inst in block.getInsts():
        share = overlap(inst.getBBox(), x1, y1, x2, y2)
        if inst.getMaster().isBlock():
            free -= share
        else:
            used += share
    return 100.0 * used / free


def check_vt(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]
    slvt = sum(name.endswith("_SL") for name in cells)
    share = 100.0 * slvt / len(cells)
    report(share <= SLVT_SHARE_MAX, "SLVT share", f"{slvt} of {len(cells)} cells, {share:.1f}% (at most {SLVT_SHARE_MAX}%)")


def check_regions(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    scale = (core.xMax() - core.xMin()) / (REFERENCE_WIDTH * dbu)

    def scaled_x(x):
        return int(core.xMin() + x * dbu * scale)

    coef = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
    strip_low = max(box.yMax() for box in coef)
    strip = region_density(block, scaled_x(14), strip_low, scaled_x(88), core.yMax())
    band = region_density(block, scaled_x(88), core.yMin(), scaled_x(146), core.yMax())
    report(strip <= REGION_DENSITY_MAX, "rate-table strip density",
           f"{strip:.1f}% above the coefficient buffers, x 14 to 88 scaled (at most {REGION_DENSITY_MAX}%)")
    report(band <= REGION_DENSITY_MAX, "lane band density",
           f"{band:.1f}% at x 88 to 146 scaled (at most {REGION_DENSITY_MAX}%)")


def write_map(block, path, step=20.0):
    """Placed density in bins of step um by cell centre, north row first."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    size = int(step * dbu)
    columns = len(range(core.xMin(), core.xMax(), size))
    rows = len(range(core.yMin(), core.yMax(), size))
    used = [[0] * columns for _ in range(rows)]
    free = [[0] * columns for _ in range(rows)]
    whole = [[0] * columns for _ in range(rows)]
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    for row in range(rows):
        for column in range(columns):
            x1, y1 = core.xMin() + column * size, core.yMin() + row * size
            x2, y2 = min(x1 + size, core.xMax()), min(y1 + size, core.yMax())
            whole[row][column] = (x2 - x1) * (y2 - y1)
            free[row][column] = whole[row][column] - sum(overlap(box, x1, y1, x2, y2) for box in macros)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        column = min(columns - 1, ((box.xMin() + box.xMax()) // 2 - core.xMin()) // size)
        row = min(rows - 1, ((box.yMin() + box.yMax()) // 2 - core.yMin()) // size)
        used[row][column] += area(box)
    lines = [f"# Generated by scripts/check_floorplan.py: placed cell area in {step:g} um bins, "
             f"% of the area that macros leave free, north row first, -- where macros cover the bin"]
    for row in reversed(range(rows)):
        cells = []
        for column in range(columns):
            if free[row][column] < 0.1 * whole[row][column]:
                cells.append(" --")
            else:
                cells.append(f"{min(99, round(100 * used[row][column] / free[row][column])):3d}")
        lines.append(" ".join(cells))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="flow folder holding 1_floorplan.odb and 5_place.odb")
    parser.add_argument("--placed", help="placed database, default BUILD/5_place.odb")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--map", help="write the placed density map here")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    check_settings(settings)
    _, floorplan = load(Path(args.build) / "1_floorplan.odb")
    db, block = load(args.placed or Path(args.build) / "5_place.odb")
    tech = db.getTech()
    check_outline(block, floorplan)
    check_macros(block, tech, float(settings["PIN_CHANNEL"]), float(settings["MACRO_ROWS_HALO_X"]))
    check_pins(block)
    check_layers(block, tech)
    check_scan(block, int(settings["SCAN_CHAINS_CLK"]))
    check_regions(block)
    check_vt(block)
    if args.map:
        write_map(block, args.map)
    print(f"{len(failures)} failed" if failures else "floorplan and scan checks passed")
    sys.exit(1 if failures else 0)


main()
