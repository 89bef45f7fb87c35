#!/usr/bin/env python3
"""Group the endpoints that scripts/whatif_paths.tcl lists by unit and path class.

Reads every MODE-CORNER-CHECK.tsv of a folder, each with the log line that gives its count
('whatif: CORNER CHECK endpoints under N ps: COUNT'), and writes one table per file: unit,
path class, endpoints, worst slack and logic depth (median and largest) of their worst paths.
A missing or short file, a count that differs from the log's, or a line that does not parse
stops the script with exit 1.
"""
import argparse
import re
import statistics
import sys
from pathlib import Path

EXPECTED = [f"{mode}-{item}" for item in ("ss-setup", "ff-hold", "ss-hold") for mode in ("func", "shift")]
HEADER = ["endpoint", "startpoint", "slack_ps", "depth", "start_clock", "end_clock", "cells"]
MACRO = re.compile(r"^u_(rec|org)_bank\d/u_ram/")


def fail(text):
    print(f"whatif_table: FAIL: {text}")
    sys.exit(1)


def unit_of(name):
    """The top-level unit of an instance or pin name; lanes are one unit."""
    if "/" not in name:
        return "port"
    top = name.split("/")[0]
    if top.startswith("g_lane["):
        return "lanes"
    if re.match(r"u_(rec|org)_bank\d", top):
        return "SRAM macros" if MACRO.match(name) else top.rstrip("0123456789")
    return top


def path_class(start, end, start_unit, end_unit):
    """The path classes of the speed-grade work, decided by the start and the end."""
    if start_unit == "port" or end_unit == "port":
        return "ports"
    if "/u_icg/" in end:
        return "clock-gate enables"
    if MACRO.match(end):
        return "SRAM address and write"
    if MACRO.match(start) or end_unit == "u_ref_align":
        return "SRAM read, bank mux and aligner"
    if start.startswith("u_ref_align/ref_rows") and end_unit == "lanes":
        return "reference-row fan-out"
    if start.startswith("u_cur_load/") and end_unit == "lanes":
        return "current-block broadcast"
    if end_unit == "lanes":
        return "SAD adder trees"
    if end_unit == "u_cost":
        return "cost"
    if end_unit == "u_select" or (start_unit == "u_select" and end_unit == "u_result"):
        return "min-trees and running best"
    return "control"


def read(folder, name):
    tsv = folder / f"{name}.tsv"
    log = folder / f"{name}.log"
    if not tsv.is_file() or not log.is_file():
        fail(f"{tsv} or {log} is missing")
    counts = [line for line in log.read_text().splitlines() if line.startswith("whatif:")]
    if len(counts) != 1:
        fail(f"{log} has no count line")
    expected = int(counts[0].rsplit(":", 1)[1])
    lines = tsv.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{tsv} has no header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{tsv} line {number}: {len(fields)} fields, the header has {len(HEADER)}")
        try:
            slack, depth = float(fields[2]), int(fields[3])
        except ValueError:
            fail(f"{tsv} line {number}: slack or depth does not parse")
        rows.append((fields[0], fields[1], slack, depth))
    if len(rows) != expected:
        fail(f"{tsv} holds {len(rows)} endpoints, its log counts {expected}")
    return rows


def table(rows):
    groups = {}
    for end, start, slack, depth in rows:
        start_unit, end_unit = unit_of(start), unit_of(end)
        key = (end_unit, path_class(start, end, start_unit, end_unit))
        groups.setdefault(key, []).append((slack, depth))
    out = [f"{'unit (endpoint)':<18} {'path class':<34} {'endpoints':>9} {'worst ps':>9} {'depth med':>9} {'depth max':>9}"]
    for (unit, cls), items in sorted(groups.items(), key=lambda kv: min(s for s, _ in kv[1])):
        slacks = [s for s, _ in items]
        depths = [d for _, d in items]
        out.append(f"{unit:<18} {cls:<34} {len(items):>9} {min(slacks):>9.1f} "
                   f"{statistics.median(depths):>9.0f} {max(depths):>9}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    text = []
    for name in EXPECTED:
        rows = read(args.folder, name)
        worst = min((r[2] for r in rows), default=None)
        text.append(f"## {name}: {len(rows)} endpoints under the bound"
                    + (f", worst {worst:.1f} ps" if worst is not None else ""))
        if rows:
            text.extend(table(rows))
        text.append("")
    args.out.write_text("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()
