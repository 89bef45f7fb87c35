import re
from collections import namedtuple

# MASTERS
FLOP_MASTER = re.compile(r"(DFF|SDF)")
# Every flop becomes a scan flop, and repair may resize a fixed flop in place, so a slot is as
# wide as the widest scan flop plus a site to keep neighbours from abutting.
SCAN_MASTERS = tuple(f"SDFHx{drive}_ASAP7_75t_L" for drive in (1, 2, 3, 4))
SLOT_GAP_SITES = 1

# FLOORPLAN
SOUTH_MACROS = re.compile(r"u_org_bank\d/u_ram")
NORTH_MACROS = re.compile(r"u_rec_bank\d/u_ram")

# DENSITY
# A register row is filled to at most this share, and the lane logic takes the rows between.
ROW_FILL = 0.6
REF_ROWS = 4            # site rows of the reference register in each strip
REF_AFTER = 3           # the reference rows follow lane row 3, at the middle of the eight
TAIL_SHARE = 1.25       # height of the cost tail against one lane row
LEG_ROW_SHARE = 0.5     # share of the cost block rows that carry registers
MAX_NUDGE = 4.0         # um a slot may slide along its row around a tap or a neighbour
# With lanes under the notch as well, the strips are wider and the lane logic less dense, but
# the reference row then fans out to a lane in the east leg.
LANES_UNDER_NOTCH = True

# LEVELS
# Each region stacks its levels from north to south. A level holds one or more tracks side by
# side, and a track spreads its columns evenly over its share of the region's width.
LANE_ROWS = 8
LANE_LEVELS = ("cur", "sum", "carry", "partial", "pipe")
TAIL_LEVELS = ("side", "top", "bottom", "whole_sum", "whole_carry", "rate",
               "pair_half", "pair_top", "pair_bottom", "whole")
LEG_LEVELS = ("cost", "pick_cost", "pick_lane", "min_cost", "min_lane",
              "best_cost", "best_vector", "done")

PIXEL_BITS = 8
ROW_PIXELS = 8
ROW_BITS = PIXEL_BITS * ROW_PIXELS
SUM_WEIGHTS = 12        # partial sums are at most 12 bits, and row sums use the same grid
HALF_BITS = 13
WHOLE_BITS = 15
RATE_BITS = 10
PAIR_BITS = 14
PARTITIONS = 5
COST_BITS = 16
LANE_INDEX_BITS = 2

# A slot in a lane strip, its tail or the cost block: region, unit (lane row or tail), level
# (name and rank within the name), track span as fractions of the region width, column count
# and column.
Slot = namedtuple("Slot", "region unit level span count column")
# A reference register slot lies in the rows across the middle of its lane's strip, on the
# columns of the lanes that read it.
RefSlot = namedtuple("RefSlot", "pixel bit anchors")

WHOLE = (0.0, 1.0)
HALVES = ((0.0, 0.5), (0.5, 1.0))


def lane_slot(lane, unit, level, span, count, column):
    return Slot(("lane", lane), unit, (level, 0), span, count, column)


# LANE ROWS
# Columns are the bit positions of the row word, pixel 0 bit 0 at the west edge of the strip,
# so each absolute-difference unit sits on the eight columns of its pixel.
def current_row(lane, index):
    row, bit = divmod(index, ROW_BITS)
    return lane_slot(lane, row, "cur", WHOLE, ROW_BITS, bit)


# Row sums and carries of a half row lie on the weight grid of that half, over the columns of
# its four pixels, under the partial sum bit of the same weight.
def row_sum(lane, index):
    pair, weight = divmod(index, 9)
    row, half = divmod(pair, 2)
    return lane_slot(lane, row, "sum", HALVES[half], SUM_WEIGHTS, weight)


def row_carry(lane, index):
    pair, weight = divmod(index, 9)
    row, half = divmod(pair, 2)
    return lane_slot(lane, row, "carry", HALVES[half], SUM_WEIGHTS, weight + 1)


