from dataclasses import dataclass

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from .cost import COST_MAX, costs, exp_golomb_lengths
from .fields import Partition, encode_result
from .validity import bitmap_cells, reconstructed_mask, static_mask

NO_RESULT = Partition(0, 0, COST_MAX)


@dataclass
class BlockResult:
    partitions: tuple
    word: int
    valid_count: int


def group_count(config, lanes):
    return -(-config.win_w // lanes)


def reads_per_group(config):
    return config.win_h + 7


def group_column(command, config, lanes, group):
    current_slot = command.tag & 1
    return (8 * command.bx + config.win_x + group * lanes + 64 * current_slot) % 128


def needed_banks(command, config, lanes, group):
    word = group_column(command, config, lanes, group) // 8
    return frozenset((word + step) % 4 for step in range(3))


def reference_row(command, config, read):
    return (8 * command.by + config.win_y + read) % 64


def _reference_reader(reference):
    if callable(reference):
        return reference
    memory = np.asarray(reference, dtype=np.uint8)

    def read(cycle, row, column, count):
        return memory[row, (column + np.arange(count)) % 128]
    return read


def _bitmap_reader(bitmaps):
    if callable(bitmaps):
        return bitmaps
    return lambda cycle: tuple(bitmaps)


def quadrant_sads(original, rows):
    """SADs of every candidate over a (groups, reads, lanes + 7) reference stack."""
    windows = sliding_window_view(rows.astype(np.int32), (8, 8), axis=(1, 2))
    diff = np.abs(windows - original.astype(np.int32))
    top_left = diff[..., :4, :4].sum(axis=(-1, -2))
    top_right = diff[..., :4, 4:].sum(axis=(-1, -2))
    bottom_left = diff[..., 4:, :4].sum(axis=(-1, -2))
    bottom_right = diff[..., 4:, 4:].sum(axis=(-1, -2))
    return np.stack([
        top_left + top_right + bottom_left + bottom_right,
        top_left + top_right,
        bottom_left + bottom_right,
        top_left + bottom_left,
        top_right + bottom_right,
    ], axis=-1)


def search_block(command, config, lanes, original, reference, bitmaps, read_cycles=None):
    """Best vector and cost of each partition of one block.

    reference(cycle, row, column, count) gives the pixels that a read in that cycle
    returns from physical columns column onwards (or a 64 x 128 array for a fixed
    memory); bitmaps(cycle) gives the two slot bitmaps as they stand in that cycle
    (or a fixed pair); read_cycles[g][i] is the cycle of read i of group g.
    """
    groups = group_count(config, lanes)
    reads = reads_per_group(config)
    if read_cycles is None:
        read_cycles = [[0] * reads for _ in range(groups)]
    read_reference = _reference_reader(reference)
    read_bitmaps = _bitmap_reader(bitmaps)
    original = np.asarray(original, dtype=np.uint8).reshape(8, 8)
    current_slot = command.tag & 1

    # REFERENCE ROWS AND BITMAPS
    rows = np.zeros((groups, reads, lanes + 7), dtype=np.uint8)
    grids = []
    for group in range(groups):
        cycles = read_cycles[group]
        slots = read_bitmaps(cycles[0])
        grids.append(bitmap_cells(slots[1 - current_slot], slots[current_slot]))
        column = group_column(command, config, lanes, group)
        for read in range(reads):
            row = reference_row(command, config, read)
            rows[group, read] = read_reference(cycles[read], row, column, lanes + 7)

    # VALIDITY
    columns = np.arange(groups * lanes)
    dys = config.win_y + np.arange(config.win_h)
    ok, u, v = static_mask(command, config, columns, dys)
    valid = np.zeros_like(ok)
    for group in range(groups):
        part = slice(group * lanes, (group + 1) * lanes)
        valid[:, part] = reconstructed_mask(ok[:, part], u[:, part], v[:, part], grids[group])

    # COSTS IN SCAN ORDER
    dx = config.win_x + columns[None, :]
    rate_bits = exp_golomb_lengths(dx - command.pred_x) + exp_golomb_lengths(dys[:, None] - command.pred_y)
    lam = command.lam if config.rate_en else 0
    term = (lam * rate_bits) >> 4

    sads = quadrant_sads(original, rows)                     # (groups, rows, lanes, 5)

    def order(grid):
        return grid.reshape(config.win_h, groups, lanes).transpose(1, 0, 2)

    all_costs = costs(sads, order(valid)[..., None], order(term)[..., None])
    flat = all_costs.reshape(-1, 5)

    # RUNNING BEST
    dx_flat = order(np.broadcast_to(dx, valid.shape)).reshape(-1)
    dy_flat = order(np.broadcast_to(dys[:, None], valid.shape)).reshape(-1)
    partitions = []
    for index in range(5):
        best = int(np.argmin(flat[:, index]))
        if flat[best, index] >= COST_MAX:
            partitions.append(NO_RESULT)
        else:
            partitions.append(Partition(int(dx_flat[best]), int(dy_flat[best]),
                                        int(flat[best, index])))
    partitions = tuple(partitions)
    return BlockResult(partitions, encode_result(partitions), int(valid.sum()))
