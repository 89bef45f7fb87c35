import argparse
import fnmatch
import re
import sys

import odb

FIRST_STAGE = "*sync/stage1*"
CHAIN_DOMAINS = ["clk"] * 7 + ["axil_clk"]
BALANCE = 0.02
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def flat_name(inst):
    return inst.getName().replace("\\", "")


def master_name(inst):
    return inst.getMaster().getName()


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_of(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    return None


def loads(net, inversions=0, depth=0):
    """Leaf loads of a net, through buffers and inverters, with the inversions on the way."""
    found = []
    if net is None or depth > 64:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = master_name(inst)
        if BUFFER.match(name) or INVERTER.match(name):
            output = output_of(inst)
            step = 1 if INVERTER.match(name) else 0
            found += loads(output.getNet() if output else None, inversions + step, depth + 1)
        else:
            found.append((iterm, inversions))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append((bterm, inversions))
    return found


def source(net, clock=False):
    """The port or cell pin that drives a net, through buffers and inverters (and clock gates
    when tracing a clock), with the inversions on the way."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, inversions
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm, inversions
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None, inversions
        inst = driver.getInst()
        name = master_name(inst)
        if clock and CLOCK_GATE.match(name):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(name) or INVERTER.match(name):
            inversions += 1 if INVERTER.match(name) else 0
            entry = input_of(inst)
            net = entry.getNet() if entry else None
        else:
            return driver, inversions
    return None, inversions


def describe(pin):
    if pin is None:
        return "nothing"
    if isinstance(pin, odb.dbBTerm):
        return f"port {pin.getName()}"
    return f"{flat_name(pin.getInst())}/{pin.getMTerm().getName()} ({master_name(pin.getInst())})"


def read_chain_list(path):
    chains = {}
    with open(path) as listing:
        header = listing.readline().split()
        if header != ["chain", "order", "instance"]:
            sys.exit(f"check_scan: {path} does not start with 'chain order instance'")
        for number, line in enumerate(listing, 2):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"check_scan: {path} line {number} is not 'chain order instance': {line.strip()}")
            chain, order = int(fields[0]), int(fields[1])
            chains.setdefault(chain, [])
            if order != len(chains[chain]):
                sys.exit(f"check_scan: {path} line {number} is out of order")
            chains[chain].append(fields[2])
    return chains


def main():
    parser = argparse.ArgumentParser(description="Checks the scan flops, chains and enables of a database.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", help="chain list written by the stitch, compared with the chains found")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    db = odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        sys.exit(f"check_scan: no design could be read from {arguments.odb}")
    misses = []

    def miss(text):
        misses.append(text)
        print(f"MISS {text}")

    enable_port = block.findBTerm("scan_en")
    if enable_port is None:
        sys.exit("check_scan: the design has no scan_en port")

    # FLOPS
    insts = block.getInsts()
    flops = [inst for inst in insts if FLOP.match(master_name(inst))]
    scan_flops = [inst for inst in flops if SCAN_FLOP.match(master_name(inst))]
    first_stages = [inst for inst in flops if fnmatch.fnmatch(flat_name(inst), FIRST_STAGE)]
    first_stage_names = {inst.getName() for inst in first_stages}
    if not first_stages:
        miss(f"no synchronizer first stage matches {FIRST_STAGE}")
    for inst in flops:
        if not SCAN_FLOP.match(master_name(inst)) and inst.getName() not in first_stage_names:
            miss(f"{flat_name(inst)} ({master_name(inst)}) is not a scan flop")
    print(f"check_scan: {len(flops)} flops, {len(scan_flops)} scan flops, "
          f"{len(first_stages)} synchronizer first stages")

    # SYNCHRONIZER FIRST STAGES
    for inst in first_stages:
        output = inst.findITerm("QN") or inst.findITerm("Q")
        sinks = loads(output.getNet() if output else None)
        flop_data = [pin for pin, _ in sinks if isinstance(pin, odb.dbITerm)
                     and FLOP.match(master_name(pin.getInst())) and pin.getMTerm().getName() == "D"]
        if len(sinks) != 1 or len(flop_data) != 1:
            miss(f"synchronizer first stage {flat_name(inst)} feeds "
                 f"{', '.join(describe(pin) for pin, _ in sinks) or 'nothing'}, not only a second stage")

    # SCAN ENABLES
    enables = [inst for inst in insts if SCAN_FLOP.match(master_name(inst)) or CLOCK_GATE.match(master_name(inst))]
    gates = 0
    for inst in enables:
        gates += 1 if CLOCK_GATE.match(master_name(inst)) else 0
        pin = inst.findITerm("SE")
        driver, inversions = source(pin.getNet() if pin else None)
        on_port = isinstance(driver, odb.dbBTerm) and driver.getName() == "scan_en"
        if not on_port or inversions % 2:
            miss(f"SE of {flat_name(inst)} is not on scan_en (it comes from {describe(driver)}"
                 f"{', inverted' if inversions % 2 else ''})")
    print(f"check_scan: {len(enables) - gates} scan flop and {gates} clock gate enables checked")

    # CHAINS
    clock_ports = {}

    def domain(inst):
        net = inst.findITerm("CLK").getNet()
        if net is None:
            return "no clock"
        if net.getName() not in clock_ports:
            driver, _ = source(net, clock=True)
            clock_ports[net.getName()] = driver.getName() if isinstance(driver, odb.dbBTerm) else describe(driver)
        return clock_ports[net.getName()]

    found = {}
    chained = set()
    for chain, expected_domain in enumerate(CHAIN_DOMAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            miss(f"chain {chain} has no scan_in[{chain}] or scan_out[{chain}] port")
            continue
        order = []
        net = scan_in.getNet()
        ended = False
        while not ended:
            sinks = [pin for pin, _ in loads(net)]
            serial = [pin for pin in sinks if isinstance(pin, odb.dbITerm) and pin.getMTerm().getName() == "SI"]
            ports = [pin for pin in sinks if isinstance(pin, odb.dbBTerm) and pin.getName().startswith("scan_out")]
            here = f"after {flat_name(order[-1])}" if order else f"at scan_in[{chain}]"
            if len(serial) + len(ports) > 1:
                miss(f"chain {chain} forks {here} into {', '.join(describe(pin) for pin in serial + ports)}")
                break
            if ports:
                if ports[0].getName() != scan_out.getName():
                    miss(f"chain {chain} ends at {ports[0].getName()}")
                ended = True
                break
            if not serial:
                miss(f"chain {chain} stops {here}: neither a scan input nor scan_out[{chain}] follows")
                break
            inst = serial[0].getInst()
            if inst.getName() in chained:
                miss(f"chain {chain} meets {flat_name(inst)} a second time")
                break
            chained.add(inst.getName())
            order.append(inst)
            output = inst.findITerm("QN")
            net = output.getNet() if output else None
        found[chain] = order
        if not order:
            miss(f"chain {chain} has no flops")
            continue
        domains = {}
        for inst in order:
            domains[domain(inst)] = domains.get(domain(inst), 0) + 1
        if len(domains) > 1:
            miss(f"chain {chain} mixes clock domains: "
                 + ", ".join(f"{count} on {name}" for name, count in sorted(domains.items())))
        elif expected_domain not in domains:
            miss(f"chain {chain} is clocked from {next(iter(domains))}, not {expected_domain}")
        for inst in order:
            if fnmatch.fnmatch(flat_name(inst), FIRST_STAGE):
                where = "ends" if inst.getName() == order[-1].getName() else "passes"
                miss(f"chain {chain} {where} on synchronizer first stage {flat_name(inst)}")
        print(f"check_scan: chain {chain}: {len(order)} flops on {', '.join(sorted(domains))}, "
              f"{'complete' if ended else 'broken'}, first {flat_name(order[0])}, last {flat_name(order[-1])}")

    unchained = [flat_name(inst) for inst in scan_flops if inst.getName() not in chained]
    if unchained:
        miss(f"{len(unchained)} scan flops are on no chain, such as {', '.join(unchained[:3])}")
    lengths = [len(found[chain]) for chain, name in enumerate(CHAIN_DOMAINS) if name == "clk" and found.get(chain)]
    if lengths and max(lengths) - min(lengths) > BALANCE * max(lengths):
        miss(f"clk chains are unbalanced: {min(lengths)} to {max(lengths)} flops")

    # CHAIN LIST
    if arguments.chains:
        listed = read_chain_list(arguments.chains)
        for chain in range(len(CHAIN_DOMAINS)):
            names = [flat_name(inst) for inst in found.get(chain, [])]
            expected = listed.get(chain, [])
            if names != expected:
                position = next((index for index, (a, b) in enumerate(zip(names, expected)) if a != b),
                                min(len(names), len(expected)))
                miss(f"chain {chain} differs from {arguments.chains} at position {position} "
                     f"({len(names)} flops found, {len(expected)} listed)")

    if misses:
        print(f"check_scan: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("check_scan: PASS")


if __name__ == "__main__":
    main()
