import os
import subprocess
import sys
import time
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

from ibc_model import (COST_MAX, DEFAULT_REGISTERS, LOAD_SETTLE, Block, Command, Config,  # noqa: E402
                       Core, LogError, Partition, RowAddress, candidate_rule, compare, cost,
                       decode_result, encode_result, exp_golomb_length, load_figures,
                       make_command, make_config, needed_banks, original_intake, parse_log,
                       rate, replay, replay_file, same_ctu, search_block)
from ibc_model import validity  # noqa: E402

FULL = (1 << 64) - 1


# HELPERS

def brute_force(command, config, lanes, original, memory, bitmaps):
    """Scan order written out candidate by candidate."""
    current = command.tag & 1
    groups = -(-config.win_w // lanes)
    best = [Partition(0, 0, COST_MAX)] * 5
    lam = command.lam if config.rate_en else 0
    original = original.astype(int)
    for group in range(groups):
        for row in range(config.win_h):
            for lane in range(lanes):
                column = group * lanes + lane
                dx, dy = config.win_x + column, config.win_y + row
                rule = candidate_rule(command, config, column, dy,
                                      bitmaps[1 - current], bitmaps[current])
                u, v = 8 * command.bx + dx, 8 * command.by + dy
                block = np.zeros((8, 8), dtype=int)
                for r in range(8):
                    for c in range(8):
                        block[r, c] = memory[(v + r) % 64, (u + 64 * current + c) % 128]
                diff = np.abs(block - original)
                tl, tr = diff[:4, :4].sum(), diff[:4, 4:].sum()
                bl, br = diff[4:, :4].sum(), diff[4:, 4:].sum()
                sads = (tl + tr + bl + br, tl + tr, bl + br, tl + bl, tr + br)
                bits = rate(dx, dy, command.pred_x, command.pred_y)
                for index, sad in enumerate(sads):
                    value = cost(int(sad), lam, bits, valid=(rule == 0))
                    if value < best[index].cost:
                        best[index] = Partition(dx, dy, value)
    return tuple(best)


def painted_memory(rectangles, value=100):
    memory = np.zeros((64, 128), dtype=np.uint8)
    for u, v in rectangles:
        memory[v:v + 8, u:u + 8] = value
    return memory


def flat_original(value=100):
    return np.full((8, 8), value, dtype=np.uint8)


def rule(dx, dy, command, **config_changes):
    settings = dict(win_x=-100, win_w=128)
    settings.update(config_changes)
    config = make_config(**settings)
    return candidate_rule(command, config, dx - config.win_x, dy, FULL, FULL)


def rule_with_bitmaps(dx, dy, command, left, current):
    config = make_config(win_x=-100, win_w=128)
    return candidate_rule(command, config, dx - config.win_x, dy, left, current)


# EXP-GOLOMB AND COST

@pytest.mark.parametrize("value, length", [(0, 1), (1, 3), (-1, 3), (2, 5), (-2, 5), (7, 7), (-8, 9)])
def test_exp_golomb_length(value, length):
    assert exp_golomb_length(value) == length


def test_rate_and_cost():
    # dx - pred_x = -3 gives code 6 (5 bits), dy - pred_y = 1 gives code 1 (3 bits)
    assert rate(-5, 2, -2, 1) == 8
    # lambda 1.5 (0x18) times 8 bits is 12
    assert cost(40, 0x18, 8) == 52
    assert cost(40, 0x18, 8, rate_en=0) == 40
    assert cost(0xFFF8, 0x18, 8) == COST_MAX


def test_invalid_candidate_saturates():
    assert cost(0, 0, 1, valid=False) == COST_MAX
    assert cost(0, 0xFF, 30, valid=False) == COST_MAX


# FIELD DECODE

def test_command_fields():
    word = (2 | 5 << 2 | 3 << 5 | 17 << 8 | 9 << 14 | 0xF0 << 20 | 0x05 << 28
            | 0x24 << 36 | 0x80 << 44 | 1 << 52 | 0x7FF << 53)
    command = Command.decode(word)
    assert (command.tag, command.bx, command.by, command.ctu_x, command.ctu_y) == (2, 5, 3, 17, 9)
    assert (command.pred_x, command.pred_y, command.lam) == (-16, 5, 0x24)
    assert (command.wf_lim, command.new_slice) == (-128, 1)


def test_row_address_fields():
    address = RowAddress.decode(0b10_101101_011)
    assert (address.wcol, address.row, address.tag) == (3, 45, 2)


def test_register_fields():
    config = Config.from_registers(*DEFAULT_REGISTERS)
    assert (config.rate_en, config.left_en) == (1, 1)
    assert (config.win_x, config.win_y, config.win_w, config.win_h) == (-64, -8, 64, 16)
    assert (config.pic_w, config.pic_h, config.tile_col) == (1920, 1080, 0)
    config = Config.from_registers(0x2, 0x0302, 0x0A07, 0x00400100, 0x80000000, 0x1)
    assert (config.rate_en, config.left_en, config.win_x, config.win_y) == (0, 1, 2, 3)
    assert (config.win_w, config.win_h, config.pic_w, config.pic_h) == (8, 11, 256, 64)
    assert config.tile_col == (1 << 31) | (1 << 32)


def test_result_word():
    parts = (Partition(-1, 2, 0x1234), Partition(0, 0, COST_MAX), Partition(5, -8, 1),
             Partition(-128, 127, 0), Partition(3, 3, 3))
    word = encode_result(parts)
    assert word & 0xFFFFFFFF == 0x123402FF
    assert (word >> 32) & 0xFFFFFFFF == 0xFFFF0000
    assert decode_result(word) == parts


# VALIDITY RULES AT THEIR EDGES

def test_region_edges():
    left_edge = make_command(bx=0, by=2, ctu_x=1)
    assert rule(-64, -16, left_edge) == validity.VALID
    assert rule(-65, -16, left_edge) == validity.RULE_REGION
    right_edge = make_command(bx=7, by=2, ctu_x=1)
    assert rule(0, -8, right_edge) == validity.VALID          # u = 56
    assert rule(1, -8, right_edge) == validity.RULE_REGION    # u = 57
    top = make_command(bx=4, by=0, ctu_x=1)
    assert rule(-16, 0, top) == validity.VALID
    assert rule(-16, -1, top) == validity.RULE_REGION
    bottom = make_command(bx=4, by=7, ctu_x=1)
    assert rule(-16, 0, bottom) == validity.VALID             # v = 56
    assert rule(-16, 1, bottom) == validity.RULE_REGION       # v = 57


def test_region_comes_before_reconstructed():
    command = make_command(bx=0, by=0, ctu_x=1)
    assert rule_with_bitmaps(-65, 0, command, 0, 0) == validity.RULE_REGION
    assert rule_with_bitmaps(-64, 0, command, 0, 0) == validity.RULE_RECONSTRUCTED


def test_picture_edges():
    first_column = make_command(bx=0, by=2, ctu_x=0)
    assert rule(0, -16, first_column) == validity.VALID       # 64 ctu_x + u = 0
    assert rule(-1, -16, first_column) == validity.RULE_PICTURE
    narrow = make_command(bx=4, by=4, ctu_x=2, ctu_y=1)
    # PIC_W = 168 leaves 40 columns of CTU 2, PIC_H = 88 leaves 24 rows of CTU row 1
    assert rule(0, -16, narrow, pic_w=168, pic_h=88) == validity.VALID       # u = 32, v = 16
    assert rule(1, -16, narrow, pic_w=168, pic_h=88) == validity.RULE_PICTURE
    assert rule(-16, -15, narrow, pic_w=168, pic_h=88) == validity.RULE_PICTURE


def test_left_ctu_rules():
    command = make_command(bx=0, by=2, ctu_x=33)
    wide = dict(pic_w=4096)
    assert rule(-1, -16, command, **wide) == validity.VALID
    assert rule(-1, -16, command, left_en=0, **wide) == validity.RULE_LEFT
    assert rule(0, -16, command, left_en=0, **wide) == validity.VALID
    sliced = make_command(bx=0, by=2, ctu_x=33, new_slice=1)
    assert rule(-1, -16, sliced, **wide) == validity.RULE_LEFT
    assert rule(0, -16, sliced, **wide) == validity.VALID
    # CTU column 33 is bit 1 of TILE_COL1
    assert rule(-1, -16, command, tile_col=1 << 33, **wide) == validity.RULE_LEFT
    assert rule(0, -16, command, tile_col=1 << 33, **wide) == validity.VALID
    assert rule(-1, -16, command, tile_col=(1 << 32) | (1 << 34), **wide) == validity.VALID


def test_wavefront_edges():
    command = make_command(bx=4, by=2, ctu_x=1, wf_lim=20)
    assert rule(-19, -16, command) == validity.VALID          # u + 7 = 20
    assert rule(-18, -16, command) == validity.RULE_WAVEFRONT
    negative = make_command(bx=4, by=2, ctu_x=1, wf_lim=-1)
    assert rule(-40, -16, negative) == validity.VALID         # u + 7 = -1
    assert rule(-39, -16, negative) == validity.RULE_WAVEFRONT


def test_overlap_edges():
    command = make_command(bx=4, by=4, ctu_x=1)
    assert rule(-7, 0, command) == validity.RULE_OVERLAP
    assert rule(7, 0, command) == validity.RULE_OVERLAP
    assert rule(-8, 0, command) == validity.VALID
    assert rule(8, 0, command) == validity.VALID
    assert rule(-7, -7, command) == validity.RULE_OVERLAP
    assert rule(0, -8, command) == validity.VALID
    assert rule(0, 8, command) == validity.VALID
    assert rule(0, 0, command) == validity.RULE_OVERLAP


def test_window_column_edge():
    command = make_command(bx=4, by=4, ctu_x=1)
    config = make_config(win_x=-40, win_w=6)
    assert candidate_rule(command, config, 5, -16, FULL, FULL) == validity.VALID
    assert candidate_rule(command, config, 6, -16, FULL, FULL) == validity.RULE_WINDOW


def test_each_touched_cell():
    # u = -4 and v = 4 touch left cell 7 and current cell 0 of cell rows 0 and 1
    command = make_command(bx=2, by=1, ctu_x=1)
    dx, dy = -20, -4
    left_bits = (1 << 7) | (1 << 15)
    current_bits = (1 << 0) | (1 << 8)
    assert rule_with_bitmaps(dx, dy, command, left_bits, current_bits) == validity.VALID
    for left_cell in (7, 15):
        assert rule_with_bitmaps(dx, dy, command, left_bits & ~(1 << left_cell),
                                 current_bits) == validity.RULE_RECONSTRUCTED
    for current_cell in (0, 8):
        assert rule_with_bitmaps(dx, dy, command, left_bits,
                                 current_bits & ~(1 << current_cell)) == validity.RULE_RECONSTRUCTED
    # an aligned candidate touches one cell only
    aligned = make_command(bx=3, by=3, ctu_x=1)
    assert rule_with_bitmaps(-16, -16, aligned, 0, 1 << 9) == validity.VALID


# SEARCH ORDER AND TIE-BREAK

def tie_config(**changes):
    settings = dict(win_x=-32, win_y=-24, win_w=8, win_h=4, rate_en=0)
    settings.update(changes)
    return make_config(**settings)


def test_tie_between_two_lanes():
    command = make_command(bx=4, by=4, ctu_x=1)
    config = tie_config()
    # columns 1 to 9 of rows 8 to 15 match, so window columns 1 and 2 of row 0 tie at 0
    memory = np.zeros((64, 128), dtype=np.uint8)
    memory[8:16, 1:10] = 100
    result = search_block(command, config, 4, flat_original(), memory, (FULL, FULL))
    assert result.partitions[0] == Partition(-31, -24, 0)
    assert result.partitions == brute_force(command, config, 4, flat_original(), memory, (FULL, FULL))


def test_tie_across_groups():
    command = make_command(bx=4, by=4, ctu_x=1)
    config = tie_config()
    # group 0 lane 1 on row 2 against group 1 lane 2 on row 0
    memory = painted_memory([(1, 10), (6, 8)])
    result = search_block(command, config, 4, flat_original(), memory, (FULL, FULL))
    assert result.partitions[0] == Partition(-31, -22, 0)


@pytest.mark.parametrize("lanes, winner", [(4, Partition(-32, -23, 0)), (5, Partition(-28, -24, 0))])
def test_r11_winner_swaps_with_lanes(lanes, winner):
    command = make_command(bx=4, by=4, ctu_x=1)
    config = tie_config()
    # window column 0 row 1 (u 0, v 9) and column 4 row 0 (u 4, v 8)
    memory = painted_memory([(0, 9), (4, 8)])
    result = search_block(command, config, lanes, flat_original(), memory, (FULL, FULL))
    assert result.partitions[0] == winner
    assert result.partitions == brute_force(command, config, lanes, flat_original(), memory, (FULL, FULL))


def test_rate_breaks_equal_sads():
    command = make_command(bx=4, by=4, ctu_x=1, pred_x=-28, pred_y=-24, lam=0x10)
    config = tie_config(rate_en=1)
    memory = painted_memory([(0, 9), (4, 8)])
    result = search_block(command, config, 4, flat_original(), memory, (FULL, FULL))
    # (-28, -24) is the predictor itself, so R = 2 and the cost is 2
    assert result.partitions[0] == Partition(-28, -24, 2)


def test_all_invalid_block():
    command = make_command(bx=4, by=4, ctu_x=1)
    config = make_config(win_x=-4, win_y=-4, win_w=8, win_h=8)
    memory = np.zeros((64, 128), dtype=np.uint8)
    result = search_block(command, config, 4, np.zeros((8, 8), dtype=np.uint8), memory, (FULL, FULL))
    assert result.valid_count == 0
    assert result.partitions == (Partition(0, 0, COST_MAX),) * 5
    assert result.word == sum(0xFFFF0000 << (32 * p) for p in range(5))


@pytest.mark.parametrize("lanes", [4, 5, 6])
def test_search_matches_brute_force(lanes):
    rng = np.random.default_rng(lanes)
    for trial in range(3):
        command = make_command(tag=int(rng.integers(0, 4)), bx=int(rng.integers(0, 8)),
                               by=int(rng.integers(0, 8)), ctu_x=int(rng.integers(0, 3)),
                               pred_x=int(rng.integers(-30, 10)), pred_y=int(rng.integers(-10, 10)),
                               lam=int(rng.integers(0, 256)), wf_lim=int(rng.integers(0, 128)))
        config = make_config(win_x=int(rng.integers(-70, -20)), win_y=int(rng.integers(-20, 0)),
                             win_w=int(rng.integers(5, 40)), win_h=int(rng.integers(1, 12)))
        memory = (rng.integers(0, 4, (64, 128)) * 40).astype(np.uint8)
        original = (rng.integers(0, 4, (8, 8)) * 40).astype(np.uint8)
        bitmaps = (int(rng.integers(0, 1 << 63)) | 1 << 63, int(rng.integers(0, 1 << 63)))
        result = search_block(command, config, lanes, original, memory, bitmaps)
        assert result.partitions == brute_force(command, config, lanes, original, memory, bitmaps)


# BITMAPS, TAGS AND ROWS

def row(cycle, wcol, row_number, tag, data=0):
    return (cycle, RowAddress(wcol, row_number, tag), data)


def test_ctu_start_keeps_left_slot_on_a_step():
    rows = [row(105, 0, 0, 0), row(106, 1, 0, 3), row(110, 0, 7, 0), row(111, 1, 7, 3),
            row(120, 2, 7, 2)]
    core = Core(rows)
    core.add_ctu_start(50, 3, (0, 0))
    core.add_ctu_start(100, 0, (1, 0))
    core.add_ctu_start(200, 1, (2, 0))
    core.add_ctu_start(300, 3, (3, 0))
    assert core.bitmaps_at(199) == (1 << 0, 1 << 1)
    assert core.rows_dropped == 1                 # tag 2 is neither 0 nor 3
    assert core.bitmaps_at(200) == (1 << 0, 0)    # tag 0 becomes the left CTU
    assert core.bitmaps_at(300) == (0, 0)         # tag 3 after 1 is a jump


def test_ctu_start_clear_over_set():
    start = 200
    rows = [row(110, 0, 0, 0), row(111, 1, 0, 3), row(112, 2, 0, 3), row(113, 3, 0, 1),
            row(start - 3, 0, 7, 0), row(start - 4, 1, 7, 3), row(start - 5, 2, 7, 3),
            row(start - 2, 3, 7, 1), row(start - 1, 4, 7, 3)]
    rows.sort(key=lambda item: item[0])
    core = Core(rows)
    core.add_ctu_start(50, 3, (0, 0))
    core.add_ctu_start(100, 0, (1, 0))
    core.add_ctu_start(start, 1, (2, 0))
    assert core.bitmaps_at(start - 1) == (0, (1 << 1) | (1 << 2))
    # the set from the row at S - 3 lands in slot 0, which is kept; slot 1 is cleared
    assert core.bitmaps_at(start) == (1 << 0, 0)
    # the row at S - 2 is classified with the new tags and kept, but its cell's row 0 came
    # before the start and was dropped, so the cell stays unset; the row at S - 1 is stale
    assert core.bitmaps_at(start + 2) == (1 << 0, 0)
    assert core.rows_dropped == 2


def test_cell_with_dropped_first_rows_stays_unset():
    # rows 0 to 4 come before the CTU with tag 0 starts and are dropped, rows 5 to 7 are kept
    rows = [row(93 + r, 0, r, 0) for r in range(8)]
    core = Core(rows)
    core.add_ctu_start(100, 0, (1, 1))
    assert core.bitmaps_at(120) == (0, 0)
    assert core.rows_dropped == 5


def test_core_reset_clears_row_marks():
    rows = [row(110, 7, 0, 3), row(111, 7, 1, 3), row(300, 7, 3, 3)] + [row(400 + r, 7, 4 + r, 3)
                                                                        for r in range(4)]
    core = Core(rows)
    core.add_ctu_start(100, 3, (1, 1))
    core.add_reset(200)
    core.add_ctu_start(350, 0, (1, 1))
    assert core.bitmaps_at(450) == (0, 0)
    # the row before the first CTU start, and the left rows after a start that kept no left slot
    assert core.rows_dropped == 5


def test_left_slot_kept_only_for_the_left_neighbour():
    rows = [row(110, 2, 0, 0), row(111, 2, 7, 0)]
    for position, kept in (((2, 1), True), ((3, 1), False), ((2, 2), False)):
        core = Core(rows)
        core.add_ctu_start(100, 0, (1, 1))
        core.add_ctu_start(200, 1, position)
        assert core.bitmaps_at(199) == (1 << 2, 0)
        assert core.bitmaps_at(201) == ((1 << 2) if kept else 0, 0), position


def test_repeated_tag_at_another_position_is_a_new_ctu():
    first = make_command(tag=0, bx=5, by=5, ctu_x=1, ctu_y=1)
    assert same_ctu(make_command(tag=0, bx=1, by=0, ctu_x=1, ctu_y=1), first)
    assert not same_ctu(make_command(tag=0, bx=1, by=0, ctu_x=5, ctu_y=1), first)
    assert not same_ctu(make_command(tag=0, bx=1, by=0, ctu_x=1, ctu_y=2), first)
    assert not same_ctu(make_command(tag=1, bx=1, by=0, ctu_x=1, ctu_y=1), first)
    rows = [row(110, 0, 0, 0), row(111, 0, 7, 0)]
    core = Core(rows)
    core.add_ctu_start(100, 0, (1, 1))
    core.add_ctu_start(200, 0, (5, 1))
    assert core.bitmaps_at(199) == (1, 0)
    assert core.bitmaps_at(201) == (0, 0)


def test_new_ctu_bit_starts_a_ctu_at_the_same_tag_and_position():
    first = make_command(tag=0, bx=5, by=5, ctu_x=1, ctu_y=1)
    assert not same_ctu(make_command(tag=0, bx=1, by=0, ctu_x=1, ctu_y=1, new_ctu=1), first)
    assert make_command(new_ctu=1).encode() == make_command().encode() | 1 << 53
    rows = [row(110, 0, 0, 0), row(111, 0, 7, 0)]
    core = Core(rows)
    core.add_ctu_start(100, 0, (1, 1))
    core.add_ctu_start(200, 0, (1, 1))
    assert core.bitmaps_at(199) == (1, 0)
    assert core.bitmaps_at(201) == (0, 0)


def test_left_rows_dropped_after_a_start_that_cleared_both_slots():
    # CTU 0 at ctu_x 5, then tag 1 at ctu_x 1, a core reset, or a CTU at ctu_x 0 after 63
    rows = [row(300, 7, 0, 0), row(301, 7, 7, 0)]
    for before, after, reset in (((5, 1), (1, 1), False), ((0, 1), (1, 1), True), ((63, 1), (0, 1), False)):
        core = Core(rows)
        core.add_ctu_start(100, 0, before)
        if reset:
            core.add_reset(150)
        core.add_ctu_start(200, 1, after)
        assert core.bitmaps_at(400) == (0, 0), before
        assert core.rows_dropped == 2, before
    core = Core(rows)
    core.add_ctu_start(100, 0, (0, 1))
    core.add_ctu_start(200, 1, (1, 1))
    assert core.bitmaps_at(400) == (1 << 7, 0)


def test_new_ctu_bit_keeps_no_left_slot_at_the_right_neighbour():
    # cell (0,2) of tag 0 before the tag 1 start at its right neighbour, a left row after it
    rows = [row(110, 2, 0, 0), row(111, 2, 7, 0), row(300, 3, 0, 0)]
    for new_ctu, kept in ((False, True), (True, False)):
        core = Core(rows)
        core.add_ctu_start(100, 0, (1, 1))
        core.add_ctu_start(200, 1, (2, 1), new_ctu=new_ctu)
        assert core.bitmaps_at(199) == (1 << 2, 0)
        assert core.bitmaps_at(400) == ((1 << 2) if kept else 0, 0), new_ctu
        assert core.left_valid == kept, new_ctu
        assert core.rows_dropped == (0 if kept else 1), new_ctu


def test_row_counts_from_three_cycles_after_acceptance():
    core = Core([row(140, 5, 8, 0), row(150, 5, 15, 0)])
    core.add_ctu_start(100, 0, (1, 0))
    assert core.bitmaps_at(151) == (0, 0)
    assert core.bitmaps_at(152) == (0, 0)
    assert core.bitmaps_at(153) == (1 << 13, 0)


def test_stale_row_dropped():
    data = int.from_bytes(bytes(range(1, 9)), "little")
    core = Core([row(90, 0, 0, 0, data), row(150, 1, 3, 2, data), row(151, 2, 3, 3, data),
                 row(152, 3, 3, 0, data)])
    core.add_ctu_start(50, 3, (0, 0))
    core.add_ctu_start(100, 0, (1, 0))
    assert list(core.reference(200, 0, 0, 8)) == [0] * 8           # before its CTU start
    assert list(core.reference(200, 3, 8, 8)) == [0] * 8           # tag 2 is stale
    assert list(core.reference(200, 3, 64 + 16, 8)) == list(range(1, 9))   # tag 3 is the left CTU
    assert list(core.reference(200, 3, 24, 8)) == list(range(1, 9))
    assert core.rows_dropped == 2


def test_reference_sees_rows_from_three_cycles_before():
    data = int.from_bytes(bytes([9] * 8), "little")
    core = Core([row(150, 2, 4, 0, data)])
    core.add_ctu_start(100, 0, (1, 0))
    assert list(core.reference(152, 4, 16, 8)) == [0] * 8
    assert list(core.reference(153, 4, 16, 8)) == [9] * 8


# ORIGINAL INTAKE

def beats(count, last_at=None, start=0, value=0):
    return [(start + n, value, int(n + 1 == last_at)) for n in range(count)]


def test_short_and_long_ctus_discarded():
    stream = beats(100, last_at=100, start=0, value=1)               # short
    stream += beats(300, last_at=300, start=200, value=2)            # long, to the next tlast
    stream += beats(256, last_at=256, start=600, value=3)            # whole
    whole, discarded = original_intake(stream)
    assert discarded == 2
    assert len(whole) == 1
    assert whole[0].last_cycle == 855
    assert int(whole[0].pixels[0, 0]) == 3


def test_long_ctu_swallows_beats_up_to_tlast():
    stream = beats(256, last_at=None, start=0, value=1) + beats(10, last_at=10, start=300, value=1)
    stream += beats(256, last_at=256, start=400, value=7)
    whole, discarded = original_intake(stream)
    assert discarded == 1
    assert [int(w.pixels[0, 0]) for w in whole] == [7]


# LOG BUILDING

def cfg_line(cycle, config):
    return f"EV {cycle} CFG " + " ".join(f"{r:08x}" for r in config.registers())


def ctu_pixels(seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 256, (64, 64), dtype=np.uint8)


def org_lines(pixels, start, stride=1):
    lines = []
    for n in range(256):
        y, j = divmod(n, 4)
        word = int.from_bytes(pixels[y, 16 * j:16 * j + 16].tobytes(), "little")
        lines.append((start + stride * n, f"ORG {word:032x} {int(n == 255)}"))
    return lines


def rec_line(cycle, wcol, row_number, tag, pixels=None):
    data = 0 if pixels is None else int.from_bytes(bytes(pixels), "little")
    return (cycle, f"REC {RowAddress(wcol, row_number, tag).encode():03x} {data:016x}")


def build_log(timed, end, config=None, reset_at=1, run_at=12):
    lines = [f"EV {reset_at} CORE_RESET", f"EV {run_at} CORE_RUN"]
    if config is not None:
        lines.append(cfg_line(run_at + 1, config))
    lines += [f"EV {cycle} {text}" for cycle, text in sorted(timed, key=lambda item: item[0])]
    lines.append(f"EV {end} END")
    return lines


def add_results(lines, lanes):
    """The log with RES lines at the cycles that the model assumes, and the replay."""
    outcome = replay(parse_log(lines), lanes, assume_results=True)
    resets = [int(text.split()[1]) for text in lines if text.split()[2] == "CORE_RESET"]
    timed = [(int(text.split()[1]), 0, text) for text in lines[:-1]]
    for block in outcome.blocks:
        if block.status != "done":
            continue
        later = [cycle for cycle in resets if cycle > block.start]
        if later and block.seen_cycle >= later[0]:
            continue
        timed.append((block.seen_cycle, 1, f"EV {block.seen_cycle} RES {block.expected:040x}"))
    timed.sort(key=lambda item: (item[0], item[1]))
    return [text for _, _, text in timed] + [lines[-1]], outcome


# HELD READS AND FIRST READS

def first_read_case(row7_cycle):
    # block (2, 2) with one row of candidates at dy = -16; group 0 lies in the left CTU
    # of CTU column 0 and is invalid, group 1 lane 0 is u = 0, v = 0 on cell (0, 0)
    config = make_config(win_x=-20, win_y=-16, win_w=8, win_h=1, rate_en=0)
    pixels = ctu_pixels(5)
    timed = org_lines(pixels, 20)
    timed.append((30, f"CMD {make_command(tag=0, bx=2, by=2, ctu_x=0).encode():016x}"))
    start = 275 + 2 + 9
    for r in range(7):
        timed.append(rec_line(start + r, 0, r, 0, pixels[16 + r, 16:24]))
    if row7_cycle is not None:
        timed.append(rec_line(row7_cycle, 0, 7, 0, pixels[16 + 7, 16:24]))
    return build_log(timed, 2000, config)


def test_held_read_shifts_first_read():
    free = replay(parse_log(first_read_case(None)), 4, assume_results=True).blocks[0]
    unshifted = free.first_reads[1]
    assert free.partitions[0].cost == COST_MAX

    # row 7 at F0 - 2 holds the read of F0, so the group starts at F0 + 1 and the row counts
    held = replay(parse_log(first_read_case(unshifted - 2)), 4, assume_results=True).blocks[0]
    assert held.first_reads[1] == unshifted + 1
    assert held.partitions[0] == Partition(-16, -16, 0)

    # row 7 at F0 - 1 leaves the first read at F0, two cycles after the row
    late = replay(parse_log(first_read_case(unshifted - 1)), 4, assume_results=True).blocks[0]
    assert late.first_reads[1] == unshifted
    assert late.partitions[0].cost == COST_MAX


def test_schedule_terms():
    pixels = ctu_pixels(1)
    timed = org_lines(pixels, 20)
    for k in range(4):
        timed.append((30 + k, f"CMD {make_command(tag=0, bx=k, by=0, ctu_x=1).encode():016x}"))
    # a row accepted in S_0 - 2 in bank 0 holds the first read of group 0 (banks 0, 1, 2)
    start = 275 + 11
    timed.append(rec_line(start - 2, 4, 0, 0))
    log, outcome = add_results(build_log(timed, 5000, make_config(win_x=-64)), 4)
    blocks = outcome.blocks
    assert [b.load for b in blocks[:2]] == [277, 287]
    assert blocks[0].start == start
    assert blocks[0].first_reads[0] == start + 1
    assert blocks[0].end == start + 1 + 368 - 1
    assert blocks[1].start == blocks[0].end + 1
    assert blocks[2].load == blocks[1].start + 1
    assert all(b.seen_cycle == b.end + 11 for b in blocks)
    assert compare(replay(parse_log(log), 4)) is None


def test_discarded_ctus_before_the_whole_one():
    pixels = ctu_pixels(2)
    timed = [(20 + n, f"ORG {'0' * 32} {int(n == 49)}") for n in range(50)]
    timed += [(100 + n, f"ORG {'0' * 32} 0") for n in range(260)]
    timed.append((360, f"ORG {'0' * 32} 1"))
    timed += org_lines(pixels, 400)
    timed.append((30, f"CMD {make_command(tag=0, bx=1, by=1, ctu_x=1).encode():016x}"))
    outcome = replay(parse_log(build_log(timed, 3000)), 4, assume_results=True)
    assert outcome.discarded == 2
    assert outcome.blocks[0].load == 655 + 2


# REPLAY OF GENERATED TRAFFIC

Z_ORDER = [(sum(((i >> (2 * b)) & 1) << b for b in range(3)),
            sum(((i >> (2 * b + 1)) & 1) << b for b in range(3))) for i in range(64)]


def screen_ctu(rng):
    tiles = [rng.integers(0, 256, (8, 8), dtype=np.uint8) for _ in range(6)]
    ctu = np.zeros((64, 64), dtype=np.uint8)
    for by in range(8):
        for bx in range(8):
            ctu[8 * by:8 * by + 8, 8 * bx:8 * bx + 8] = tiles[rng.integers(0, 6)]
    return ctu + rng.integers(0, 3, (64, 64), dtype=np.uint8)


def traffic(ctus, blocks, seed=1, start=400, cadence=500, tag_base=0):
    """Commands at a fixed cadence, each block reconstructed after its search."""
    rng = np.random.default_rng(seed)
    pictures = [screen_ctu(rng) for _ in range(ctus)]
    timed = []
    org_cycle = start - 380
    for m, picture in enumerate(pictures):
        if m >= 2:
            org_cycle = max(org_cycle, start + cadence * blocks * (m - 1) + 20)
        timed += org_lines(picture, org_cycle)
        org_cycle += 256
    for m in range(ctus):
        tag = (tag_base + m) % 4
        for k in range(blocks):
            bx, by = Z_ORDER[k]
            accepted = start + cadence * (m * blocks + k)
            command = make_command(tag=tag, bx=bx, by=by, ctu_x=m, ctu_y=0,
                                   pred_x=int(rng.integers(-20, 4)), pred_y=int(rng.integers(-8, 4)),
                                   lam=int(rng.integers(0, 64)))
            timed.append((accepted, f"CMD {command.encode():016x}"))
            for r in range(8):
                timed.append(rec_line(accepted + 411 + 15 * r, bx, 8 * by + r, tag,
                                      pictures[m][8 * by + r, 8 * bx:8 * bx + 8]))
    return timed, start + cadence * ctus * blocks + 2000


def run_cli(path, lanes):
    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    return subprocess.run([sys.executable, "-m", "ibc_model", "replay", str(path), "--lanes", str(lanes)],
                          capture_output=True, text=True, env=env, timeout=120)


def test_replay_speed_four_ctus():
    timed, end = traffic(4, 64)
    lines = build_log(timed, end)
    began = time.monotonic()
    log, outcome = add_results(lines, 4)
    elapsed = time.monotonic() - began
    done = [b for b in outcome.blocks if b.status == "done"]
    assert len(done) == 256
    assert elapsed < 30
    # the left CTU and the reconstructed part of the current one give exact copies
    assert sum(b.partitions[0].cost < 0x100 for b in done) > 128


@pytest.mark.parametrize("lanes", [4, 6])
def test_cli_pass_and_mismatch(tmp_path, lanes):
    timed, end = traffic(2, 8, seed=lanes, cadence=560)
    log, _ = add_results(build_log(timed, end), lanes)
    good = tmp_path / "good.log"
    good.write_text("\n".join(["# bench banner", *log]) + "\n")
    run = run_cli(good, lanes)
    assert run.returncode == 0, run.stdout + run.stderr
    assert run.stdout.strip().splitlines()[-1] == "MODEL PASS blocks=16 loads=0"

    # one cost bit of partition 2 of the fourth result
    results = [i for i, text in enumerate(log) if " RES " in text]
    cycle, _, data = log[results[3]].split()[1:]
    word = int(data, 16) ^ (1 << (64 + 16))
    bad_log = list(log)
    bad_log[results[3]] = f"EV {cycle} RES {word:040x}"
    bad = tmp_path / "bad.log"
    bad.write_text("\n".join(bad_log) + "\n")
    run = run_cli(bad, lanes)
    assert run.returncode != 0
    assert "block 3 of segment 0" in run.stdout
    assert "partition 2 (8x4 bottom)" in run.stdout


def test_core_reset_drops_blocks_in_flight(tmp_path):
    first, first_end = traffic(1, 4, seed=3)
    reset = 400 + 500 * 2 + 200                  # during the search of block 2
    first = [item for item in first if item[0] < reset]
    second, end = traffic(1, 4, seed=4, start=reset + 400, tag_base=2)
    lines = ["EV 1 CORE_RESET", "EV 12 CORE_RUN"]
    lines += [f"EV {c} {t}" for c, t in sorted(first)]
    lines += [f"EV {reset} CORE_RESET", f"EV {reset + 10} CORE_RUN"]
    lines += [f"EV {c} {t}" for c, t in sorted(second)] + [f"EV {end} END"]
    log, _ = add_results(lines, 4)
    path = tmp_path / "reset.log"
    path.write_text("\n".join(log) + "\n")
    passed, message, result = replay_file(path, 4)
    assert passed, message
    assert message == "MODEL PASS blocks=6 loads=0"
    assert [b.status for b in result.blocks if b.segment == 0] == ["done", "done", "dropped"]


@pytest.mark.parametrize("new_ctu", [0, 1])
def test_replay_new_ctu_bit_at_the_right_neighbour(new_ctu):
    # CTU 0 at ctu_x 5, its cell (0,7) at 50, then tag 1 at ctu_x 6; the one candidate (-8,0)
    # of block (0,0) lies on that cell
    config = make_config(rate_en=0, win_x=-8, win_y=0, win_w=1, win_h=1)
    timed = org_lines(np.zeros((64, 64), dtype=np.uint8), 20)
    timed.append((30, f"CMD {make_command(tag=0, bx=5, by=5, ctu_x=5, ctu_y=1).encode():016x}"))
    timed += [rec_line(400 + r, 7, r, 0, [50] * 8) for r in range(8)]
    timed += org_lines(np.full((64, 64), 200, dtype=np.uint8), 300)
    command = make_command(tag=1, ctu_x=6, ctu_y=1, new_ctu=new_ctu)
    timed.append((412, f"CMD {command.encode():016x}"))
    blocks = replay(parse_log(build_log(timed, 3000, config)), 4, assume_results=True).blocks
    assert blocks[1].start > 412
    if new_ctu:
        assert blocks[1].partitions == (Partition(0, 0, COST_MAX),) * 5
    else:
        assert blocks[1].partitions == (Partition(-8, 0, 9600),) + (Partition(-8, 0, 4800),) * 4


# LOG CHECKS

@pytest.mark.parametrize("name, text", [
    ("no_end.log", "has no END"),
    ("bad_event.log", "unparsed event"),
    ("bad_width.log", "bad fields"),
    ("unexpected_result.log", "has no expected block"),
    ("missing_result.log", "no result seen"),
    ("no_blocks.log", "no result to compare"),
])
def test_log_failures(name, text):
    run = run_cli(CASES / name, 4)
    assert run.returncode != 0
    assert run.stdout.startswith("MODEL FAIL")
    assert text in run.stdout


def test_late_result_holds_the_start_two_blocks_later():
    pixels = ctu_pixels(6)
    timed = org_lines(pixels, 20)
    for k in range(3):
        timed.append((30 + k, f"CMD {make_command(tag=0, bx=k, by=0, ctu_x=1).encode():016x}"))
    first = replay(parse_log(build_log(timed, 5000)), 4, assume_results=True).blocks
    late = first[1].end + 200
    timed += [(late, f"RES {first[0].expected:040x}"), (late + 1, f"RES {first[1].expected:040x}")]
    blocks = replay(parse_log(build_log(timed, 5000)), 4, assume_results=True).blocks
    assert blocks[2].start == late + 2
    assert blocks[2].load == blocks[1].start + 1


def test_ctu_start_takes_the_last_cfg_up_to_its_cycle():
    pixels = ctu_pixels(7)
    timed = org_lines(pixels, 20)
    timed.append((30, f"CMD {make_command(tag=0, bx=4, by=4, ctu_x=1).encode():016x}"))
    start = 275 + 11
    timed.append((start, cfg_line(start, make_config(win_w=8))[len(f"EV {start} "):]))
    timed.append((start + 1, cfg_line(start + 1, make_config(win_w=16))[len(f"EV {start + 1} "):]))
    block = replay(parse_log(build_log(timed, 5000)), 4, assume_results=True).blocks[0]
    assert block.start == start
    assert block.config.win_w == 8
    assert len(block.first_reads) == 2


# STAT_LOAD FIGURES

SMALL_WINDOW = make_config(win_x=-20, win_y=-16, win_w=8, win_h=1, rate_en=0)   # 2 groups of 8 reads
LARGEST_WINDOW = make_config(win_x=-128, win_y=-64, win_w=128, win_h=64, rate_en=0)


def load_traffic(ctus, origin=20, first_x=0):
    """Originals and commands of CTUs given as (tag, blocks), all sent ahead of the search."""
    timed = []
    count = 0
    for m, (tag, blocks) in enumerate(ctus):
        timed += org_lines(ctu_pixels(10 + m), origin + 256 * m)
        for k in range(blocks):
            bx, by = Z_ORDER[k]
            command = make_command(tag=tag, bx=bx, by=by, ctu_x=first_x + m)
            timed.append((origin + 10 + count, f"CMD {command.encode():016x}"))
            count += 1
    return timed


def figures(outcome):
    return [(start.segment, start.ctu, start.busy, start.held) for start in outcome.starts]


def with_loads(log, reads):
    """The log with a LOAD line for each (cycle, value)."""
    timed = [(int(text.split()[1]), 0, text) for text in log[:-1]]
    timed += [(cycle, 1, f"EV {cycle} LOAD {value:08x}") for cycle, value in reads]
    timed.sort(key=lambda item: item[:2])
    return [text for _, _, text in timed] + [log[-1]]


def test_load_one_block_ctus():
    log, outcome = add_results(build_log(load_traffic([(0, 1), (1, 1), (2, 1)]), 3000, SMALL_WINDOW), 4)
    blocks = outcome.blocks
    assert (blocks[0].start, blocks[0].end, blocks[0].reads) == (286, 301, 16)
    assert figures(outcome) == [(0, 0, 0, 0), (0, 1, 16, 0), (0, 2, 16, 0)]

    # the wait for CTU 1's original between E_0 and S_1 is not busy
    _, second, third = outcome.starts
    assert second.cycle == 542 and second.cycle > blocks[0].end + 1
    trace = outcome.load
    assert trace.value(second.cycle - 1) == 0
    assert trace.value(second.cycle) == 16
    assert trace.value(third.cycle) == 16
    assert trace.value(2999) == 16


def test_load_held_cycles():
    timed = load_traffic([(0, 1), (1, 1)])
    command = make_command(tag=0, bx=0, by=0, ctu_x=0)
    banks = [needed_banks(command, SMALL_WINDOW, 4, group) for group in range(2)]
    # five stale rows hold the first five cycles from S = 286, one more holds group 1's first read
    for cycle in range(284, 289):
        timed.append(rec_line(cycle, min(banks[0]), 0, 2))
    timed.append(rec_line(297, min(banks[1]), 0, 2))
    log, outcome = add_results(build_log(timed, 3000, SMALL_WINDOW), 4)
    block = outcome.blocks[0]
    assert block.first_reads == [291, 300]
    assert (block.start, block.end) == (286, 307)
    assert figures(outcome)[1] == (0, 1, 22, 6)
    assert outcome.load.value(3000) == 6 << 16 | 22


def test_load_figures_stop_at_0xffff():
    def block(busy, held):
        return Block(0, 0, None, 0, True, 0, start=1000, end=1000 + busy - 1, reads=busy - held)

    assert load_figures([block(0xFFFF, 0)]) == (0xFFFF, 0)
    assert load_figures([block(0x8000, 0x10), block(0x7FFF, 0x20)]) == (0xFFFF, 0x30)
    assert load_figures([block(0x8000, 0), block(0x8000, 0)]) == (0xFFFF, 0)
    assert load_figures([block(0xFFFE, 0xFFFD)]) == (0xFFFE, 0xFFFD)
    assert load_figures([block(0x10000, 0xFFFF), block(5, 1)]) == (0xFFFF, 0xFFFF)


def test_load_busy_saturates_at_largest_window():
    log, outcome = add_results(build_log(load_traffic([(0, 29), (1, 1)]), 80000, LARGEST_WINDOW), 4)
    blocks = outcome.blocks
    assert all(b.status == "done" for b in blocks)
    assert blocks[0].reads == 2272
    assert sum(b.busy_cycles for b in blocks[:29]) == 29 * 2272
    assert figures(outcome) == [(0, 0, 0, 0), (0, 1, 0xFFFF, 0)]
    assert outcome.load.value(79999) == 0x0000FFFF


def test_load_held_saturates_with_rows_on_every_cycle():
    timed = load_traffic([(0, 1), (1, 1)])
    bank = min(needed_banks(make_command(tag=0), SMALL_WINDOW, 4, 0))
    # 70,000 stale rows in a row hold the first read of block 0 in every cycle
    rows = 70000
    timed += [rec_line(284 + n, bank, n % 64, 2) for n in range(rows)]
    log, outcome = add_results(build_log(timed, 80000, SMALL_WINDOW), 4)
    block = outcome.blocks[0]
    assert (block.busy_cycles, block.held_cycles) == (rows + 16, rows)
    assert figures(outcome)[1] == (0, 1, 0xFFFF, 0xFFFF)
    assert outcome.load.value(79999) == 0xFFFFFFFF


def test_load_ctu_start_right_after_last_read():
    # originals arrive long before the reads end, so each CTU starts at S = E + 1
    log, outcome = add_results(build_log(load_traffic([(0, 20), (1, 21), (2, 1)]), 5000, SMALL_WINDOW), 4)
    blocks = outcome.blocks
    starts = outcome.starts
    assert starts[1].cycle == blocks[19].end + 1
    assert starts[2].cycle == blocks[40].end + 1
    assert figures(outcome) == [(0, 0, 0, 0), (0, 1, 320, 0), (0, 2, 336, 0)]

    # cycle E of the last block counts with the CTU that ends
    trace = outcome.load
    assert trace.value(starts[2].cycle - 1) == 320
    assert trace.value(starts[2].cycle) == 336


def test_load_tag_jump():
    # tag 0 to 2 jumps, 2 to 3 follows, and both take the figures
    log, outcome = add_results(build_log(load_traffic([(0, 1), (2, 2), (3, 1)]), 3000, SMALL_WINDOW), 4)
    assert [b.new_ctu for b in outcome.blocks] == [True, True, False, True]
    assert figures(outcome) == [(0, 0, 0, 0), (0, 1, 16, 0), (0, 2, 32, 0)]


def reset_case(reset=565, run=575):
    """CTU 1 is cut by a core reset during its second block, then three CTUs follow."""
    before = load_traffic([(0, 1), (1, 3)])
    after = load_traffic([(2, 1), (3, 1), (0, 1)], origin=run + 20, first_x=2)
    lines = ["EV 1 CORE_RESET", "EV 12 CORE_RUN", cfg_line(13, SMALL_WINDOW)]
    lines += [f"EV {c} {t}" for c, t in sorted(before, key=lambda item: item[0])]
    lines += [f"EV {reset} CORE_RESET", f"EV {run} CORE_RUN"]
    lines += [f"EV {c} {t}" for c, t in sorted(after, key=lambda item: item[0])]
    lines.append("EV 4000 END")
    return add_results(lines, 4)


def test_load_core_reset_in_mid_ctu():
    log, outcome = reset_case()
    cut = [b for b in outcome.blocks if b.segment == 0 and b.ctu == 1]
    assert [b.start for b in cut] == [542, 558, None]
    assert cut[1].end is None
    assert figures(outcome) == [(0, 0, 0, 0), (0, 1, 16, 0),
                                (1, 0, 0, 0), (1, 1, 16, 0), (1, 2, 16, 0)]
    trace = outcome.load
    assert trace.value(564) == 16
    assert trace.value(565) == 0
    assert trace.last_change(600) == 575


def test_load_first_ctu_after_reset():
    log, outcome = reset_case()
    first, second = [s for s in outcome.starts if s.segment == 1][:2]
    trace = outcome.load
    # nothing of the cut CTU shows, up to and including the first start
    assert trace.value(first.cycle) == 0
    assert trace.value(second.cycle - 1) == 0
    assert trace.value(second.cycle) == 16

    good = with_loads(log, [(first.cycle + 60, 0), (second.cycle + 48, 16)])
    assert compare(replay(parse_log(good), 4)) is None
    cut = with_loads(log, [(first.cycle + 60, 32)])
    problem = compare(replay(parse_log(cut), 4))
    assert "expected busy 0 held 0" in problem
    assert "no complete CTU since the last core reset" in problem


# STAT_LOAD READS IN THE LOG

def test_load_line_fields():
    lines = ["EV 1 CORE_RESET", "EV 5 LOAD 0003002a", "EV 12 CORE_RUN", "EV 40 END"]
    events = parse_log(lines)
    assert (events[1].kind, events[1].values) == ("LOAD", (0x0003002A,))
    assert replay(events, 4).loads[0].value == 0x0003002A
    with pytest.raises(LogError, match="bad fields for LOAD"):
        parse_log(["EV 1 CORE_RESET", "EV 5 LOAD 3002a", "EV 40 END"])
    with pytest.raises(LogError, match="bad fields for LOAD"):
        parse_log(["EV 1 CORE_RESET", "EV 5 LOAD", "EV 40 END"])


def one_block_log():
    return add_results(build_log(load_traffic([(0, 1), (1, 1), (2, 1)]), 3000, SMALL_WINDOW), 4)


def test_load_read_checked_against_the_model():
    log, outcome = one_block_log()
    start = outcome.starts[1].cycle
    good = with_loads(log, [(200, 0), (start + LOAD_SETTLE, 16), (2990, 16)])
    result = replay(parse_log(good), 4)
    assert compare(result) is None
    assert len(result.loads) == 3

    changed = with_loads(log, [(start + LOAD_SETTLE, 17)])
    problem = compare(replay(parse_log(changed), 4))
    assert problem.startswith(f"STAT_LOAD read in cycle {start + LOAD_SETTLE}")
    assert "returned busy 17 held 0 (00000011), expected busy 16 held 0 (00000010)" in problem
    assert f"figures of CTU 0 of segment 0, taken in cycle {start}" in problem

    held = with_loads(log, [(start + LOAD_SETTLE, 1 << 16 | 16)])
    assert "returned busy 16 held 1" in compare(replay(parse_log(held), 4))


def test_load_read_must_be_fixed():
    log, outcome = one_block_log()
    start = outcome.starts[1].cycle
    for cycle, value in [(start + LOAD_SETTLE - 1, 16), (start + LOAD_SETTLE - 1, 0), (start, 16)]:
        problem = compare(replay(parse_log(with_loads(log, [(cycle, value)])), 4))
        assert problem is not None and "is not fixed" in problem, (cycle, value)
        assert f"in cycle {start}, less than 48 cycles before" in problem

    # reset spans count as changes up to the first cycle out of reset
    for cycle in (5, 12, 12 + LOAD_SETTLE - 1):
        problem = compare(replay(parse_log(with_loads(log, [(cycle, 0)])), 4))
        assert problem is not None and "is not fixed" in problem, cycle
    assert compare(replay(parse_log(with_loads(log, [(12 + LOAD_SETTLE, 0)])), 4)) is None


def test_load_read_after_core_reset_not_fixed():
    log, outcome = reset_case()
    for cycle in (565, 570, 575 + LOAD_SETTLE - 1):
        problem = compare(replay(parse_log(with_loads(log, [(cycle, 0)])), 4))
        assert problem is not None and "is not fixed" in problem, cycle
    assert compare(replay(parse_log(with_loads(log, [(575 + LOAD_SETTLE, 0)])), 4)) is None


def test_load_read_before_the_first_reset_fails():
    log, _ = one_block_log()
    early = ["EV 0 LOAD 00000000"] + log
    problem = compare(replay(parse_log(early), 4))
    assert "comes before the first core reset of the log" in problem
    no_reset = [text for text in with_loads(log, [(200, 0)]) if "CORE_" not in text]
    problem = compare(replay(parse_log(no_reset), 4))
    assert "comes before the first core reset of the log" in problem


def test_cli_load_lines(tmp_path):
    log, outcome = one_block_log()
    start = outcome.starts[2].cycle
    path = tmp_path / "load.log"
    path.write_text("\n".join(with_loads(log, [(start + 100, 16)])) + "\n")
    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    run = subprocess.run([sys.executable, "-m", "ibc_model", "replay", str(path), "--lanes", "4",
                          "--schedule"], capture_output=True, text=True, env=env, timeout=120)
    assert run.returncode == 0, run.stdout + run.stderr
    lines = run.stdout.strip().splitlines()
    assert lines[-1] == "MODEL PASS blocks=3 loads=1"
    assert f"CTU 2 of segment 0 starts in cycle {start}: STAT_LOAD busy 16 held 0 (00000010)" in lines

    path.write_text("\n".join(with_loads(log, [(start + 100, 15)])) + "\n")
    run = run_cli(path, 4)
    assert run.returncode != 0
    assert run.stdout.startswith("MODEL FAIL STAT_LOAD read in cycle")
