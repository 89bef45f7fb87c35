import argparse
import os
import random
import re
import shutil
import subprocess
import sys

CHAIN_DOMAINS = ["clk"] * 7 + ["axil_clk"]
HELD = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "axil_rst_n": 1}
PERIOD_NS = 10
EXTRA_BITS = 64
COMBINATIONAL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The kit's sequential models are built on UDP tables, which Verilator does not read, so the
# flops and the clock gate are modelled here from their Liberty functions.
SEQUENTIAL = [
    (re.compile(r"^DFFHQNx\d_ASAP7_75t_(L|R|SL)$"),
     "module {name} (output reg QN, input D, input CLK);\n"
     "  always @(posedge CLK) QN <= ~D;\nendmodule\n"),
    (re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$"),
     "module {name} (output reg QN, input D, input SE, input SI, input CLK);\n"
     "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n"),
    (re.compile(r"^ICGx\d\w*_ASAP7_75t_(L|R|SL)$"),
     "module {name} (output GCLK, input ENA, input SE, input CLK);\n"
     "  reg enabled;\n  always_latch if (!CLK) enabled = ENA | SE;\n"
     "  assign GCLK = CLK & enabled;\nendmodule\n"),
]


def fail(text):
    print(f"scan_shift: {text}")
    sys.exit(2)


def read_chain_list(path):
    chains = {}
    with open(path) as listing:
        if listing.readline().split() != ["chain", "order", "instance"]:
            fail(f"{path} does not start with 'chain order instance'")
        for number, line in enumerate(listing, 2):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path} line {number} is not 'chain order instance'")
            chains.setdefault(int(fields[0]), []).append(fields[2])
    return chains


def write_netlist(odb_path, netlist):
    script = os.path.join(os.path.dirname(netlist), "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {os.path.abspath(odb_path)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                            capture_output=True, text=True)
    if result.returncode or not os.path.exists(netlist):
        fail(f"openroad could not write the netlist of {odb_path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def top_ports(text, top):
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"the netlist has no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    return ports


def cell_types(text, top):
    body = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.S | re.M).group(0)
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)) - {"module"}


def kit_modules(platform):
    modules = {}
    folder = os.path.join(platform, "verilog", "stdcell")
    for file in COMBINATIONAL_MODELS:
        path = os.path.join(folder, file)
        if not os.path.exists(path):
            fail(f"cell models {path} are missing")
        with open(path) as models:
            for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", models.read(), re.S | re.M):
                modules[match.group(1)] = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0),
                                                 flags=re.S | re.M)
    return modules


def write_models(cells, platform, path):
    kit = kit_modules(platform)
    missing = []
    with open(path, "w") as models:
        models.write("`timescale 1ns/1ps\n")
        for cell in sorted(cells):
            sequential = next((template for pattern, template in SEQUENTIAL if pattern.match(cell)), None)
            # The kit has RVT models only, and the other flavours share their functions.
            rvt = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
            if sequential:
                models.write(sequential.format(name=cell))
            elif rvt in kit:
                models.write(re.sub(rf"^module\s+{rvt}\b", f"module {cell}", kit[rvt], flags=re.M) + "\n")
            elif PHYSICAL.match(cell):
                models.write(f"module {cell};\nendmodule\n")
            elif re.match(r"^(DFF|SDF|DHL|DLL|ICG)", cell):
                missing.append(f"{cell} (sequential, no model here)")
            else:
                missing.append(cell)
    return missing


