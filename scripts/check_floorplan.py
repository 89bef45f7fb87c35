import argparse
import os
import re
import sys

import odb
from pin_edges import edge_of, wanted_edges

SRAM = "fakeram_256x64"
ORG_BANKS = [f"u_org_bank{bank}/u_ram" for bank in range(4)]
REC_BANKS = [f"u_rec_bank{bank}/u_ram" for bank in range(4)]
FACING = ["MY", "R0", "MY", "R0"]
SCAN_WIDTH = 8
TOLERANCE = 0.01


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.odb:
        db = odb.read_db(db, arguments.odb)
    else:
        for lef in arguments.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), arguments.def_file)
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        sys.exit("check_floorplan: no design could be read")
    return db, block


def flat_name(inst):
    return inst.getName().replace("\\/", "/")


def corners(polygon, dbu):
    points = [(point.getX() / dbu, point.getY() / dbu) for point in polygon.getPoints()]
    if points and points[0] == points[-1]:
        points.pop()
    changed = True
    while changed and len(points) > 3:
        changed = False
        for index in range(len(points)):
            before, here, after = points[index - 1], points[index], points[(index + 1) % len(points)]
            if (before[0] == here[0] == after[0]) or (before[1] == here[1] == after[1]) or here == before:
                points.pop(index)
                changed = True
                break
    return points


def polygon_area(points):
    area = 0
    for here, there in zip(points, points[1:] + points[:1]):
        area += here[0] * there[1] - there[0] * here[1]
    return abs(area) / 2.0


