#!/usr/bin/env python3
import argparse
import re
import sys

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_network", "set_input_delay", "set_input_transition", "set_load", "set_logic_one",
    "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow",
    "set_max_transition", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_port_fanout_number", "set_propagated_clock",
    "set_sense", "set_timing_derate", "set_units", "set_wire_load_mode", "set_wire_load_model",
}
QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "list",
}


def commands(path):
    text, start = "", 0
    for number, line in enumerate(open(path).read().split("\n"), 1):
        if not text:
            start = number
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        text += line
        if text.strip() and not text.lstrip().startswith("#"):
            yield start, text.strip()
        text = ""


def check(path):
    misses, clocks, count = [], 0, 0
    for number, command in commands(path):
        count += 1
        word = command.split()[0]
        clocks += word == "create_clock"
        if word not in COMMANDS:
            misses.append(f"line {number}: {word} is no constraint command")
        # Names in braces may hold brackets (bus bits), so only the text outside them is searched.
        bare = command
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", "NAME", bare)
        if ";" in bare:
            misses.append(f"line {number}: more than one command")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                misses.append(f"line {number}: [{query} ...] is no object query")
        if re.search(r"(^|[\s{\"])(/|~)|\.\./", command):
            misses.append(f"line {number}: names a file path")
    if not clocks:
        misses.append("no create_clock")
    return count, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()
    failed = False
    for path in args.sdc:
        count, misses = check(path)
        for miss in misses:
            print(f"check_sdc: FAIL, {path} {miss}")
        if not misses:
            print(f"check_sdc: {path}: {count} constraint commands, no file read and no path")
        failed |= bool(misses)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
