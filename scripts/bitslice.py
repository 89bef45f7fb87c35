import argparse
import fnmatch
import math
import os
import re
import sys
from collections import Counter, defaultdict

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "bitslice"))
import slots as spec  # noqa: E402

FLOP_SUFFIX = re.compile(r"\$_\w+_$")
NETLIST_CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FIXED = ("FIRM", "LOCKED")
SLOT_MARK = "bitslice_slot"


def fail(message):
    sys.exit(f"bitslice: {message}")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


# FLOORPLAN
class Floorplan:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.rows = defaultdict(list)
        sites = set()
        for row in block.getRows():
            box = row.getBBox()
            site = row.getSite()
            sites.add((site.getWidth(), site.getHeight()))
            self.rows[box.yMin()].append((box.xMin(), box.xMax(), row.getOrient(), row.getSpacing()))
        if len(sites) != 1:
            fail(f"rows use {len(sites)} site sizes, expected one")
        self.site_width, self.row_height = sites.pop()
        for segments in self.rows.values():
            segments.sort()
        self.core = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
        self.macros = {plain(inst.getName()): inst.getBBox() for inst in block.getInsts()
                       if inst.getMaster().isBlock()}
        self.taken = defaultdict(list)
        for inst in block.getInsts():
            kind = inst.getMaster().getType()
            if inst.isPlaced() and (kind == "CORE_WELLTAP" or kind.startswith("ENDCAP")):
                box = inst.getBBox()
                self.take(box.yMin(), box.xMin(), box.xMax())
        for blockage in block.getBlockages():
            if odb.dbBoolProperty.find(blockage, SLOT_MARK):
                continue
            box = blockage.getBBox()
            for y in self.rows:
                if y < box.yMax() and y + self.row_height > box.yMin():
                    self.take(y, box.xMin(), box.xMax())

    def um(self, value):
        return value / self.dbu

    def core_span(self, y):
        middle = y + self.row_height / 2
        crossings = []
        for (x0, y0), (x1, y1) in zip(self.core, self.core[1:] + self.core[:1]):
            if x0 == x1 and min(y0, y1) < middle < max(y0, y1):
                crossings.append(x0)
        return (min(crossings), max(crossings)) if crossings else None

    def merged(self, y):
        spans = []
        for x0, x1, _, _ in self.rows[y]:
            if spans and x0 <= spans[-1][1]:
                spans[-1][1] = max(spans[-1][1], x1)
            else:
                spans.append([x0, x1])
        return [tuple(span) for span in spans]

    def covers(self, y, x0, x1):
        return any(a <= x0 and x1 <= b for a, b in self.merged(y))

    def take(self, y, x0, x1):
        self.taken[y].append((x0, x1))

    def free(self, y, x0, x1):
        segment = next((s for s in self.rows.get(y, []) if s[0] <= x0 and x1 <= s[1]), None)
        if segment is None or (x0 - segment[0]) % segment[3]:
            return None
        if any(a < x1 and x0 < b for a, b in self.taken[y]):
            return None
        return segment[2]

    def snap(self, y, x):
        segment = min(self.rows[y], key=lambda s: 0 if s[0] <= x <= s[1] else min(abs(x - s[0]), abs(x - s[1])))
        return segment[0] + round((x - segment[0]) / segment[3]) * segment[3]

    def settle(self, rows, x, width, reach):
        best = None
        for rank, y in enumerate(rows):
            start = self.snap(y, x)
            for step in range(0, reach // self.site_width + 1):
                for candidate in ((start,) if step == 0 else (start - step * self.site_width, start + step * self.site_width)):
                    orient = self.free(y, candidate, candidate + width)
                    if orient is not None:
                        cost = (abs(candidate - x), rank)
                        if best is None or cost < best[0]:
                            best = (cost, candidate, y, orient)
                        break
                else:
                    continue
                break
        if best is None:
            return None
        _, candidate, y, orient = best
        self.take(y, candidate, candidate + width)
        return candidate, y, orient


def band(plan):
    south = [box for name, box in plan.macros.items() if spec.SOUTH_MACROS.fullmatch(name)]
    north = [box for name, box in plan.macros.items() if spec.NORTH_MACROS.fullmatch(name)]
    if not south or not north:
        fail(f"found {len(south)} south and {len(north)} north macros, the band needs both rows")
    floor = max(box.yMax() for box in south)
    ceiling = min(box.yMin() for box in north)
    rows = []
    for y in sorted(plan.rows):
        span = plan.core_span(y)
        if floor <= y and y + plan.row_height <= ceiling and span and plan.merged(y) == [span]:
            rows.append(y)
    if not rows:
        fail("no row runs uninterrupted across the core between the macro rows")
    edges = sorted({x for y in rows for x in plan.merged(y)[0]})
    intervals = []
    for x0, x1 in zip(edges, edges[1:]):
        covering = [y for y in rows if plan.covers(y, x0, x1)]
        if covering != rows[rows.index(covering[0]):rows.index(covering[-1]) + 1]:
            fail(f"the band between {plan.um(x0):.3f} and {plan.um(x1):.3f} um is split vertically")
        if intervals and intervals[-1][2] == covering:
            intervals[-1][1] = x1
        else:
            intervals.append([x0, x1, covering])
    return [(x0, x1, sorted(covering, reverse=True)) for x0, x1, covering in intervals]


# STRIPS
# Lanes go to the band's intervals of constant height in proportion to their area (largest
# remainder), and each interval is cut into equal strips from west to east.
def strips(plan, intervals, lane_count):
    if not spec.LANES_UNDER_NOTCH:
        tallest = max(len(rows) for _, _, rows in intervals)
        intervals = [interval for interval in intervals if len(interval[2]) == tallest]
    areas = [(x1 - x0) * len(rows) for x0, x1, rows in intervals]
    quotas = [lane_count * area / sum(areas) for area in areas]
    counts = [math.floor(quota) for quota in quotas]
    for index in sorted(range(len(quotas)), key=lambda i: counts[i] - quotas[i])[:lane_count - sum(counts)]:
        counts[index] += 1
    result = []
    for (x0, x1, rows), count in zip(intervals, counts):
        for part in range(count):
            left = x0 + round(part * (x1 - x0) / count / plan.site_width) * plan.site_width
            right = x0 + round((part + 1) * (x1 - x0) / count / plan.site_width) * plan.site_width
            result.append((left, right, rows))
    return result


# A strip's rows from north to south: lane rows 0 to REF_AFTER, the reference rows, the other
# lane rows and the tail.
def unit_rows(rows):
    body_count = len(rows) - spec.REF_ROWS
    units = spec.LANE_ROWS + spec.TAIL_SHARE
    bounds = [round(unit * body_count / units) for unit in range(spec.LANE_ROWS + 1)] + [body_count]
    split = bounds[spec.REF_AFTER + 1]
    body = rows[:split] + rows[split + spec.REF_ROWS:]
    return [body[bounds[unit]:bounds[unit + 1]] for unit in range(spec.LANE_ROWS + 1)]


def reference_rows(rows):
    body_count = len(rows) - spec.REF_ROWS
    units = spec.LANE_ROWS + spec.TAIL_SHARE
    split = round((spec.REF_AFTER + 1) * body_count / units)
    return rows[split:split + spec.REF_ROWS]


# REGISTERS
def collect(names, lane_count):
    table = spec.groups(lane_count)
    found = {}
    counts = Counter()
    matched = Counter()
    for name in sorted(names):
        base = FLOP_SUFFIX.sub("", name)
        group = next(((group, match) for group in table for match in [group.pattern.fullmatch(base)] if match), None)
        if group is None:
            if any(scope.match(base) for scope in spec.CLAIMED_SCOPES):
                fail(f"register {name} lies in a sliced unit but has no slot group")
            continue
        group, match = group
        numbers = [int(value) for value in match.groups()]
        lane = numbers[0] if len(numbers) > 1 else None
        try:
            slot = group.decode(lane, numbers[-1] if numbers else 0)
        except (IndexError, ValueError) as error:
            fail(f"register {name} of group {group.name} has no slot: {error}")
        if isinstance(slot, spec.Slot):
            lane_ok = slot.region[0] != "lane" or 0 <= slot.region[1] < lane_count
            if not (lane_ok and 0 <= slot.unit <= spec.LANE_ROWS and 0 <= slot.column < slot.count):
                fail(f"register {name} of group {group.name} has no slot ({slot})")
        elif not slot.anchors:
            fail(f"register {name} of group {group.name} is read by no lane")
        found[name] = (group.name, slot)
        counts[group.name] += 1
        matched[group.pattern.pattern] += 1
    for group in table:
        if matched[group.pattern.pattern] == 0:
            fail(f"pattern {group.pattern.pattern} of group {group.name} matches no register")
    owners = {}
    for name, (_, slot) in found.items():
        if slot in owners:
            fail(f"registers {owners[slot]} and {name} share one slot")
        owners[slot] = name
    return found, counts, list(dict.fromkeys(group.name for group in table))


def lane_count_of(names):
    lanes = {int(match.group(1)) for name in names for match in [spec.LANE_SCOPE.match(name)] if match}
    if not lanes or lanes != set(range(len(lanes))):
        fail(f"lane numbers {sorted(lanes)} are not 0 to N-1")
    return len(lanes)


def scan_width(db):
    widths = [master.getWidth() for name in spec.SCAN_MASTERS for master in [db.findMaster(name)] if master]
    if not widths:
        fail(f"none of the scan masters {spec.SCAN_MASTERS} is in the library")
    return max(widths)


def slot_width(db, plan):
    return scan_width(db) + spec.SLOT_GAP_SITES * plan.site_width


# Room that the flop needs once it is a scan flop, the widest scan flop if it has no known twin.
def twin_width(db, master, scan):
    if master.getName().startswith("SDF"):
        return master.getWidth()
    twin = db.findMaster(re.sub(r"^DFFHQN", "SDFH", master.getName()))
    return twin.getWidth() if twin else scan


# Drives of the same flop that repair may choose, all but the flow's dont-use cells.
def resize_width(db, master):
    family = re.compile(re.sub(r"x\d+", r"x\\d+", master.getName(), count=1))
    banned = os.environ.get("FLOW_DONT_USE_CELLS", "").split()
    widths = [other.getWidth() for lib in db.getLibs() for other in lib.getMasters()
              if family.fullmatch(other.getName()) and not any(fnmatch.fnmatchcase(other.getName(), pattern)
                                                                for pattern in banned)]
    return max(widths + [master.getWidth()])


def substeps(width, span, count, slot):
    pitch = (span[1] - span[0]) * width / count
    return max(1, math.ceil(slot / (spec.ROW_FILL * pitch)))


def level_order(region, level):
    name, rank = level
    if region[0] == "leg":
        return (spec.LEG_LEVELS.index(name), rank)
    order = spec.LANE_LEVELS + spec.TAIL_LEVELS
    return (order.index(name), rank)


# SLOTS
def place_slots(plan, found, lane_count, width):
    intervals = band(plan)
    lanes = strips(plan, intervals, lane_count)
    if len(lanes) != lane_count:
        fail(f"{len(lanes)} strips for {lane_count} lanes")
    regions = {("lane", lane): (x0, x1, unit_rows(rows)) for lane, (x0, x1, rows) in enumerate(lanes)}
    reach = round(spec.MAX_NUDGE * plan.dbu)

    # COST BLOCK
    # The block takes the band's rows under the notch when no lane is there, and otherwise the
    # rows under the band in the leg (under the east strip when the band has no step).
    leg_x0, leg_x1, leg_rows = min(intervals, key=lambda interval: interval[2][0])
    if len(intervals) == 1:
        leg_x0, leg_x1 = lanes[-1][0], lanes[-1][1]
    if any(x0 < leg_x1 and leg_x0 < x1 for x0, x1, _ in lanes):
        below = [y for y in sorted(plan.rows, reverse=True) if y < leg_rows[-1] and plan.covers(y, leg_x0, leg_x1)]
    else:
        below = sorted(leg_rows)

    by_unit = defaultdict(lambda: defaultdict(set))
    for _, slot in found.values():
        if isinstance(slot, spec.Slot):
            by_unit[(slot.region, slot.unit)][slot.level].add((slot.span, slot.count))

    steps = {}
    row_of = {}
    for (region, unit), levels in sorted(by_unit.items()):
        if region[0] == "lane":
            x0, x1, units = regions[region]
            rows = units[unit]
        else:
            x0, x1 = leg_x0, leg_x1
        ordered = sorted(levels, key=lambda level: level_order(region, level))
        base = 0
        for level in ordered:
            steps[(region, unit, level)] = (base, max(substeps(x1 - x0, span, count, width)
                                                     for span, count in levels[level]))
            base += steps[(region, unit, level)][1]
        if region[0] == "leg":
            needed = math.ceil(base / spec.LEG_ROW_SHARE)
            if needed > len(below):
                fail(f"the cost block needs {needed} rows under the band and has {len(below)}")
            rows = sorted(below[:needed], reverse=True)
            regions[region] = (x0, x1, [rows])
        if base > len(rows):
            fail(f"{region} unit {unit} needs {base} register rows and has {len(rows)}")
        row_of[(region, unit)] = [rows[math.floor((step + 0.5) * len(rows) / base)] for step in range(base)]

    placed = {}
    centers = {}
    lane_slots = [(name, slot) for name, (_, slot) in found.items() if isinstance(slot, spec.Slot)]
    for name, slot in lane_slots:
        x0, x1, _ = regions[slot.region]
        span = slot.span
        center = x0 + (span[0] + (slot.column + 0.5) / slot.count * (span[1] - span[0])) * (x1 - x0)
        base, count = steps[(slot.region, slot.unit, slot.level)]
        centers[name] = (center, row_of[(slot.region, slot.unit)][base + slot.column % count])
    for name, slot in sorted(lane_slots, key=lambda item: (centers[item[0]][1], centers[item[0]][0])):
        center, y = centers[name]
        spot = plan.settle([y], round(center - width / 2), width, reach)
        if spot is None:
            fail(f"no free sites within {spec.MAX_NUDGE} um of the slot of {name}")
        placed[name] = spot

    # reference rows across the middle of the strip, on the columns of their readers
    references = []
    for name, (_, slot) in found.items():
        if isinstance(slot, spec.RefSlot):
            xs = []
            for lane, column in slot.anchors:
                x0, x1, _ = regions[("lane", lane)]
                xs.append(x0 + (column + 0.5) / spec.ROW_BITS * (x1 - x0))
            references.append(((min(xs) + max(xs)) / 2, slot.pixel, slot.bit, name))
    ranks = Counter()
    for center, _, _, name in sorted(references):
        lane = next((lane for lane, (x0, x1, _) in enumerate(lanes) if x0 <= center < x1), None)
        if lane is None:
            fail(f"the slot of {name} lies in no lane strip")
        middle = reference_rows(lanes[lane][2])
        rank = ranks[lane]
        ranks[lane] += 1
        order = middle[rank % len(middle):] + middle[:rank % len(middle)]
        spot = plan.settle(order, round(center - width / 2), width, reach)
        if spot is None:
            fail(f"no free sites within {spec.MAX_NUDGE} um of the slot of {name}")
        placed[name] = spot
    return placed, lanes, intervals


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no design could be read from {path}")
    return db, db.getChip().getBlock()


def flops(block):
    return {plain(inst.getName()): inst for inst in block.getInsts()
            if spec.FLOP_MASTER.match(inst.getMaster().getName())}


def netlist_flops(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} does not exist")
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = NETLIST_CELL.match(line)
            if match and spec.FLOP_MASTER.match(match.group(1)):
                names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"netlist {path} has no flops")
    return names


