#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\\?\S+\s*\(", re.M)


def count(text):
    flavours = Counter(match[2] for match in FLAVOUR.finditer(text))
    if not flavours:
        raise SystemExit("check_vt: no ASAP7 cell found in the netlist")
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        flavours = count(handle.read())
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total
    print(f"cells {total}: " + ", ".join(f"{name} {flavours[name]}" for name in ("L", "R", "SL", "SRAM")))
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > args.max_slvt_pct:
        print(f"check_vt: FAIL, SLVT is {share:.2f}% of cells, over {args.max_slvt_pct}%")
        return 1
    print("check_vt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