def write_bench(path, top, ports, cycles):
    connections = []
    for name, direction in sorted(ports.items()):
        if name in ("clk", "axil_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            level = "'1" if HELD.get(name) else "'0"
            connections.append(f".{name}({level})")
        else:
            connections.append(f".{name}()")
    half = PERIOD_NS / 2
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clk = 0;
  logic axil_clk = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [7:0] pattern [{cycles}];

  {top} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  always #{half} clk = ~clk;
  always #{half} axil_clk = ~axil_clk;

  initial begin
    $readmemh("pattern.hex", pattern);
    scan_in = pattern[0];
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %02x", cycle, scan_out);
      scan_in = cycle + 1 < {cycles} ? pattern[cycle + 1] : '0;
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist")
    source.add_argument("--odb", help="database, written out as Verilog first")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="gyongyos_ibc")
    parser.add_argument("--macro-model", default="tb/fakeram_256x64.v")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not on the path")
    os.makedirs(arguments.out, exist_ok=True)
    netlist = arguments.netlist
    if arguments.odb:
        netlist = os.path.join(arguments.out, "netlist.v")
        write_netlist(arguments.odb, netlist)
    with open(netlist) as file:
        text = file.read()

    # CHAINS
    listed = read_chain_list(arguments.chains)
    lengths = [len(listed.get(chain, [])) for chain in range(len(CHAIN_DOMAINS))]
    for chain in sorted(set(listed) - set(range(len(CHAIN_DOMAINS)))):
        fail(f"{arguments.chains} lists chain {chain}, which has no scan port")
    bits = max(lengths) + EXTRA_BITS
    cycles = max(lengths) + bits

    # MODELS AND BENCH
    ports = top_ports(text, arguments.top)
    for name in ("clk", "axil_clk", "scan_in", "scan_out", "scan_en", "scan_mode"):
        if name not in ports:
            fail(f"{arguments.top} has no port {name}")
    cells = cell_types(text, arguments.top)
    models = os.path.join(arguments.out, "cells.v")
    missing = write_models(cells - {"fakeram_256x64"}, arguments.platform, models)
    if missing:
        fail(f"no model for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    write_bench(bench, arguments.top, ports, cycles)

    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(bits)] for _ in CHAIN_DOMAINS]
    with open(os.path.join(arguments.out, "pattern.hex"), "w") as hex_file:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(len(CHAIN_DOMAINS)) if cycle < bits)
            hex_file.write(f"{word:02x}\n")

    # BUILD AND RUN
    build = os.path.join(arguments.out, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-Mdir", build, "-j", str(arguments.jobs),
               "-CFLAGS", "-O1", models, os.path.abspath(arguments.macro_model), netlist, bench]
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"verilator failed, see {log.name}")
    run = subprocess.run([os.path.abspath(os.path.join(build, "Vscan_shift_tb"))], cwd=arguments.out,
                         capture_output=True, text=True, timeout=600)
    with open(os.path.join(arguments.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    samples = {}
    for line in run.stdout.splitlines():
        match = re.match(r"SHIFT (\d+) ([0-9a-fA-F]+)$", line)
        if match:
            samples[int(match.group(1))] = int(match.group(2), 16)
    if run.returncode or "SHIFT END" not in run.stdout or len(samples) != cycles:
        fail(f"the simulation did not run to its end ({len(samples)} of {cycles} cycles), see {log.name}")

    # COMPARE
    # A flop's QN after an edge is the inverse of its SI at that edge, so a chain of n flops
    # returns bit k of its pattern after edge k + n - 1, inverted when n is odd.
    failures = 0
    for chain, length in enumerate(lengths):
        observed = [(samples[cycle] >> chain) & 1 for cycle in range(cycles)]
        if length == 0:
            print(f"FAIL chain {chain}: no flops listed")
            failures += 1
            continue
        inverted = length % 2
        wrong = sum(observed[bit + length - 1] != patterns[chain][bit] ^ inverted for bit in range(bits))
        if wrong == 0:
            print(f"PASS chain {chain}: {length} flops on {CHAIN_DOMAINS[chain]}, {bits} bits returned "
                  f"after {length} cycles{', inverted' if inverted else ''}")
            continue
        failures += 1
        seen = next(((delay, flip) for delay in range(1, cycles - bits + 2) for flip in (0, 1)
                     if all(observed[bit + delay - 1] == patterns[chain][bit] ^ flip for bit in range(bits))), None)
        found = (f"the pattern returns after {seen[0]} cycles{', inverted' if seen[1] else ''}"
                 if seen else "the pattern does not return at any delay")
        print(f"FAIL chain {chain}: {wrong} of {bits} bits wrong after {length} cycles"
              f"{', inverted' if inverted else ''}; {found}")
    if failures:
        print(f"scan_shift: FAIL, {failures} of {len(lengths)} chains")
        sys.exit(1)
    print(f"scan_shift: PASS, {len(lengths)} chains")


if __name__ == "__main__":
    main()