def summary(plan, lanes, counts, order):
    for lane, (x0, x1, rows) in enumerate(lanes):
        print(f"lane {lane}: x {plan.um(x0):.3f} to {plan.um(x1):.3f} um, "
              f"y {plan.um(rows[-1]):.3f} to {plan.um(rows[0] + plan.row_height):.3f} um")
    for name in order:
        print(f"  {name:24s} {counts[name]:6d}")
    print(f"  {'total':24s} {sum(counts.values()):6d}")


def place(arguments):
    db, block = load(arguments.odb)
    plan = Floorplan(block)
    registers = flops(block)
    lane_count = lane_count_of(registers)
    found, counts, order = collect(registers, lane_count)
    width = slot_width(db, plan)
    placed, lanes, _ = place_slots(plan, found, lane_count, width)
    scan = scan_width(db)
    # A flop that is not yet a scan flop gets a blockage over the rest of its scan twin's width,
    # past the widest size that repair may give it, so that detailed placement keeps the room.
    with open(arguments.tcl, "w") as script:
        script.write("set block [ord::get_db_block]\n")
        for name in sorted(placed):
            x, y, orient = placed[name]
            script.write(f"place_inst -name {{{escaped(name)}}} -location {{{plan.um(x):.3f} {plan.um(y):.3f}}} "
                         f"-orientation {orient} -status FIRM\n")
            start = x + resize_width(db, registers[name].getMaster())
            if start < x + scan:
                script.write(f"odb::dbBoolProperty_create [odb::dbBlockage_create $block {start} {y} {x + scan} "
                             f"{y + plan.row_height}] {SLOT_MARK} 1\n")
    print(f"bitslice: {len(placed)} registers of {lane_count} lanes fixed on slots of "
          f"{plan.um(width):.3f} um, commands in {arguments.tcl}")
    summary(plan, lanes, counts, order)