def partial(half, row):
    def decode(lane, index):
        return lane_slot(lane, row, "partial", HALVES[half], SUM_WEIGHTS, index)
    return decode


def carried(half, row=None):
    def decode(lane, index):
        stage, weight = divmod(index, SUM_WEIGHTS)
        return lane_slot(lane, 4 + stage if row is None else row, "pipe", HALVES[half], SUM_WEIGHTS, weight)
    return decode


# COST TAIL
# The cost stages of a lane sit at the south end of its strip, under the quadrant sums they
# add. The half sums and the carry-save 8x8 sum (A10) lie above the pair sums and the resolved
# 8x8 sum (A11). The sums of a side lie on the half that holds its two quadrants, and the 8x8
# sum takes the columns of a partition cost.
def tail_slot(lane, level, span, count, column):
    return lane_slot(lane, LANE_ROWS, level, span, count, column)


def half_sum(level, half=None):
    def decode(lane, index):
        lane, bit = divmod(index, HALF_BITS)
        return tail_slot(lane, level, WHOLE if half is None else HALVES[half], PAIR_BITS, bit)
    return decode


def whole_sum(level):
    def decode(lane, index):
        lane, bit = divmod(index, WHOLE_BITS)
        return tail_slot(lane, level, WHOLE, COST_BITS, bit)
    return decode


def rate(lane, index):
    lane, bit = divmod(index, RATE_BITS)
    return tail_slot(lane, "rate", WHOLE, PAIR_BITS, bit)


def half_valid(lane, index):
    return tail_slot(index, "bottom", WHOLE, PAIR_BITS, PAIR_BITS - 1)


def pair_sum(lane, index):
    lane, rest = divmod(index, (PARTITIONS - 1) * PAIR_BITS)
    partition, bit = divmod(rest, PAIR_BITS)
    partition += 1
    if partition in (3, 4):
        return tail_slot(lane, "pair_half", HALVES[partition - 3], PAIR_BITS, bit)
    return tail_slot(lane, "pair_top" if partition == 1 else "pair_bottom", WHOLE, PAIR_BITS, bit)


# The valid bit takes the column of the cost bit that it becomes.
def pair_valid(lane, index):
    return tail_slot(index, "whole", WHOLE, COST_BITS, COST_BITS - 1)


# COST BLOCK
# Columns are partition and bit, so that the pair compares, the min-tree and the running best
# see the costs of one partition bit on a single column.
LEG_COLUMNS = PARTITIONS * COST_BITS


def leg_slot(level, column, rank=0, count=LEG_COLUMNS):
    return Slot(("leg",), 0, (level, rank), WHOLE, count, column)


def partition_cost(lane, index):
    lane, rest = divmod(index, LEG_COLUMNS)
    return leg_slot("cost", rest, lane)


def pick_cost(lane, index):
    pair, rest = divmod(index, LEG_COLUMNS)
    return leg_slot("pick_cost", rest, pair)


def pick_lane(lane, index):
    pair, partition = divmod(index, PARTITIONS)
    return leg_slot("pick_lane", partition * COST_BITS + pair)


def min_cost(lane, index):
    return leg_slot("min_cost", index)


def min_lane(lane, index):
    partition, bit = divmod(index, LANE_INDEX_BITS)
    return leg_slot("min_lane", partition * COST_BITS + bit)


def running_best(lane, index):
    partition, bit = divmod(index, 2 * COST_BITS)
    if bit >= COST_BITS:
        return leg_slot("best_cost", partition * COST_BITS + bit - COST_BITS)
    return leg_slot("best_vector", partition * COST_BITS + bit)


# A level of one column takes a single register row, with the flop in the middle of the block.
def best_done(lane, index):
    return leg_slot("done", 0, count=1)


