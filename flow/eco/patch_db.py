import argparse
import json
import math
import re
import sys
from collections import defaultdict

import odb

PREFIX = "eco_"
CLOCK_LEAF_BUFFER = "BUFx4_ASAP7_75t_L"
CLOCK_LEAF_SINKS = 16
SCAN_ENABLE_SINKS = 24
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


def fail(message):
    sys.exit(f"patch_db: {message}")


def escaped(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def plain(name):
    return name.replace("\\", "")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Patch:
    def __init__(self, db, patch):
        self.db = db
        self.block = db.getChip().getBlock()
        self.patch = patch
        self.new_insts = []
        self.new_nets = []
        self.touched = {}          # nets whose pins changed, by name
        self.removed = []
        self.gate_net = {}         # patched netlist net -> database net of a new gate's output
        self.old_nets = []         # nets that lost a load
        enable = self.block.findBTerm("scan_en")
        if enable is None or enable.getNet() is None:
            fail("the database has no connected scan_en port")
        self.scan_enable = enable.getNet()
        self.count = 0

    # CELLS AND NETS
    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            fail(f"master {name} is not loaded")
        return master

    def create_inst(self, master_name, name):
        if self.block.findInst(name) is not None:
            fail(f"the database already holds a cell {plain(name)}")
        inst = odb.dbInst_create(self.block, self.master(master_name), name)
        self.new_insts.append(inst)
        return inst

    def create_net(self, name=None):
        if name is None:
            self.count += 1
            name = f"{PREFIX}net_{self.count}"
        net = odb.dbNet_create(self.block, name)
        if net is None:
            fail(f"cannot create net {name}")
        self.new_nets.append(net)
        return net

    def touch(self, net):
        if net is not None and not net.isSpecial():
            self.touched[net.getName()] = net

    def connect(self, iterm, net):
        iterm.connect(net)
        self.touch(net)

    def output_net(self, inst, pin):
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{plain(inst.getName())} ({inst.getMaster().getName()}) has no pin {pin}")
        if iterm.getNet() is None:
            self.connect(iterm, self.create_net())
        return iterm.getNet()

    # CUT POINTS
    def cut_net(self, net_name, load_inst):
        point = self.patch["cuts"][net_name]
        kind = point[0]
        if kind == "port":
            bterm = self.block.findBTerm(point[1])
            if bterm is None:
                fail(f"no port {point[1]}")
            if bterm.getNet() is None:
                fail(f"port {point[1]} has no net")
            # An input that the flow buffered is read behind its buffers, as the start's logic
            # reads it (sign-off's port_buffers failed 8 ports that the patch read directly).
            net = bterm.getNet()
            for _ in range(8):
                loads = [t for t in net.getITerms() if not t.isOutputSignal()]
                if len(loads) != 1 or not re.match(r"^(BUF|HB)", loads[0].getInst().getMaster().getName()):
                    break
                net = self.output_net(loads[0].getInst(), "Y")
            return net
        if kind == "cell":
            inst = self.block.findInst(escaped(point[1]))
            if inst is None:
                fail(f"no cell {point[1]} in the database")
            return self.output_net(inst, point[2])
        if kind == "net":
            net = self.block.findNet(escaped(point[1]))
            if net is None:
                fail(f"no net {point[1]} in the database")
            return net
        if kind == "const":
            master = "TIEHIx1_ASAP7_75t_R" if point[1] == "1" else "TIELOx1_ASAP7_75t_R"
            self.count += 1
            tie = self.create_inst(master, f"{PREFIX}tie_{self.count}")
            return self.output_net(tie, "H" if point[1] == "1" else "L")
        fail(f"unknown cut point {point}")

    def net_for(self, net_name, load_inst):
        if net_name in self.gate_net:
            return self.gate_net[net_name]
        if net_name in self.patch["cuts"]:
            return self.cut_net(net_name, load_inst)
        fail(f"net {net_name} of the patched netlist has no source in the patch")

    # LOGIC
    def build(self):
        sequential = self.patch["sequential"]
        targets = self.patch["targets"]

        # New registers and clock gates first, so that gates can read them.
        for name in sorted(targets):
            if targets[name]["reason"] != "new":
                continue
            master = sequential[name]["master"]
            match = re.match(r"^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$", master)
            if match:
                master = f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"
            elif not master.startswith("ICG"):
                fail(f"new cell {name} is a {master}, which the patch cannot place")
            self.create_inst(master, escaped(name))

        # Gates of the cones, each with a new output net.
        self.gates = {}
        for index, name in enumerate(sorted(self.patch["gates"])):
            gate = self.patch["gates"][name]
            inst = self.create_inst(gate["master"], f"{PREFIX}{index}")
            self.gates[name] = inst
            for pin, net_name in gate["pins"].items():
                if self.is_output(gate["master"], pin):
                    net = self.create_net()
                    self.connect(inst.findITerm(pin), net)
                    self.gate_net[net_name] = net
        for name, inst in self.gates.items():
            gate = self.patch["gates"][name]
            for pin, net_name in gate["pins"].items():
                if not self.is_output(gate["master"], pin):
                    self.connect(inst.findITerm(pin), self.net_for(net_name, inst))

        # Inputs of the new and changed sequential cells, clocks apart.
        for name in sorted(targets):
            inst = self.block.findInst(escaped(name))
            pins = sequential[name]["pins"]
            for pin in targets[name]["pins"]:
                if pin == "CLK" or (pin == "SE" and targets[name]["reason"] == "new"):
                    continue
                iterm = inst.findITerm(pin)
                if iterm is None:
                    fail(f"{name} has no pin {pin}")
                old = iterm.getNet()
                if old is not None:
                    iterm.disconnect()
                    self.touch(old)
                    self.old_nets.append(old)
                self.connect(iterm, self.net_for(pins[pin], inst))
        if self.patch["changed_outputs"]:
            fail(f"the patch changes outputs {self.patch['changed_outputs']}, which it cannot rewire")

    @staticmethod
    def is_output(master, pin):
        return pin in {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

    # PLACES
    def place(self):
        """Puts each new cell at the mean of the cells that it connects to."""
        new = set(inst.getName() for inst in self.new_insts)
        die = self.block.getCoreArea()
        middle = ((die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2)
        fixed = {}
        links = defaultdict(list)
        for inst in self.new_insts:
            anchors = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial() or net.getSigType() != "SIGNAL" \
                        or net.getName() == self.scan_enable.getName() or len(net.getITerms()) > 40:
                    continue
                for other in net.getITerms():
                    other_inst = other.getInst()
                    if other_inst.getName() in new:
                        if other_inst.getName() != inst.getName():
                            links[inst.getName()].append(other_inst.getName())
                    elif other_inst.isPlaced():
                        anchors.append(center(other_inst))
                for bterm in net.getBTerms():
                    box = bterm.getBBox()
                    anchors.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            fixed[inst.getName()] = anchors
        where = {}
        for name, anchors in fixed.items():
            where[name] = tuple(sum(c) // len(anchors) for c in zip(*anchors)) if anchors else middle
        for _ in range(30):
            for name in where:
                points = fixed[name] + [where[other] for other in links[name]]
                if points:
                    where[name] = tuple(sum(c) // len(points) for c in zip(*points))
        for inst in self.new_insts:
            x, y = where[inst.getName()]
            master = inst.getMaster()
            inst.setLocation(int(x - master.getWidth() // 2), int(y - master.getHeight() // 2))
            inst.setPlacementStatus("PLACED")

    # CLOCKS
    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def clock_leaves(self, net):
        """Nets below a clock net, through clock buffers, that reach a sequential cell."""
        leaves = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            has_sink = False
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if re.match(r"^(BUF|CKINV|INV|HB)", master):
                    out = [t for t in inst.getITerms() if t.isOutputSignal()]
                    if out and out[0].getNet() is not None:
                        stack.append(out[0].getNet())
                elif SEQUENTIAL.match(master) and iterm.getMTerm().getName() == "CLK":
                    has_sink = True
            if has_sink:
                driver = self.driver(current)
                if driver is not None:
                    leaves.append((current, center(driver.getInst())))
        return leaves

    def scan_enables(self):
        """Gives the new scan enables leaf buffers of their own beside the nearest start leaf."""
        new = {inst.getName() for inst in self.new_insts}
        sources = []
        for inst in self.block.getInsts():
            if inst.getName() in new:
                continue
            enable = inst.findITerm("SE")
            if enable is None or enable.getNet() is None or not inst.isPlaced():
                continue
            sources.append((center(inst), enable.getNet()))
        if not sources:
            fail("no start cell has a scan enable")
        pins = [inst for inst in self.new_insts if inst.findITerm("SE") is not None]
        ordered = sorted(pins, key=lambda inst: center(inst))
        clusters = math.ceil(len(ordered) / SCAN_ENABLE_SINKS)
        self.enable_report = []
        for index in range(clusters):
            part = ordered[index * len(ordered) // clusters:(index + 1) * len(ordered) // clusters]
            xs = [center(inst)[0] for inst in part]
            ys = [center(inst)[1] for inst in part]
            middle = (sum(xs) // len(xs), sum(ys) // len(ys))
            at, net = min(sources, key=lambda source: distance(source[0], middle))
            driver = self.driver(net)
            if driver is None or not re.match(r"^BUF", driver.getInst().getMaster().getName()):
                for inst in part:
                    self.connect(inst.findITerm("SE"), net)
                self.enable_report.append(f"{len(part)} scan enables on {plain(net.getName())}")
                continue
            parent = driver.getInst().findITerm("A").getNet()
            self.count += 1
            buffer = self.create_inst(driver.getInst().getMaster().getName(), f"{PREFIX}sebuf_{self.count}")
            master = buffer.getMaster()
            buffer.setLocation(middle[0] - master.getWidth() // 2, middle[1] - master.getHeight() // 2)
            buffer.setPlacementStatus("PLACED")
            self.connect(buffer.findITerm("A"), parent)
            leaf = self.create_net(f"{PREFIX}senet_{self.count}")
            self.connect(buffer.findITerm("Y"), leaf)
            for inst in part:
                self.connect(inst.findITerm("SE"), leaf)
            self.enable_report.append(f"{len(part)} scan enables on {plain(leaf.getName())}, driven from "
                                      f"{plain(parent.getName())}")

    def gate_of(self, inst):
        """The clock gate above a start register, or None."""
        net = inst.findITerm("CLK").getNet()
        for _ in range(16):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            source = driver.getInst()
            if source.getMaster().getName().startswith("ICG"):
                return source
            if not re.match(r"^(BUF|INV|HB)", source.getMaster().getName()):
                return None
            net = source.findITerm("A").getNet()
        return None

    def neighbour_gates(self, sinks):
        """Clock gates of the start registers that the new registers feed, by count."""
        new = {inst.getName() for inst in self.new_insts}
        counts = defaultdict(int)
        for inst in sinks:
            output = inst.findITerm("QN")
            if output is None or output.getNet() is None:
                continue
            frontier = [output.getNet()]
            for depth in range(3):
                following = []
                for net in frontier:
                    for iterm in net.getITerms():
                        if iterm.isOutputSignal():
                            continue
                        load = iterm.getInst()
                        master = load.getMaster().getName()
                        if SEQUENTIAL.match(master):
                            if iterm.getMTerm().getName() != "D":
                                continue
                            if load.getName() not in new:
                                gate = self.gate_of(load)
                            else:
                                clock = self.patch["cuts"].get(
                                    self.patch["sequential"][plain(load.getName())]["pins"]["CLK"])
                                gate = self.block.findInst(escaped(clock[1])) \
                                    if clock and clock[0] == "cell" else None
                            if gate is not None and gate.getName() not in new:
                                counts[gate.getName()] += 1
                        elif not load.getMaster().isBlock():
                            following += [t.getNet() for t in load.getITerms()
                                          if t.isOutputSignal() and t.getNet() is not None]
                frontier = following
        return counts

    def clock(self):
        targets = self.patch["targets"]
        sequential = self.patch["sequential"]
        cuts = self.patch["cuts"]
        by_source = defaultdict(list)
        for name in sorted(targets):
            if targets[name]["reason"] != "new":
                continue
            net_name = sequential[name]["pins"]["CLK"]
            point = cuts.get(net_name)
            if point is None:
                fail(f"the clock of {name} ({net_name}) is not a cut point")
            by_source[tuple(point)].append(self.block.findInst(escaped(name)))
        self.clock_report = []

        # Clock gates first, since their outputs clock the new registers. A new gate is modelled
        # on a start gate of its clock: it takes the model's clock net, and its sinks get the
        # model's buffer masters, so that their insertion delay is near the model's sinks'.
        self.models = {}
        for point in sorted(by_source, key=lambda p: p[0] != "port"):
            sinks = by_source[point]
            if point[0] == "port":
                gates = [inst for inst in self.block.getInsts()
                         if inst.getMaster().getName().startswith("ICG") and inst.getName() not in
                         {i.getName() for i in self.new_insts} and self.clock_port(inst) == point[1]]
                if not gates:
                    fail(f"no start clock gate on {point[1]}")
                # The model is the gate of the start registers that the new gates' registers
                # feed, else the nearest gate.
                fed = self.neighbour_gates([r for gate in sinks for r in self.sinks_of(gate)])
                for inst in sinks:
                    if fed:
                        model = self.block.findInst(max(sorted(fed), key=lambda name: fed[name]))
                    else:
                        model = min(gates, key=lambda gate: distance(center(gate), center(inst)))
                    net = model.findITerm("CLK").getNet()
                    self.models[inst.getName()] = model
                    self.connect(inst.findITerm("CLK"), net)
                    self.clock_report.append(f"{plain(inst.getName())} on {plain(net.getName())}, "
                                             f"modelled on {plain(model.getName())}")
                continue
            gate = self.block.findInst(escaped(point[1]))
            if point[0] != "cell" or gate is None:
                fail(f"clock source {point} is not in the database")
            gated = self.output_net(gate, point[2])
            gated.setSigType("CLOCK")
            model = self.models.get(gate.getName(), gate)
            levels = self.buffer_levels(model)
            ordered = sorted(sinks, key=lambda inst: center(inst))
            clusters = math.ceil(len(ordered) / CLOCK_LEAF_SINKS)
            parent_of_leaves = gated
            if gate.getName() in self.models and len(levels) > 1:
                # A trunk buffer as the model's first level.
                self.count += 1
                trunk = self.create_inst(levels[0], f"{PREFIX}clkbuf_{self.count}")
                xs = [center(inst)[0] for inst in ordered]
                ys = [center(inst)[1] for inst in ordered]
                trunk.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
                trunk.setPlacementStatus("PLACED")
                self.connect(trunk.findITerm("A"), gated)
                parent_of_leaves = self.create_net(f"{PREFIX}clknet_{self.count}")
                parent_of_leaves.setSigType("CLOCK")
                self.connect(trunk.findITerm("Y"), parent_of_leaves)
            leaves = [] if gate.getName() in self.models else self.clock_leaves(gated)
            leaf_master = levels[-1] if levels else CLOCK_LEAF_BUFFER
            for index in range(clusters):
                part = ordered[index * len(ordered) // clusters:(index + 1) * len(ordered) // clusters]
                xs = [center(inst)[0] for inst in part]
                ys = [center(inst)[1] for inst in part]
                middle = (sum(xs) // len(xs), sum(ys) // len(ys))
                parent = parent_of_leaves
                if leaves:
                    # The new sinks get leaf buffers of their own beside the gate's nearest leaf,
                    # so that the loads of the start leaves stay as they are.
                    net, at = min(leaves, key=lambda leaf: distance(leaf[1], middle))
                    driver = self.driver(net).getInst()
                    if not driver.getMaster().getName().startswith("ICG"):
                        parent = driver.findITerm("A").getNet()
                        leaf_master = driver.getMaster().getName()
                self.count += 1
                buffer = self.create_inst(leaf_master, f"{PREFIX}clkbuf_{self.count}")
                master = buffer.getMaster()
                buffer.setLocation(middle[0] - master.getWidth() // 2, middle[1] - master.getHeight() // 2)
                buffer.setPlacementStatus("PLACED")
                self.connect(buffer.findITerm("A"), parent)
                leaf = self.create_net(f"{PREFIX}clknet_{self.count}")
                leaf.setSigType("CLOCK")
                self.connect(buffer.findITerm("Y"), leaf)
                for inst in part:
                    self.connect(inst.findITerm("CLK"), leaf)
                self.clock_report.append(f"{len(part)} sinks of {point[1]} on {plain(leaf.getName())} "
                                         f"({leaf_master}), driven from {plain(parent.getName())}")

    def sinks_of(self, gate):
        """The new registers that a new clock gate clocks in the patched netlist."""
        name = plain(gate.getName())
        sinks = []
        for target, info in self.patch["sequential"].items():
            clock = self.patch["cuts"].get(info["pins"].get("CLK", ""))
            if clock and clock[0] == "cell" and clock[1] == name:
                sinks.append(self.block.findInst(escaped(target)))
        return sinks

    def buffer_levels(self, gate):
        """Masters of the buffers from a gate's output down to its first sink, level by level."""
        levels = []
        net = gate.findITerm("GCLK").getNet()
        for _ in range(8):
            if net is None:
                break
            loads = [t for t in net.getITerms() if not t.isOutputSignal()]
            buffers = [t.getInst() for t in loads if re.match(r"^BUF", t.getInst().getMaster().getName())]
            if not buffers or len(buffers) < len(loads):
                break
            levels.append(buffers[0].getMaster().getName())
            net = [t for t in buffers[0].getITerms() if t.isOutputSignal()][0].getNet()
        return levels

    def clock_port(self, inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(64):
            for bterm in net.getBTerms():
                return bterm.getName()
            driver = self.driver(net)
            if driver is None:
                fail(f"clock net {net.getName()} has no driver")
            source = driver.getInst()
            pin = "CLK" if source.getMaster().getName().startswith("ICG") else "A"
            net = source.findITerm(pin).getNet()
        fail(f"the clock of {plain(inst.getName())} does not reach a port")

    # SCAN
    def stitch(self, chains_in, chains_out, axil_chains):
        chains = defaultdict(list)
        with open(chains_in) as handle:
            header = handle.readline()
            for line in handle:
                chain, order, name = line.split()
                chains[int(chain)].append((int(order), name))
        for chain in chains:
            chains[chain] = [name for _, name in sorted(chains[chain])]
        flops = [inst for inst in self.new_insts if inst.getMaster().getName().startswith("SDFH")]
        domains = defaultdict(list)
        for inst in flops:
            domains[self.clock_port(inst)].append(inst)
        self.scan_report = []
        for port, group in sorted(domains.items()):
            candidates = [c for c in chains if (c in axil_chains) == (port == "axil_clk")]
            if not candidates:
                fail(f"no scan chain for the {port} domain")
            # Serpentine over 10 um columns.
            dbu = self.block.getDbUnitsPerMicron()
            column = 10 * dbu
            group.sort(key=lambda inst: (center(inst)[0] // column,
                                         center(inst)[1] * (1 if (center(inst)[0] // column) % 2 == 0 else -1)))
            first, last = center(group[0]), center(group[-1])
            best = None
            for chain in candidates:
                names = chains[chain]
                for index in range(len(names) - 1):
                    here = self.block.findInst(escaped(names[index]))
                    after = self.block.findInst(escaped(names[index + 1]))
                    cost = distance(center(here), first) + distance(last, center(after)) \
                        - distance(center(here), center(after))
                    if best is None or cost < best[0]:
                        best = (cost, chain, index)
            _, chain, index = best
            names = chains[chain]
            after = self.block.findInst(escaped(names[index + 1]))
            scan_in = after.findITerm("SI")
            net = scan_in.getNet()
            scan_in.disconnect()
            self.touch(net)
            for inst in group:
                self.connect(inst.findITerm("SI"), net)
                net = self.output_net(inst, "QN")
            self.connect(scan_in, net)
            chains[chain][index + 1:index + 1] = [plain(inst.getName()) for inst in group]
            self.scan_report.append(f"{len(group)} {port} registers into chain {chain} after "
                                    f"{names[index]}")
        with open(chains_out, "w") as handle:
            handle.write(header)
            for chain in sorted(chains):
                for order, name in enumerate(chains[chain]):
                    handle.write(f"{chain} {order} {name}\n")

    # DEAD GATES
    def sweep(self):
        stack = [net.getName() for net in self.old_nets]
        while stack:
            net = self.block.findNet(stack.pop())
            if net is None:
                continue
            loads = [t for t in net.getITerms() if not t.isOutputSignal()]
            if loads or net.getBTerms():
                continue
            driver = self.driver(net)
            if driver is not None:
                inst = driver.getInst()
                master = inst.getMaster()
                if master.isBlock() or SEQUENTIAL.match(master.getName()):
                    continue
                inputs = [t.getNet().getName() for t in inst.getITerms()
                          if t.isInputSignal() and t.getNet() is not None]
                self.removed.append((plain(inst.getName()), master.getName()))
                odb.dbInst_destroy(inst)
                for name in inputs:
                    self.touch(self.block.findNet(name))
                stack.extend(inputs)
            self.touched.pop(net.getName(), None)
            odb.dbNet_destroy(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="patched database")
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--cells", required=True, help="list of the new cells")
    parser.add_argument("--nets", required=True, help="list of the nets to route again")
    parser.add_argument("--report", required=True)
    parser.add_argument("--axil-chains", default="7")
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        fail(f"cannot read {args.odb}")
    work = Patch(db, patch)
    work.build()
    work.place()
    work.scan_enables()
    work.clock()
    work.stitch(args.chains, args.out_chains, {int(c) for c in args.axil_chains.split(",")})
    work.sweep()

    alive = work.new_insts
    # Both lists give the database's names, escapes included.
    with open(args.cells, "w") as handle:
        for inst in alive:
            handle.write(inst.getName() + "\n")
    with open(args.nets, "w") as handle:
        for name in sorted(work.touched):
            handle.write(name + "\n")
    kinds = defaultdict(int)
    for inst in alive:
        kinds[inst.getMaster().getName()] += 1
    with open(args.report, "w") as handle:
        handle.write(f"cells added: {len(alive)}\n")
        for master, count in sorted(kinds.items()):
            handle.write(f"  {master}: {count}\n")
        handle.write(f"cells removed: {len(work.removed)}\n")
        for name, master in work.removed:
            handle.write(f"  {name} ({master})\n")
        handle.write(f"nets to route again: {len(work.touched)}\n")
        handle.write("clock connections:\n")
        for line in work.clock_report:
            handle.write(f"  {line}\n")
        handle.write("scan enables:\n")
        for line in work.enable_report:
            handle.write(f"  {line}\n")
        handle.write("scan:\n")
        for line in work.scan_report:
            handle.write(f"  {line}\n")
    odb.write_db(db, args.out)
    print(f"patch_db: {len(alive)} cells added, {len(work.removed)} removed, "
          f"{len(work.touched)} nets to route again")


if __name__ == "__main__":
    main()
