#!/usr/bin/env python3
"""Complete a Liberty view that write_timing_model wrote, and write its view of the earliest paths.

write_timing_model writes each output's latest clock-to-output path only, and each input's setup
and hold constraint at nominal delay. A top reads hold against the latest path then, and its
cell-delay derate does not reach constraint arcs, so both read optimistic. This script times the
flat block at the view's corner (scripts/view_min.tcl) and

- writes the inputs' setup and hold constraints with the block's OCV derates into the view,
- writes a second view, NAME_min.lib, equal to the first but with each output's earliest
  clock-to-output, nominal, at every load of its table, for a top to read with -min.

It fails on a figure that is missing, on an arc whose clock is not the port's, and on an
earliest arrival later than the latest one.
"""
import argparse
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_min.tcl")


def clock_of(name):
    """As in scripts/view_session.tcl: scan chain 7 runs on axil_clk."""
    return "axil_clk" if name.startswith("axil_") or name in ("scan_in[7]", "scan_out[7]") else "clk"


def load_list(text):
    return tuple(round(float(value), 5) for value in text.split(","))


def loads_of(text):
    """The template's loads, and every load that a table of the view indexes.

    write_timing_model gives some outputs a table with an index_1 of its own, which replaces the
    template's loads, so the earliest arrivals are timed at the union of all of them."""
    template = re.search(r"lu_table_template\(template_1\)\s*\{(.*?)\}", text, re.S)
    if not template or "total_output_net_capacitance" not in template.group(1):
        raise ValueError("the view has no load template template_1")
    index = re.search(r'index_1\("([^"]*)"\)', template.group(1))
    loads = load_list(index.group(1))
    every = set(loads)
    for match in re.finditer(r'index_1\("([^"]*)"\)', text):
        every.update(load_list(match.group(1)))
    return loads, sorted(every)


def figures_of(path):
    minimum, constraint = {}, {}
    for line in open(path):
        word = line.split()
        if word[0] == "min" and len(word) == 5:
            minimum[(word[1], word[2], round(float(word[3]), 5))] = float(word[4])
        elif word[0] in ("setup", "hold") and len(word) == 4:
            constraint[(word[1], word[0], word[2])] = float(word[3])
        else:
            raise ValueError(f"unparsed line in {path}: {line.strip()}")
    return minimum, constraint


def rewrite(text, loads, minimum, constraint, earliest):
    """The view with the derated constraints, and with the earliest arcs if earliest is set."""
    out, problems = [], []
    pin = related = kind = table = table_loads = None
    constraints_written = set()
    arcs_written = set()
    for line in text.split("\n"):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin, related, kind, table = match.group(1), None, None, None
        elif stripped.startswith("timing()"):
            related, kind, table = None, None, None
        elif stripped.startswith("related_pin"):
            related = re.search(r'"([^"]+)"', stripped).group(1)
        elif stripped.startswith("timing_type"):
            kind = stripped.split(":")[1].strip().rstrip(";").strip()
        elif re.match(r"(rise|fall)_constraint\(|cell_(rise|fall)\(|(rise|fall)_transition\(", stripped):
            table = stripped.split("(")[0]
            table_loads = loads
        elif stripped.startswith("index_1(") and table:
            table_loads = load_list(re.search(r'index_1\("([^"]*)"\)', stripped).group(1))
        elif stripped.startswith("values(") and pin and kind in ("setup_rising", "hold_rising") and table:
            edge = table.split("_")[0]
            check = "setup" if kind == "setup_rising" else "hold"
            if related != clock_of(pin):
                problems.append(f"{pin}: {check} arc against {related}, not {clock_of(pin)}")
            key = (pin, check, edge)
            if key in constraint:
                line = re.sub(r'values\("[^"]*"\)', 'values("%.5f")' % constraint[key], line)
                constraints_written.add(key)
            table = None
        elif stripped.startswith("values(") and pin and kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
            edge = table.split("_")[1]
            if related != clock_of(pin):
                problems.append(f"{pin}: clock-to-output arc from {related}, not {clock_of(pin)}")
            latest = [float(value) for value in re.search(r'values\("([^"]*)"\)', stripped).group(1).split(",")]
            early = [minimum.get((pin, edge, load)) for load in table_loads]
            if None in early or len(latest) != len(table_loads):
                problems.append(f"{pin}: no earliest {edge} arrival at every load")
            else:
                worst = max(first - late for late, first in zip(latest, early))
                if worst > 0.5:
                    problems.append(f"{pin}: earliest {edge} arrival {worst:.1f} ps after the latest")
                if earliest:
                    line = re.sub(r'values\("[^"]*"\)', 'values("%s")' % ",".join("%.5f" % v for v in early), line)
                arcs_written.add((pin, edge))
            table = None
        out.append(line)
    missing = sorted(set(constraint) - constraints_written)
    if missing:
        problems.append(f"{len(missing)} constraints have no arc in the view, such as {missing[0]}")
    outputs = {key[0] for key in minimum}
    unarced = sorted(name for name in outputs
                     if (name, "rise") not in arcs_written or (name, "fall") not in arcs_written)
    if unarced:
        problems.append(f"{len(unarced)} outputs have no clock-to-output arc, such as {unarced[0]}")
    return "\n".join(out), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="the view, rewritten in place")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True, help="a folder for the figures and the log")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    text = open(args.lib).read()
    loads, every_load = loads_of(text)
    figures = os.path.join(args.work, f"view_min_{args.corner}.txt")
    log = os.path.join(args.work, f"view_min_{args.corner}.log")
    env = dict(os.environ, VIEW_CORNER=args.corner, VIEW_ODB=args.odb, VIEW_SPEF=args.spef,
               VIEW_LOADS=" ".join("%.5f" % load for load in every_load), VIEW_OUT=figures)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", SCRIPT],
                                env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(figures):
        print(f"view_min: FAIL, the session at {args.corner} failed (exit {status}), see {log}")
        return 1
    try:
        minimum, constraint = figures_of(figures)
    except ValueError as error:
        print(f"view_min: FAIL, {error}")
        return 1
    latest, problems = rewrite(text, loads, minimum, constraint, earliest=False)
    early, more = rewrite(text, loads, minimum, constraint, earliest=True)
    problems += [problem for problem in more if problem not in problems]
    if not constraint or not minimum:
        problems.append("the session gave no figures")
    if problems:
        print("\n".join("view_min: FAIL, " + problem for problem in problems[:20]))
        return 1
    name = re.search(r"library \((\w+)\)", text).group(1)
    early = early.replace(f"library ({name})", f"library ({name}_min)", 1)
    early_path = re.sub(r"\.lib$", "_min.lib", args.lib)
    latest = ("/* Completed by scripts/view_min.py: the inputs' setup and hold constraints carry the block's "
              "OCV derates; the outputs' arcs are the latest clock-to-output paths (read with -max). */\n" + latest)
    early = ("/* Written by scripts/view_min.py: the inputs' setup and hold constraints carry the block's "
             "OCV derates; the outputs' arcs are the earliest clock-to-output paths (read with -min). */\n" + early)
    open(args.lib, "w").write(latest)
    open(early_path, "w").write(early)
    print(f"view_min: {args.corner}: {len(constraint)} input constraints derated in {args.lib}; "
          f"{len({key[0] for key in minimum})} outputs' earliest arcs at {len(every_load)} loads in {early_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