# REFERENCE ROW
# Each lane has its own copy of the eight pixels that it reads (lane l takes pixels l to l + 7
# of the aligned read), so register index 64 l + 8 q + b is read by lane l alone, on the column
# of its pixel q.
def reference(lane_count):
    def decode(lane, index):
        lane, rest = divmod(index, ROW_BITS)
        if lane >= lane_count:
            raise IndexError(f"lane {lane} of {lane_count}")
        pixel_in_lane, bit = divmod(rest, PIXEL_BITS)
        return RefSlot(lane + pixel_in_lane, bit, ((lane, rest),))
    return decode


# GROUPS
# A group is reported under its name, and several patterns may share one. Patterns are matched
# against the flat instance name without escapes and without the flop suffix that synthesis
# appends ($_DFF_P_ and the like). A pattern's lane group, if any, is the first number, and the
# flop index is the last. A group without a lane number gets None and takes the lane from the
# index, and a single flop without a number decodes as index 0.
Group = namedtuple("Group", "name pattern decode")
LANE = r"g_lane\[(\d+)\]\.u_lane/"


def groups(lane_count):
    table = [
        ("current rows", LANE + r"cur_rows\[(\d+)\]", current_row),
        ("row sums", LANE + r"row_sum\[(\d+)\]", row_sum),
        ("row carries", LANE + r"row_carry\[(\d+)\]", row_carry),
    ]
    for half, side in enumerate(("left", "right")):
        for row in range(4):
            table.append(("partial sums", LANE + rf"top_{side}{row}\[(\d+)\]", partial(half, row)))
        for row in range(4, 7):
            table.append(("partial sums", LANE + rf"bottom_{side}{row}\[(\d+)\]", partial(half, row)))
        table.append(("top quadrant delay", LANE + rf"carry_{side}\[(\d+)\]", carried(half)))
    for quadrant, half, level in (("bl", 0, "partial"), ("br", 1, "partial"), ("tl", 0, "pipe"), ("tr", 1, "pipe")):
        decode = partial(half, 7) if level == "partial" else carried(half, 7)
        table.append(("quadrant sums", LANE + rf"sad_{quadrant}\[(\d+)\]", decode))
    table += [
        ("reference row", r"u_ref_align/ref_rows\[(\d+)\]", reference(lane_count)),
        ("half sums", r"u_cost/top\[(\d+)\]", half_sum("top")),
        ("half sums", r"u_cost/bottom\[(\d+)\]", half_sum("bottom")),
        ("half sums", r"u_cost/left\[(\d+)\]", half_sum("side", 0)),
        ("half sums", r"u_cost/right\[(\d+)\]", half_sum("side", 1)),
        ("whole carry-save", r"u_cost/whole_sum\[(\d+)\]", whole_sum("whole_sum")),
        ("whole carry-save", r"u_cost/whole_carry\[(\d+)\]", whole_sum("whole_carry")),
        ("half rate", r"u_cost/half_rate\[(\d+)\]", rate),
        ("half valid", r"u_cost/half_ok\[(\d+)\]", half_valid),
        ("pair sums", r"u_cost/pair\[(\d+)\]", pair_sum),
        ("whole sums", r"u_cost/whole\[(\d+)\]", whole_sum("whole")),
        ("pair valid", r"u_cost/pair_ok\[(\d+)\]", pair_valid),
        ("partition costs", r"u_cost/cost\[(\d+)\]", partition_cost),
        ("lane pair costs", r"u_select/pick_cost\[(\d+)\]", pick_cost),
        ("lane pair picks", r"u_select/pick_lane\[(\d+)\]", pick_lane),
        ("min-tree costs", r"u_select/min_cost\[(\d+)\]", min_cost),
        ("min-tree lanes", r"u_select/min_lane\[(\d+)\]", min_lane),
        ("running best", r"u_select/best\[(\d+)\]", running_best),
        ("best done", r"u_select/best_done", best_done),
    ]
    return [Group(name, re.compile(pattern), decode) for name, pattern, decode in table]


# Every flop in these scopes must belong to a group, so a register added to the lane in the
# RTL stops the flow until it has a slot.
CLAIMED_SCOPES = (re.compile(LANE),)
LANE_SCOPE = re.compile(r"g_lane\[(\d+)\]\.")
