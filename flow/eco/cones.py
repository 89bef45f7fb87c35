import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def fail(message):
    sys.exit(f"cones: {message}")


def is_output(kind, pin):
    return pin in OUTPUT_PINS or (kind.startswith("fakeram") and pin.startswith("rd_out"))


def plain(name):
    """Netlist identifier without the escape and with bus bits joined: \\a/b [3] -> a/b[3]."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name).strip()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        cell = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.lstrip().startswith("assign"):
                    fail(f"{path}:{number}: assign statements are not handled")
                match = PORT.match(line)
                if match:
                    kind, high, low, name = match.groups()
                    name = plain(name)
                    bits = [name] if high is None else \
                        [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                    continue
                match = CELL.match(line)
                if match and not line.lstrip().startswith(("module", "input", "output", "wire")):
                    cell = plain(match.group(2))
                    self.cells[cell] = (match.group(1), {})
                    continue
                if cell is not None:
                    match = PIN.match(line)
                    if match:
                        pin, net = match.group(1), match.group(2).strip()
                        if net.startswith("{"):
                            bits = [plain(bit) for bit in net.strip("{} ").split(" , ")]
                            for index, bit in enumerate(reversed(bits)):
                                self.cells[cell][1][f"{pin}[{index}]"] = bit
                        else:
                            self.cells[cell][1][pin] = plain(net)
                        continue
                    if line.strip() == ");":
                        cell = None
                        continue
                    fail(f"{path}:{number}: unparsed line inside cell {cell}: {line.strip()}")
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(kind, pin):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self._signatures = {}

    def kind(self, cell):
        return self.cells[cell][0]

    def is_sequential(self, cell):
        return bool(SEQUENTIAL.match(self.kind(cell)))

    def cut(self, net):
        """The cut point that a net stands for, or None for a gate output."""
        if re.fullmatch(r"\d+'[bh][01]", net):
            return ("const", net[-1])
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            fail(f"{self.path}: net {net} has no driver")
        cell, pin = self.driver[net]
        if self.is_sequential(cell):
            return ("cell", cell, pin)
        return None

    def simulate(self, functions, values, width):
        """Values of every net, as integers of width bits, from random values at the cut points."""
        mask = (1 << width) - 1
        result = {}
        for net in list(self.driver) + list(self.inputs):
            if net in result:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                point = self.cut(current)
                if point is not None:
                    key = "|".join(point)
                    if point[0] == "const":
                        result[current] = mask if point[1] == "1" else 0
                    else:
                        if key not in values:
                            values[key] = random.getrandbits(width)
                        result[current] = values[key]
                    stack.pop()
                    continue
                cell, pin = self.driver[current]
                kind, pins = self.cells[cell]
                pending = [n for p, n in pins.items() if not is_output(kind, p) and n not in result]
                if pending:
                    stack.extend(pending)
                    continue
                if kind not in functions or pin not in functions[kind]:
                    fail(f"{self.path}: no Liberty function for {kind} pin {pin}")
                arguments = {p: result[n] for p, n in pins.items() if not is_output(kind, p)}
                result[current] = eval(functions[kind][pin], {}, arguments) & mask
                stack.pop()
        return result

    def cone(self, net, gates, reused):
        """Adds the gates between a net and its cut points or reused nets."""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.cut(current) is not None or current in reused:
                continue
            cell, _ = self.driver[current]
            if cell in gates:
                continue
            gates.add(cell)
            kind, pins = self.cells[cell]
            for pin, source in pins.items():
                if not is_output(kind, pin):
                    stack.append(source)


def liberty_functions(paths):
    """Python expressions of every output pin's Liberty function, by cell."""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(cell, {})[pin] = text
    if not functions:
        fail("no Liberty function read")
    return functions


