#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


def flavoured_models(folder):
    # The platform ships RVT models only; the LVT and SLVT cells behave alike under other names.
    sources = sorted(glob.glob(str(CELLS / "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        raise SystemExit(f"xcheck: no cell models under {CELLS}")
    paths = []
    for flavour in ("R", "L", "SL"):
        text = "\n".join(Path(source).read_text() for source in sources)
        if flavour != "R":
            text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
            text = re.sub(r"^\s*primitive .*?endprimitive", "", text, flags=re.S | re.M)
        path = folder / f"cells_{flavour}.v"
        path.write_text(text)
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/xcheck")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    models = flavoured_models(folder)
    program = folder / "xcheck.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "xcheck_tb", "tests/xcheck/xcheck_tb.v",
                            "tb/fakeram_256x64.v", args.netlist, *map(str, models)],
                           capture_output=True, text=True)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        print(build.stdout + build.stderr)
        print("xcheck: FAIL, the netlist does not build in Icarus")
        return 1
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=1800)
    (folder / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    print("\n".join(lines))
    if run.returncode or not lines or lines[-1] != "XCHECK PASS":
        print("xcheck: FAIL")
        return 1
    print("xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
