#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict, deque

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER = COLUMNS[2:]
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_NAMES = ("clkbuf", "clkload", "clksplit", "macro_clkbuf", "macro_clkfeed")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
REGISTERS = ("DFF", "SDF", "ASYNC")
BUFFERS = ("BUF", "INV", "CKINV")
GROUPS = ("clock tree", "registers", "clock gates", "hold buffers", "combinational", "tap/fill/decap")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO]\w+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class InputError(Exception):
    pass


def unit_of(name):
    return re.sub(r"\[\d+\]", "[*]", name.split("/")[0]) if "/" in name else None


def text_of(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# INPUTS
def read_instances(path):
    lines = [(number, line) for number, line in enumerate(text_of(path).split("\n"), 1) if line.strip()]
    header = lines[0][1].split("\t") if lines else []
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise InputError(f"{path}: the header lacks column {', '.join(missing)}")
    rows = {}
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        for name in POWER:
            try:
                row[name] = float(row[name])
            except ValueError:
                raise InputError(f"{path} line {number}: {name} '{row[name]}' is not a number")
            if not math.isfinite(row[name]) or row[name] < 0:
                raise InputError(f"{path} line {number}: {name} is {row[name]}")
        if abs(sum(row[name] for name in POWER[:3]) - row["total_w"]) > 1e-6 * row["total_w"] + 1e-18:
            raise InputError(f"{path} line {number}: total_w is not the sum of the other three")
        if rows.setdefault(row["instance"], row) is not row:
            raise InputError(f"{path} line {number}: {row['instance']} appears twice")
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


def read_activity(path):
    activity, pattern = {}, re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(text_of(path).split("\n"), 1):
        # The file ends with the Tcl that applies the table to the pins.
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        match = pattern.match(line)
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            rate = duty = math.nan
        if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
            raise InputError(f"{path} line {number}: not an activity line: {line[:80]}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


def read_netlist(path):
    ports, instances, modules, statement = set(), {}, [], []
    for token in TOKEN.findall(text_of(path)):
        if token.startswith(("//", "/*")):
            continue
        if token == "endmodule":
            statement = []
        elif token != ";":
            statement.append(token)
        elif statement:
            if statement[0] == "module":
                modules.append(statement[1])
            elif statement[0] in ("input", "output", "inout"):
                ports.update(word.lstrip("\\") for word in statement[1:] if re.match(r"[\\A-Za-z_]", word))
            elif statement[0] not in ("wire", "assign"):
                instances[statement[1].lstrip("\\")] = (statement[0], connections(statement, path))
            statement = []
    if len(modules) != 1 or not instances:
        raise InputError(f"{path}: {len(modules)} modules and {len(instances)} instances, not a flat netlist")
    return ports, instances


def connections(statement, path):
    if statement[2] != "(" or statement[-1] != ")":
        raise InputError(f"{path}: cannot read instance {statement[1]}")
    pins, index = {}, 3
    while index < len(statement) - 1:
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != "." or statement[index + 2] != "(":
            raise InputError(f"{path}: cannot read the pins of {statement[1]}")
        pin, depth, nets, name, index = statement[index + 1], 1, [], "", index + 3
        while depth:
            depth += (statement[index] == "(") - (statement[index] == ")")
            if depth and statement[index] not in "{},":
                name += statement[index].lstrip("\\")
            elif name:
                nets.append(name)
                name = ""
            index += 1
        pins[pin] = [net for net in nets if "'" not in net]
    return pins


# CLOCK NETWORK
class Clocks:
    def __init__(self, ports, instances):
        self.ports, self.instances, self.roots, self.driver = ports, instances, {}, {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                if pin in OUTPUTS:
                    self.driver.update((net, (name, cell, pin)) for net in nets)

    # Root net, its clock gate or None, and the free clock port behind both
    def root(self, net, load):
        if net not in self.roots:
            if net not in self.driver:
                if net not in self.ports:
                    raise InputError(f"clock of {load}: net {net} has no driver")
                self.roots[net] = (net, None, net)
            else:
                name, cell, pin = self.driver[net]
                pins = self.instances[name][1]
                if cell.startswith(BUFFERS) and pin == "Y" and pins.get("A"):
                    self.roots[net] = self.root(pins["A"][0], load)
                elif cell.startswith("ICG") and pin == "GCLK" and pins.get("CLK"):
                    self.roots[net] = (net, name, self.root(pins["CLK"][0], name)[2])
                else:
                    raise InputError(f"clock of {load} passes through {name} ({cell}), no buffer or clock gate")
        return self.roots[net]

    def of(self, name):
        cell, pins = self.instances[name]
        nets = pins.get("clk" if cell.startswith("fakeram") else "CLK")
        if not nets:
            raise InputError(f"{name} ({cell}) has no connected clock pin")
        return self.root(nets[0], name)


def group_of(name, cell, pins, clock_nets):
    if cell.startswith(PHYSICAL):
        return "tap/fill/decap"
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if cell.startswith(REGISTERS):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(CLOCK_NAMES) or (cell.startswith(BUFFERS) and pins.get("Y", [None])[0] in clock_nets):
        return "clock tree"
    if name.startswith("hold") or cell.startswith("HB"):
        return "hold buffers"
    return "combinational"


def unit_by_name(name, group, pins):
    # Clock tree cells are named after the net they buffer, so their names give no unit.
    if group == "clock tree":
        return "(clock tree)"
    driven = [net for pin, nets in pins.items() if pin in OUTPUTS for net in nets]
    return unit_of(name) or (unit_of(driven[0]) if driven else None)


# UNIT TRACE
# Synthesis flattened the design, so most logic has names like _12345_. Such a cell takes the unit
# most of the first named cells in its fanout belong to, or in its fanin if its fanout has none.
def trace_units(ports, instances, known):
    drivers, fanout, fanin, output_port, input_port = {}, defaultdict(set), defaultdict(set), set(), set()
    for name, (cell, pins) in instances.items():
        drivers.update((net, name) for pin, nets in pins.items() if pin in OUTPUTS for net in nets)

    def top(net):
        return re.sub(r"\[\d+\]$", "", net) in ports

    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    if top(net):
                        output_port.add(name)
                elif net in drivers:
                    fanout[drivers[net]].add(name)
                    fanin[name].add(drivers[net])
                elif top(net):
                    input_port.add(name)

    def trace(start, step, port_cells):
        reached, seen, queue, port = Counter(), {start}, deque([start]), False
        while queue:
            name = queue.popleft()
            port = port or name in port_cells
            for other in step[name] - seen:
                seen.add(other)
                if other in known:
                    reached[known[other]] += 1
                else:
                    queue.append(other)
        if reached:
            return min(reached, key=lambda unit: (-reached[unit], unit))
        return "(ports)" if port else None

    units, backward = {}, 0
    for name in instances:
        if name not in known:
            units[name] = trace(name, fanout, output_port)
            if not units[name]:
                units[name] = trace(name, fanin, input_port)
                backward += 1
    lost = [name for name, unit in units.items() if not unit]
    if lost:
        raise InputError(f"{len(lost)} unnamed cells reach no named cell and no port, {lost[0]} first")
    return units, backward


# OUTPUT
def table(title, header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in
                                                      zip(row[1:], widths[1:])]).rstrip()

    return [title, "", rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule, ""]


def report(args):
    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    ports, instances = read_netlist(args.netlist)

    def watts(names, column="total_w"):
        return sum(rows[name][column] for name in names)

    def power_row(label, names):
        return [label, len(names)] + [f"{watts(names, column) * 1e3:.3f}" for column in POWER]

    def rate(name, pin=None):
        key = name.replace("/", ".") + "." + pin if pin else name
        if key not in activity:
            raise InputError(f"{args.activity}: no activity for {key}")
        return activity[key][0]

    # MATCH TABLE AND NETLIST
    for name, row in rows.items():
        if name not in instances and not row["cell"].startswith(PHYSICAL):
            raise InputError(f"{name} ({row['cell']}) of the power table is not in the netlist")
        if name in instances and instances[name][0] != row["cell"]:
            raise InputError(f"{name} is {row['cell']} in the power table, {instances[name][0]} in the netlist")
    absent = [name for name in instances if name not in rows]
    if absent:
        raise InputError(f"{len(absent)} netlist instances have no power row, {absent[0]} first")

    # CLOCK ROOTS
    clocks = Clocks(ports, instances)
    registers = [name for name, row in rows.items() if row["cell"].startswith(REGISTERS)]
    for name, row in rows.items():
        if row["cell"].startswith(REGISTERS) or row["cell"].startswith(("ICG", "fakeram")):
            clocks.of(name)
    free = sorted({found[2] for found in clocks.roots.values()})
    if "clk" not in free:
        raise InputError("clk reaches no register, so the clock period is unknown")
    for port in free:
        if rate(port) <= 0:
            raise InputError(f"{args.activity}: clock port {port} does not toggle")
    # A given period scales every clock alike, so their ratios stay those of the activity.
    period = args.clock_period_ns or 2e9 / rate("clk")
    cycles = {port: rate(port) / rate("clk") * 1e9 / period for port in free}

    # GROUPS
    groups, known, standard = defaultdict(list), {}, []
    for name, row in rows.items():
        pins = instances[name][1] if name in instances else {}
        group = group_of(name, row["cell"], pins, clocks.roots)
        groups[group].append(name)
        unit = unit_by_name(name, group, pins) if name in instances else None
        if unit:
            known[name] = unit
        if group not in ("SRAM macros", "tap/fill/decap"):
            standard.append(name)
    for group in ("clock tree", "registers", "combinational"):
        if not groups[group]:
            raise InputError(f"no {group} cells in the power table")
    powered = [name for name in groups["tap/fill/decap"] if any(rows[name][column] for column in POWER)]
    if powered:
        raise InputError(f"{len(powered)} tap/fill/decap cells have power in the power table, {powered[0]}"
                         f" ({rows[powered[0]]['cell']}) {rows[powered[0]]['total_w']:.3g} W first")
    cells = [name for name in rows if name not in groups["SRAM macros"]]
    if watts(cells) <= 0:
        raise InputError("the standard cells' total power is zero")
    out = [
        "Standard-cell power by group, unit and register clock, in mW, from sign-off's power report",
        f"Clock periods ({'clk given' if args.clock_period_ns else 'from the activity'}): "
        + ", ".join(f"{port} {1e9 / cycles[port]:.4f} ns" for port in free),
        "",
        f"Standard cells {watts(cells) * 1e3:.3f} mW; SRAM macros {watts(groups['SRAM macros']) * 1e3:.3f} mW"
        f" by their Liberty ({len(groups['SRAM macros'])} macros); all rows {watts(rows) * 1e3:.3f} mW",
        "",
    ]
    header = ["group", "count", "internal", "switching", "leakage", "total"]
    out += table("By group", header, [power_row(group, groups[group]) for group in GROUPS]
                 + [power_row("standard cells", cells), power_row("SRAM macros", groups["SRAM macros"])])

    # CLOCK TREE
    kinds = defaultdict(list)
    for name in groups["clock tree"]:
        prefix = max((prefix for prefix in CLOCK_NAMES if name.startswith(prefix)), key=len, default=None)
        kind = "inverters" if "INV" in rows[name]["cell"] else "buffers"
        kinds[f"{prefix or re.match(r'[A-Za-z]*', name).group()} {kind}"].append(name)
    out += table("Clock tree by instance name", ["cells"] + header[1:],
                 [power_row(kind, kinds[kind]) for kind in sorted(kinds)])

    # UNITS
    traced, backward = trace_units(ports, instances, known)
    units, sources = defaultdict(list), Counter()
    for name in standard:
        units[known.get(name) or traced[name]].append(name)
        if name in traced:
            sources["trace"] += 1
        elif known[name] != "(clock tree)":
            sources["instance" if unit_of(name) else "net"] += 1
    order = sorted(units, key=lambda unit: -watts(units[unit]))
    out += table("By unit (standard cells without tap/fill/decap)", ["unit"] + header[1:],
                 [power_row(unit, units[unit]) for unit in order]
                 + [power_row("total", [name for unit in order for name in units[unit]])])
    out.insert(-1, f"Units: {sources['instance']} cells by instance name, {sources['net']} by output net name,"
                   f" {sources['trace']} by netlist trace (the unit most of the first named cells in the fanout"
                   f" belong to; {backward} by the fanin, driving none); (ports) reaches only top-level ports")

    # REGISTERS BY CLOCK ROOT
    flops, by_root = {}, defaultdict(list)
    for name in registers:
        found = clocks.of(name)
        port = found[2]
        outputs = [pin for pin in ("Q", "QN") if instances[name][1].get(pin)]
        if not outputs:
            raise InputError(f"register {name} has no connected output")
        # clocked share of the free clock's cycles, output toggles a cycle
        flops[name] = (rate(name, "CLK") / rate(port), max(rate(name, pin) for pin in outputs) / cycles[port])
        by_root[found].append(name)
    result = []
    for (net, gate, port), names in sorted(by_root.items(), key=lambda item: (bool(item[0][1]), item[0][0])):
        opened = (rate(gate, "GCLK") if gate else rate(port)) / rate(port)
        toggles = sum(flops[name][1] for name in names) / len(names)
        result.append([net, "gate" if gate else "free", port, len(names), f"{opened * 100:.1f}", f"{toggles:.4f}",
                       f"{watts(names, 'internal_w') * 1e3:.3f}", f"{watts(names) * 1e3:.3f}"])
    out += table("Registers by clock root", ["root", "kind", "clock", "flops", "open %", "toggles/cycle",
                                             "internal", "total"], result)
    gated = [name for (net, gate, port), names in by_root.items() if gate for name in names]
    internal, gated_internal = watts(registers, "internal_w"), watts(gated, "internal_w")
    out += [f"Behind a clock gate: {len(gated)} of {len(registers)} register clock pins"
            f" ({100 * len(gated) / len(registers):.1f} %), {gated_internal * 1e3:.3f} of {internal * 1e3:.3f} mW"
            f" register internal power ({100 * gated_internal / internal:.1f} %)", ""]

    # QUIET REGISTERS
    def quiet_row(unit, names):
        clocked = [name for name in names if flops[name][0] > 0.5]
        quiet = [name for name in clocked if flops[name][1] < 0.01]
        return [unit, len(names), len(clocked), len(quiet), f"{100 * len(quiet) / len(names):.1f}",
                f"{watts(quiet, 'internal_w') * 1e3:.3f}", f"{watts(quiet) * 1e3:.3f}"]

    by_unit = defaultdict(list)
    for name in flops:
        by_unit[unit_of(name) or "(top)"].append(name)
    result = sorted((quiet_row(unit, names) for unit, names in by_unit.items()), key=lambda row: (-row[3], row[0]))
    out += table("Quiet registers by unit: clocked in over half the cycles, output toggling in under 1 %",
                 ["unit", "flops", "clocked > 50 %", "quiet", "quiet %", "internal", "total"],
                 result + [quiet_row("total", list(flops))])
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-period-ns", type=float)
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        if args.clock_period_ns is not None and args.clock_period_ns <= 0:
            raise InputError(f"clock period {args.clock_period_ns} ns")
        text = "\n".join(report(args)).rstrip() + "\n"
        if args.out:
            with open(args.out, "w") as file:
                file.write(text)
    except (InputError, OSError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
