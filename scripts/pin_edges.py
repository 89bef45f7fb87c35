import fnmatch

# Pins of each interface sit on these edges of the notched outline.
SIDES = [
    (["org_*", "cmd_*", "clk", "rst_n"], {"west"}),
    (["res_*"], {"east"}),
    (["rec_*"], {"notch_west", "notch_south"}),
    (["axil_*", "scan_*"], {"south"}),
]
TOLERANCE = 0.01


def wanted_edges(name):
    return next((edges for patterns, edges in SIDES
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)


# xs and ys are the outline's three x and three y values, west to east and south to north.
def edge_of(box, xs, ys):
    x0, y0, x1, y1 = box
    west, notch_west, east = xs
    south, notch_south, north = ys
    if abs(x0 - west) < TOLERANCE:
        return "west"
    if abs(y0 - south) < TOLERANCE:
        return "south"
    if abs(x1 - east) < TOLERANCE and y1 <= notch_south + TOLERANCE:
        return "east"
    if abs(x1 - notch_west) < TOLERANCE and y0 >= notch_south - TOLERANCE:
        return "notch_west"
    if abs(y1 - notch_south) < TOLERANCE and x0 >= notch_west - TOLERANCE:
        return "notch_south"
    if abs(y1 - north) < TOLERANCE:
        return "north"
    return "inside"