def report(arguments):
    db, block = load(arguments.odb)
    plan = Floorplan(block)
    registers = flops(block)
    expected = netlist_flops(arguments.netlist)
    lane_count = lane_count_of(expected)
    found, counts, order = collect(expected, lane_count)
    width = slot_width(db, plan)
    scan = scan_width(db)
    placed, lanes, _ = place_slots(plan, found, lane_count, width)
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}

    occupants = defaultdict(list)
    for inst in block.getInsts():
        if inst.isPlaced() and not inst.getMaster().isBlock():
            box = inst.getBBox()
            occupants[box.yMin()].append((box.xMin(), box.xMax(), plain(inst.getName())))

    misses = Counter()
    lines = []
    for name in sorted(placed, key=lambda name: (order.index(found[name][0]), name)):
        group = found[name][0]
        x, y, orient = placed[name]
        inst = instances.get(name)
        slot = f"{plan.um(x):9.3f} {plan.um(y):9.3f} {orient:4s}"
        if inst is None:
            lines.append(f"{group:24s} {name:50s} {slot}  {'-':>9s} {'-':>9s} {'-':4s} {'-':24s} MISS removed")
            misses[group] += 1
            continue
        at_x, at_y = inst.getLocation()
        master = inst.getMaster()
        problems = []
        if (at_x, at_y) != (x, y):
            problems.append(f"moved {plan.um(at_x - x):+.3f} {plan.um(at_y - y):+.3f}")
        if inst.getOrient() != orient:
            problems.append(f"orientation {inst.getOrient()}")
        if inst.getPlacementStatus() not in FIXED:
            problems.append(f"status {inst.getPlacementStatus()}")
        if not spec.FLOP_MASTER.match(master.getName()) or master.getWidth() > width:
            problems.append(f"resized to {master.getName()}")
        reach = x + max(master.getWidth(), twin_width(db, master, scan))
        intruders = [other for x0, x1, other in occupants[y] if x0 < reach and x < x1 and other != name]
        if intruders:
            problems.append(f"slot shared with {intruders[0]}")
        verdict = "MISS " + ", ".join(problems) if problems else "at slot"
        if problems:
            misses[group] += 1
        lines.append(f"{group:24s} {name:50s} {slot}  {plan.um(at_x):9.3f} {plan.um(at_y):9.3f} "
                     f"{inst.getOrient():4s} {master.getName():24s} {verdict}")
    with open(arguments.out, "w") as table:
        table.write(f"{'group':24s} {'register':50s} {'slot x':>9s} {'slot y':>9s} {'or':4s}  "
                    f"{'x':>9s} {'y':>9s} {'or':4s} {'master':24s} verdict\n")
        table.write("\n".join(lines) + "\n")

    print(f"bitslice report on {arguments.odb}, every register listed in {arguments.out}")
    print(f"  {'group':24s} {'slots':>6s} {'at slot':>8s} {'misses':>7s}")
    for name in order:
        print(f"  {name:24s} {counts[name]:6d} {counts[name] - misses[name]:8d} {misses[name]:7d}")
    print(f"  {'total':24s} {sum(counts.values()):6d} {sum(counts.values()) - sum(misses.values()):8d} "
          f"{sum(misses.values()):7d}")
    strays = sorted(name for name in registers if name not in expected
                    and any(scope.match(FLOP_SUFFIX.sub("", name)) for scope in spec.CLAIMED_SCOPES))
    if strays:
        print(f"bitslice: {len(strays)} flops in sliced units are not in the netlist, such as {strays[0]}")
    if misses or strays:
        for line in [line for line in lines if " MISS " in line][:20]:
            print("  " + " ".join(line.split()))
        sys.exit(f"bitslice: {sum(misses.values())} slice registers are not at their slots")
    print("bitslice: every slice register is at its slot")


def release(arguments):
    db, block = load(arguments.odb)
    marked = [blockage for blockage in block.getBlockages() if odb.dbBoolProperty.find(blockage, SLOT_MARK)]
    for blockage in marked:
        odb.dbBlockage.destroy(blockage)
    odb.write_db(db, arguments.out)
    print(f"bitslice: released {len(marked)} slot blockages, written to {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Bit-slice register slots; run under openroad -python.")
    modes = parser.add_subparsers(dest="mode", required=True)
    placing = modes.add_parser("place", help="write place_inst commands for the slots of a floorplan")
    placing.add_argument("--odb", required=True)
    placing.add_argument("--tcl", required=True)
    checking = modes.add_parser("report", help="hold a placed database to the slots")
    checking.add_argument("--odb", required=True)
    checking.add_argument("--netlist", required=True)
    checking.add_argument("--out", required=True)
    freeing = modes.add_parser("release", help="drop the slot blockages once the scan flops are in")
    freeing.add_argument("--odb", required=True)
    freeing.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"place": place, "report": report, "release": release}[arguments.mode](arguments)


if __name__ == "__main__":
    main()
