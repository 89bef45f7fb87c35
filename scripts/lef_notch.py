#!/usr/bin/env python3
"""Open the notch of the block's abstract and check the abstract against the outline.

The abstract writer obstructs the whole bounding box on the layers that the block uses, the
notch included, and buries the north ends of the east leg's M9 straps under its obstruction.
The layout draws nothing in the notch, which belongs to the reconstruction unit, and the chip
grid feeds the block at both ends of every M9 strap. This script therefore

- removes every obstruction inside the notch, on every layer,
- removes the top supply layer's obstruction between each supply strap's end and the outline
  edge that the strap runs to, so that the chip grid reaches the end,
- and then checks the result: a notch on record, no obstruction inside it, every supply strap
  end open to its edge, every signal pin on its interface's edge.

With --check the script only checks an abstract that it has written, such as views/.
The file is written only when every check passes.
"""
import argparse
import re
import sys

from pin_edges import edge_of, wanted_edges

NOTCH_NOTE = re.compile(r"# notch \(x0 y0 x1 y1, um\): (\S+) (\S+) (\S+) (\S+), open on every layer")
EPS = 1e-4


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
    name, use, layer, shapes = None, "SIGNAL", None, []
    for line in lines:
        word = line.split()
        if word[:1] == ["PIN"]:
            name, use, layer, shapes = word[1], "SIGNAL", None, []
        elif name and word[:1] == ["USE"]:
            use = word[1]
        elif name and word[:1] == ["LAYER"]:
            layer = word[1]
        elif name and word[:1] in (["RECT"], ["POLYGON"]):
            shapes.append((layer, word))
        elif name and word == ["END", name]:
            yield name, use, shapes
            name = None


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPS and min(a[3], b[3]) - max(a[1], b[1]) > EPS


def subtract(rect, cut):
    """The parts of rect outside cut, as at most four rectangles."""
    if not overlaps(rect, cut):
        return [rect]
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = max(x0, cut[0]), max(y0, cut[1]), min(x1, cut[2]), min(y1, cut[3])
    parts = [(x0, y0, cx0, y1), (cx1, y0, x1, y1), (cx0, y0, cx1, cy0), (cx0, cy1, cx1, y1)]
    return [p for p in parts if p[2] - p[0] > EPS and p[3] - p[1] > EPS]


def size_of(lines):
    size_line = next((line for line in lines if line.strip().startswith("SIZE")), None)
    if size_line is None:
        return None
    return tuple(float(value) for value in re.findall(r"[\d.]+", size_line)[:2])


def corridors(lines, layer, size, notch):
    """For each supply shape on layer: the strips between its two ends and the outline edges."""
    width, height = size
    x0, y0 = notch[0], notch[1]
    result = []
    for name, use, shapes in pins(lines):
        if use not in ("POWER", "GROUND"):
            continue
        for shape_layer, word in shapes:
            if shape_layer != layer or word[0] != "RECT":
                continue
            a, b, c, d = map(float, word[1:5])
            if d - b >= c - a:
                top = y0 if c > x0 + EPS else height
                result.append((name, "south", (a, 0.0, c, b)))
                result.append((name, "north", (a, d, c, top)))
            else:
                right = x0 if d > y0 + EPS else width
                result.append((name, "west", (0.0, b, a, d)))
                result.append((name, "east", (c, b, right, d)))
    return [(name, edge, strip) for name, edge, strip in result
            if strip[2] - strip[0] > EPS and strip[3] - strip[1] > EPS]