def sequential_inputs(netlist, cell):
    kind, pins = netlist.cells[cell]
    return {pin: net for pin, net in pins.items() if not is_output(kind, pin)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="synthesized netlist of the start design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True, help="JSON description of the patch")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--width", type=int, default=2048, help="random patterns")
    args = parser.parse_args()

    start = Netlist(args.start)
    patched = Netlist(args.patched)
    if start.inputs != patched.inputs or start.outputs != patched.outputs:
        fail("the ports differ between the two netlists")

    # TARGETS
    # Random values at the cut points (register and macro outputs, clock gate outputs, input
    # ports) give every net a signature in both netlists. A sequential cell is a target when it
    # is new or when one of its inputs reads a different function of the cut points. The run is
    # a filter only: sign-off's equivalence check proves the final netlist against the patched one.
    functions = liberty_functions(args.liberty)
    random.seed(1)
    values = {}
    start_values = start.simulate(functions, values, args.width)
    patched_values = patched.simulate(functions, values, args.width)
    targets = {}
    for cell in sorted(c for c in patched.cells if patched.is_sequential(c)):
        pins = sequential_inputs(patched, cell)
        if cell not in start.cells:
            targets[cell] = {"reason": "new", "pins": sorted(pins)}
            continue
        if start.kind(cell).split("_ASAP7")[0] != patched.kind(cell).split("_ASAP7")[0]:
            fail(f"{cell} changes from {start.kind(cell)} to {patched.kind(cell)}")
        old = sequential_inputs(start, cell)
        changed = sorted(p for p in pins
                         if p not in old or patched_values[pins[p]] != start_values[old[p]])
        if changed:
            targets[cell] = {"reason": "changed", "pins": changed}
    removed = sorted(c for c in start.cells if start.is_sequential(c) and c not in patched.cells)
    if removed:
        fail(f"{len(removed)} sequential cells of the start netlist are gone: {removed[:5]}")
    changed_outputs = sorted(p for p in patched.outputs if patched_values[p] != start_values[p])

    # Named nets of the patched netlist that the start netlist has with the same function can be
    # read where they are, rather than built again from the registers.
    reused = {}
    for net, value in patched_values.items():
        if net in start_values and not re.fullmatch(r"_\d+_", net) and start_values[net] == value \
                and patched.cut(net) is None:
            reused[net] = value

    # CONES
    gates = set()
    for cell, target in targets.items():
        pins = sequential_inputs(patched, cell)
        for pin in target["pins"]:
            patched.cone(pins[pin], gates, reused)
    for port in changed_outputs:
        patched.cone(port, gates, reused)

    # Nets that the new gates read and that the start design drives: cut points.
    reads = set()
    for cell in gates:
        reads.update(sequential_inputs(patched, cell).values())
    for cell, target in targets.items():
        pins = sequential_inputs(patched, cell)
        reads.update(pins[p] for p in target["pins"])
    driven_here = {net for cell in gates for pin, net in patched.cells[cell][1].items()
                   if is_output(patched.kind(cell), pin)}
    cuts = {}
    for net in sorted(reads - driven_here):
        point = patched.cut(net)
        if point is None and net in reused:
            point = ("net", net)
        if point is None:
            fail(f"net {net} is read by the patch but driven by a gate outside it")
        cuts[net] = list(point)

    patch = {
        "start": args.start,
        "patched": args.patched,
        "targets": targets,
        "removed_registers": removed,
        "changed_outputs": changed_outputs,
        "gates": {cell: {"master": patched.cells[cell][0], "pins": patched.cells[cell][1]}
                  for cell in sorted(gates)},
        "sequential": {cell: {"master": patched.cells[cell][0], "pins": patched.cells[cell][1]}
                       for cell in targets},
        "cuts": cuts,
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    kinds = defaultdict(int)
    for target in targets.values():
        kinds[target["reason"]] += 1
    print(f"cones: {len(targets)} target cells ({dict(kinds)}), {len(gates)} gates, "
          f"{len(cuts)} cut points, {len(removed)} registers removed, "
          f"{len(changed_outputs)} outputs changed")


if __name__ == "__main__":
    main()