def synth_cell_area(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts()
               if inst.getMaster().getName() != SRAM) / dbu / dbu


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed database to the floorplan and scan targets; run under openroad -python.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", required=True)
    area = parser.add_mutually_exclusive_group(required=True)
    area.add_argument("--synth-odb")
    area.add_argument("--cell-area", type=float)
    arguments = parser.parse_args()

    for path in [arguments.config, arguments.odb, arguments.def_file, arguments.synth_odb] + arguments.lef:
        if path and not os.path.isfile(path):
            sys.exit(f"check_floorplan: {path} does not exist")
    settings = read_settings(arguments.config)
    db, block = load(arguments)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    misses = []

    def um(value):
        return value / dbu

    # OUTLINE
    core = corners(block.getCoreAreaPolygon(), dbu)
    die = corners(block.getDieAreaPolygon(), dbu)
    if len(core) != 6:
        sys.exit(f"check_floorplan: the core has {len(core)} corners, not the 6 of a notched rectangle")
    xs = sorted({x for x, _ in core})
    ys = sorted({y for _, y in core})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    notch_x, notch_y = xs[1], ys[1]
    if (xs[-1], ys[-1]) in core:
        misses.append("the core has no notch at its northeast corner")
    margin = float(settings["CORE_MARGIN"])
    die_xs = sorted({x for x, _ in die})
    die_ys = sorted({y for _, y in die})
    bloated = ([xs[0] - margin, xs[1] + margin, xs[2] + margin], [ys[0] - margin, ys[1] + margin, ys[2] + margin])
    if len(die) != 6 or any(abs(a - b) > TOLERANCE for a, b in zip(die_xs + die_ys, bloated[0] + bloated[1])):
        misses.append(f"the die does not follow the core at a margin of {margin} um")
    aspect = width / height
    if abs(aspect - float(settings["CORE_ASPECT_RATIO"])) > 0.1:
        misses.append(f"aspect ratio {aspect:.3f}, target {settings['CORE_ASPECT_RATIO']}")
    for name, size, fraction in (("width", width, "NOTCH_WIDTH_FRACTION"),
                                 ("height", height, "NOTCH_HEIGHT_FRACTION")):
        notch = (xs[-1] - notch_x) if name == "width" else (ys[-1] - notch_y)
        if abs(notch / size - float(settings[fraction])) > 0.01:
            misses.append(f"notch {name} is {notch / size:.3f} of the core, target {settings[fraction]}")

    # UTILIZATION
    core_area = polygon_area(core)
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM),
                    key=flat_name)
    macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
    cells = arguments.cell_area if arguments.synth_odb is None else synth_cell_area(arguments.synth_odb)
    start = 100.0 * (cells + macro_area) / core_area
    target = float(settings["CORE_UTILIZATION"])
    if abs(start - target) > 1.0:
        misses.append(f"utilization at the start {start:.2f}%, target {target:.0f}% within a point")
    placed = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                 for inst in block.getInsts()) / core_area * 100.0
    print(f"core {width:.3f} x {height:.3f} um, notch {xs[-1] - notch_x:.3f} x {ys[-1] - notch_y:.3f} um, "
          f"{core_area:.1f} um2; utilization {start:.2f}% at the start, {placed:.2f}% placed")

    # MACROS
    names = [flat_name(inst) for inst in macros]
    if names != ORG_BANKS + REC_BANKS:
        misses.append(f"macros are {names}, not {ORG_BANKS + REC_BANKS}")
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["MACRO_CHANNEL"])
    boxes = {}
    for inst in macros:
        box = inst.getBBox()
        boxes[flat_name(inst)] = (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"{flat_name(inst)} is {inst.getPlacementStatus()}, not fixed")
    for row, names_in_row in (("original", ORG_BANKS), ("reconstruction", REC_BANKS)):
        row_insts = [inst for inst in macros if flat_name(inst) in names_in_row]
        if len(row_insts) != 4:
            continue
        row_insts.sort(key=lambda inst: boxes[flat_name(inst)][0])
        orientations = [inst.getOrient() for inst in row_insts]
        if orientations != FACING:
            misses.append(f"{row} banks west to east are {orientations}, not {FACING}")
        for inst, wanted in zip(row_insts, ["east", "west", "east", "west"]):
            x0, y0, x1, y1 = boxes[flat_name(inst)]
            pins = [iterm.getBBox() for iterm in inst.getITerms()
                    if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
            if not pins:
                misses.append(f"{flat_name(inst)} has no signal pins")
                continue
            pin_x = sum(um(box.xMin() + box.xMax()) / 2 for box in pins) / len(pins)
            facing = "east" if pin_x > (x0 + x1) / 2 else "west"
            if facing != wanted:
                misses.append(f"{flat_name(inst)} has its pins on its {facing} edge, away from its channel")
        edges = [boxes[flat_name(inst)] for inst in row_insts]
        for index in range(3):
            gap = edges[index + 1][0] - edges[index][2]
            if index == 1 and not -TOLERANCE <= gap <= 0.054 + TOLERANCE:
                misses.append(f"{row} pairs are {gap:.3f} um apart, not back to back")
            if index != 1 and abs(gap - channel) > 0.1:
                misses.append(f"{row} channel {index // 2} is {gap:.3f} um, not {channel}")
        if row == "original":
            if abs(edges[0][0] - xs[0]) > TOLERANCE or any(abs(box[1] - ys[0]) > TOLERANCE for box in edges):
                misses.append("original banks are not flush with the southwest corner")
        else:
            end_gap = notch_x - edges[3][2]
            if abs(end_gap - float(settings["MACRO_NOTCH_GAP"])) > 0.1:
                misses.append(f"reconstruction banks end {end_gap:.3f} um short of the notch, "
                              f"not {settings['MACRO_NOTCH_GAP']}")
            if any(abs(box[3] - ys[-1]) > TOLERANCE for box in edges):
                misses.append("reconstruction banks are not flush with the north edge")
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 < xs[0] - TOLERANCE or y0 < ys[0] - TOLERANCE or x1 > xs[-1] + TOLERANCE or y1 > ys[-1] + TOLERANCE \
                or (x1 > notch_x + TOLERANCE and y1 > notch_y + TOLERANCE):
            misses.append(f"{name} lies outside the core")

    # KEEP-OUTS
    intruders = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
        for name, (mx0, my0, mx1, my1) in boxes.items():
            if x0 < mx1 + halo - TOLERANCE and x1 > mx0 - halo + TOLERANCE \
                    and y0 < my1 + halo - TOLERANCE and y1 > my0 - halo + TOLERANCE:
                intruders.setdefault(name, []).append(inst.getName())
    for name, insts in sorted(intruders.items()):
        misses.append(f"{len(insts)} cells inside the {halo} um keep-out of {name}, such as {insts[0]}")

    # PINS
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    top = settings["MAX_ROUTING_LAYER"]
    bottom = settings["MIN_ROUTING_LAYER"]
    if layers.index(top) > layers.index("M7") or layers.index(bottom) < layers.index("M1"):
        misses.append(f"signal routing layers {bottom} to {top} are not within M1 to M7")
    stored_top = block.getMaxRoutingLayer()
    if stored_top <= 0:
        misses.append("the database holds no signal routing layers")
    elif stored_top > tech.findLayer("M7").getRoutingLevel():
        misses.append(f"the database routes signals up to routing level {stored_top}, above M7")
    allowed = layers[layers.index(bottom) - (1 if bottom != "M1" else 0):layers.index(top) + 1]

    scan = {"scan_in": 0, "scan_out": 0}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = name.split("[")[0]
        if base in scan:
            scan[base] += 1
        wanted = wanted_edges(name)
        if wanted is None:
            misses.append(f"port {name} belongs to no interface")
            continue
        pins = bterm.getBPins()
        if not pins:
            misses.append(f"port {name} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                where = edge_of((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())), die_xs, die_ys)
                if where not in wanted:
                    misses.append(f"port {name} is on the {where} edge, not {' or '.join(sorted(wanted))}")
                if box.getTechLayer().getName() not in allowed:
                    misses.append(f"port {name} is on {box.getTechLayer().getName()}, outside {bottom} to {top}")
    for base, count in scan.items():
        if count != SCAN_WIDTH:
            misses.append(f"{base} has {count} bits, not {SCAN_WIDTH}")

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer.getType() == "ROUTING" and layer.getName() not in allowed:
                    misses.append(f"net {net.getName()} has a special wire on {layer.getName()}")
                    break

    if misses:
        print(f"check_floorplan: {len(misses)} misses in {arguments.odb or arguments.def_file}")
        for miss in misses:
            print(f"  MISS {miss}")
        sys.exit(1)
    print(f"check_floorplan: {arguments.odb or arguments.def_file} meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
