#!/usr/bin/env python3
"""Supply feed points at the ends of the block's M9 straps, from a DEF.

The block is fed at the ends of its M9 straps. Sign-off reads the feed points from the
[power] table of the sign-off configuration (sources.VDD and sources.VSS), one point per strap
end, half a strap width inside the end. This script derives those two lines from the straps in
a DEF, and either prints them, writes them into the configuration (--write), or fails where the
configuration's lines differ from them (--check).

It fails on a DEF without SPECIALNETS, without M9 straps on VDD or VSS, on a strap line it
cannot parse, and on a configuration without both lines.
"""
import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


class SourceError(Exception):
    pass


def straps(def_text):
    """{net: [(x, y_low, y_high, width)]} of vertical M9 stripes, in DEF units, and the units."""
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not units:
        raise SourceError("DEF has no UNITS DISTANCE MICRONS line")
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M)
    if not block:
        raise SourceError("DEF has no SPECIALNETS section")
    found = {net: [] for net in NETS}
    for entry in re.split(r"^\s*- ", block.group(1), flags=re.M)[1:]:
        net = entry.split()[0]
        if net not in found:
            continue
        for line in entry.splitlines():
            if " M9 " not in f" {line} ":
                continue
            if "SHAPE STRIPE" not in line:
                continue
            match = SEGMENT.search(line)
            if not match:
                raise SourceError(f"unparsed M9 strap line of {net}: {line.strip()}")
            layer, width, x0, y0, x1, y1 = match.groups()
            if layer != "M9":
                continue
            x0, y0, width = int(x0), int(y0), int(width)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x1 != x0:
                raise SourceError(f"M9 strap of {net} is not vertical: {line.strip()}")
            found[net].append((x0, min(y0, y1), max(y0, y1), width))
    for net in NETS:
        if not found[net]:
            raise SourceError(f"DEF has no M9 straps on {net}")
    return found, int(units.group(1))


def source_lines(def_text):
    found, units = straps(def_text)
    lines = {}
    for net in NETS:
        points = []
        for x, low, high, width in sorted(found[net]):
            half = width / 2
            points.append(f'["M9", {x / units:.3f}, {(low + half) / units:.3f}]')
            points.append(f'["M9", {x / units:.3f}, {(high - half) / units:.3f}]')
        lines[net] = f"sources.{net} = [{', '.join(points)}]"
    return lines


def configured(toml_text):
    lines = {}
    for net in NETS:
        match = re.search(rf"^sources\.{net} = .*$", toml_text, re.M)
        if not match:
            raise SourceError(f"configuration has no sources.{net} line")
        lines[net] = match.group(0)
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--check", metavar="TOML")
    group.add_argument("--write", metavar="TOML")
    args = parser.parse_args(argv)
    try:
        lines = source_lines(Path(args.def_file).read_text())
        if args.check:
            have = configured(Path(args.check).read_text())
            bad = [net for net in NETS if have[net] != lines[net]]
            for net in bad:
                print(f"power_sources: sources.{net} in {args.check} differs from the M9 strap ends of {args.def_file}")
            if bad:
                return 1
            print(f"power_sources: {args.check} feeds {', '.join(f'{net} at {lines[net].count(chr(91)) - 1} points' for net in NETS)}, at the strap ends")
            return 0
        if args.write:
            path = Path(args.write)
            text = path.read_text()
            configured(text)
            for net in NETS:
                text = re.sub(rf"^sources\.{net} = .*$", lambda _m, n=net: lines[n], text, flags=re.M)
            path.write_text(text)
            return 0
        for net in NETS:
            print(lines[net])
        return 0
    except (OSError, SourceError) as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
