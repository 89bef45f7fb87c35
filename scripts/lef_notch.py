#!/usr/bin/env python3
import argparse
import re
import sys

from pin_edges import edge_of, wanted_edges


def obstructions(lines):
    layer, in_obs = None, False
    for number, line in enumerate(lines):
        word = line.split()
        if word[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and word[:1] == ["END"]:
            in_obs = False
        elif in_obs and word[:1] == ["LAYER"]:
            layer = word[1]
        elif in_obs and word[:1] == ["RECT"]:
            yield number, layer, tuple(map(float, word[1:5]))


def pins(lines):
    name, use, shapes = None, "SIGNAL", []
    for line in lines:
        word = line.split()
        if word[:1] == ["PIN"]:
            name, use, shapes = word[1], "SIGNAL", []
        elif name and word[:1] == ["USE"]:
            use = word[1]
        elif name and word[:1] in (["RECT"], ["POLYGON"]):
            shapes.append(word)
        elif name and word == ["END", name]:
            yield name, use, shapes
            name = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--layers", default="M4,M5")
    args = parser.parse_args()
    opened = set(args.layers.split(","))
    lines = open(args.lef).read().split("\n")

    # The notch is the largest obstruction on M1 that reaches the macro's northeast corner.
    size_line = next(line for line in lines if line.strip().startswith("SIZE"))
    width, height = [float(value) for value in re.findall(r"[\d.]+", size_line)[:2]]
    corner = [rect for _, layer, rect in obstructions(lines)
              if layer == "M1" and abs(rect[2] - width) < 1e-3 and abs(rect[3] - height) < 1e-3]
    if not corner:
        print("lef_notch: FAIL, no obstruction at the northeast corner on M1")
        return 1
    x0, y0, x1, y1 = max(corner, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]))

    # Every signal pin sits on its interface's edge of the notched outline.
    misses, count = [], 0
    for name, use, shapes in pins(lines):
        if use in ("POWER", "GROUND"):
            continue
        count += 1
        wanted = wanted_edges(name)
        if wanted is None:
            misses.append(f"pin {name} belongs to no interface")
        if not shapes:
            misses.append(f"pin {name} has no shape")
        for shape in shapes:
            if shape[0] != "RECT":
                misses.append(f"pin {name} has a {shape[0]}, not a rectangle")
                continue
            where = edge_of(tuple(map(float, shape[1:5])), (0.0, x0, width), (0.0, y0, height))
            if wanted is not None and where == "inside":
                misses.append(f"pin {name} lies inside the outline, not on the {' or '.join(sorted(wanted))} edge")
            elif wanted is not None and where not in wanted:
                misses.append(f"pin {name} is on the {where} edge, not {' or '.join(sorted(wanted))}")
    if not count:
        misses.append("the abstract has no signal pin")
    if misses:
        print("\n".join("lef_notch: FAIL, " + miss for miss in misses))
        return 1

    # The notch is left open on the pin layers so that the neighbour in it reaches the rec_* pins
    # on the notch's inner edges; every other layer keeps the notch obstructed.
    inside = {number for number, layer, (a, b, c, d) in obstructions(lines)
              if layer in opened and a >= x0 - 1e-3 and b >= y0 - 1e-3 and c <= x1 + 1e-3 and d <= y1 + 1e-3}
    if not inside:
        print("lef_notch: FAIL, no obstruction found inside the notch on " + args.layers)
        return 1
    text = "\n".join(line for number, line in enumerate(lines) if number not in inside)
    text = re.sub(r"(MACRO \w+\n)", r"\1  # notch (x0 y0 x1 y1, um): %g %g %g %g, open on %s\n" % (x0, y0, x1, y1, args.layers), text, 1)
    open(args.lef, "w").write(text)
    print(f"lef_notch: {count} signal pins on their edges, "
          f"{len(inside)} obstruction rectangles removed inside the notch on {args.layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