def check(lines, supply_layer):
    """Every problem of a written abstract, as text; an empty list passes."""
    size = size_of(lines)
    if size is None:
        return ["the abstract has no SIZE"]
    width, height = size
    notes = [NOTCH_NOTE.search(line) for line in lines]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        return ["the abstract records no notch (or more than one)"]
    notch = tuple(float(value) for value in notes[0].groups())
    x0, y0, x1, y1 = notch
    problems = []
    if abs(x1 - width) > EPS or abs(y1 - height) > EPS or not (0 < x0 < width and 0 < y0 < height):
        problems.append(f"the notch {notch} is not the northeast corner of the {width} x {height} outline")

    for _, layer, rect in obstructions(lines):
        if overlaps(rect, notch):
            problems.append(f"an obstruction on {layer} reaches into the notch: {rect}")

    strips = corridors(lines, supply_layer, size, notch)
    if not strips:
        problems.append(f"the abstract has no supply shape on {supply_layer}")
    supply_obs = [rect for _, layer, rect in obstructions(lines) if layer == supply_layer]
    for name, edge, strip in strips:
        if any(overlaps(rect, strip) for rect in supply_obs):
            problems.append(f"supply pin {name} on {supply_layer}: an obstruction lies between the end "
                            f"and the {edge} edge, in {strip}")

    count = 0
    for name, use, shapes in pins(lines):
        if use in ("POWER", "GROUND"):
            continue
        count += 1
        wanted = wanted_edges(name)
        if wanted is None:
            problems.append(f"pin {name} belongs to no interface")
        if not shapes:
            problems.append(f"pin {name} has no shape")
        for _, shape in shapes:
            if shape[0] != "RECT":
                problems.append(f"pin {name} has a {shape[0]}, not a rectangle")
                continue
            where = edge_of(tuple(map(float, shape[1:5])), (0.0, x0, width), (0.0, y0, height))
            if wanted is not None and where == "inside":
                problems.append(f"pin {name} lies inside the outline, not on the {' or '.join(sorted(wanted))} edge")
            elif wanted is not None and where not in wanted:
                problems.append(f"pin {name} is on the {where} edge, not {' or '.join(sorted(wanted))}")
    if not count:
        problems.append("the abstract has no signal pin")
    return problems


def rewrite(lines, supply_layer):
    """The abstract with the notch and the supply corridors opened, and the count of cut rectangles."""
    size = size_of(lines)
    if size is None:
        raise ValueError("the abstract has no SIZE")
    width, height = size
    # The notch is the largest obstruction on M1 that reaches the macro's northeast corner.
    corner = [rect for _, layer, rect in obstructions(lines)
              if layer == "M1" and abs(rect[2] - width) < 1e-3 and abs(rect[3] - height) < 1e-3]
    if not corner:
        raise ValueError("no obstruction at the northeast corner on M1")
    notch = max(corner, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]))
    strips = [strip for _, _, strip in corridors(lines, supply_layer, size, notch)]

    replaced, cut = {}, 0
    for number, layer, rect in obstructions(lines):
        parts = subtract(rect, notch) if overlaps(rect, notch) else [rect]
        if layer == supply_layer:
            for strip in strips:
                parts = [piece for part in parts for piece in subtract(part, strip)]
        if parts != [rect]:
            cut += 1
            indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
            replaced[number] = [f"{indent}RECT  {' '.join('%g' % round(v, 4) for v in part)} ;" for part in parts]
    out = []
    for number, line in enumerate(lines):
        out.extend(replaced.get(number, [line]))
    text = "\n".join(out)
    note = "  # notch (x0 y0 x1 y1, um): %g %g %g %g, open on every layer\n" % notch
    text = re.sub(r"(MACRO \w+\n)", lambda match: match.group(1) + note, text, count=1)
    return text.split("\n"), cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--check", action="store_true", help="check only, change nothing")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()
    lines = open(args.lef).read().split("\n")
    cut = 0
    if not args.check:
        try:
            lines, cut = rewrite(lines, args.supply_layer)
        except ValueError as error:
            print(f"lef_notch: FAIL, {error}")
            return 1
    problems = check(lines, args.supply_layer)
    if problems:
        print("\n".join("lef_notch: FAIL, " + problem for problem in problems))
        return 1
    if not args.check:
        open(args.lef, "w").write("\n".join(lines))
    signal = sum(1 for _, use, _ in pins(lines) if use not in ("POWER", "GROUND"))
    print(f"lef_notch: {signal} signal pins on their edges, no obstruction in the notch, "
          f"every {args.supply_layer} supply strap end open to its edge"
          + ("" if args.check else f"; {cut} obstruction rectangles cut"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
