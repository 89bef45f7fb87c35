import numpy as np

VALID = 0
RULE_REGION = 1
RULE_PICTURE = 2
RULE_LEFT = 3
RULE_WAVEFRONT = 4
RULE_OVERLAP = 5
RULE_WINDOW = 6
RULE_RECONSTRUCTED = 7

RULE_NAMES = {
    VALID: "valid",
    RULE_REGION: "reference region",
    RULE_PICTURE: "picture",
    RULE_LEFT: "left CTU allowed",
    RULE_WAVEFRONT: "wavefront",
    RULE_OVERLAP: "overlap with the current block",
    RULE_WINDOW: "column in the window",
    RULE_RECONSTRUCTED: "reconstructed",
}


def touched_cells(u, v):
    columns = sorted({u // 8, (u + 7) // 8})
    rows = sorted({v // 8, (v + 7) // 8})
    return [(row, column) for row in rows for column in columns]


def cell_is_set(row, column, left_bitmap, current_bitmap):
    if column < 0:
        return (left_bitmap >> (8 * row + column + 8)) & 1
    return (current_bitmap >> (8 * row + column)) & 1


def candidate_rule(command, config, column, dy, left_bitmap, current_bitmap):
    """First rule that the candidate at window column `column` and row dy fails, or 0."""
    dx = config.win_x + column
    u = 8 * command.bx + dx
    v = 8 * command.by + dy

    if not (-64 <= u and u + 7 <= 63 and 0 <= v and v + 7 <= 63):
        return RULE_REGION
    if not (64 * command.ctu_x + u >= 0
            and 64 * command.ctu_x + u + 7 < config.pic_w
            and 64 * command.ctu_y + v + 7 < config.pic_h):
        return RULE_PICTURE
    if u < 0:
        tile_start = (config.tile_col >> command.ctu_x) & 1
        if not config.left_en or command.new_slice or tile_start:
            return RULE_LEFT
    if not u + 7 <= command.wf_lim:
        return RULE_WAVEFRONT
    if abs(dx) < 8 and abs(dy) < 8:
        return RULE_OVERLAP
    if not column < config.win_w:
        return RULE_WINDOW
    for row, cell_column in touched_cells(u, v):
        if not cell_is_set(row, cell_column, left_bitmap, current_bitmap):
            return RULE_RECONSTRUCTED
    return VALID


def candidate_valid(command, config, column, dy, left_bitmap, current_bitmap):
    return candidate_rule(command, config, column, dy, left_bitmap, current_bitmap) == VALID


def static_mask(command, config, columns, dys):
    """Rules 1 to 6 over a grid, shape (len(dys), len(columns)); also returns u and v."""
    columns = np.asarray(columns, dtype=np.int64)[None, :]
    dys = np.asarray(dys, dtype=np.int64)[:, None]
    dx = config.win_x + columns
    u = 8 * command.bx + dx
    v = 8 * command.by + dys
    u, v = np.broadcast_arrays(u, v)
    dx, dy = np.broadcast_arrays(dx, dys)

    ok = (-64 <= u) & (u + 7 <= 63) & (0 <= v) & (v + 7 <= 63)
    ok &= ((64 * command.ctu_x + u >= 0)
           & (64 * command.ctu_x + u + 7 < config.pic_w)
           & (64 * command.ctu_y + v + 7 < config.pic_h))
    tile_start = (config.tile_col >> command.ctu_x) & 1
    if not config.left_en or command.new_slice or tile_start:
        ok &= u >= 0
    ok &= u + 7 <= command.wf_lim
    ok &= ~((np.abs(dx) < 8) & (np.abs(dy) < 8))
    ok &= columns < config.win_w
    return ok, u, v


def bitmap_cells(left_bitmap, current_bitmap):
    """Cell grid indexed [cell row, cell column + 8] for cell columns -8 to 7."""
    grid = np.zeros((8, 16), dtype=bool)
    for row in range(8):
        for column in range(8):
            grid[row, column] = (left_bitmap >> (8 * row + column)) & 1
            grid[row, column + 8] = (current_bitmap >> (8 * row + column)) & 1
    return grid


def reconstructed_mask(ok, u, v, grid):
    """Rule 7 where rules 1 to 6 pass; rule 7 is only defined inside the region."""
    uc = np.where(ok, u, 0)
    vc = np.where(ok, v, 0)
    left = np.floor_divide(uc, 8) + 8
    right = np.floor_divide(uc + 7, 8) + 8
    top = np.floor_divide(vc, 8)
    bottom = np.floor_divide(vc + 7, 8)
    set_all = grid[top, left] & grid[top, right] & grid[bottom, left] & grid[bottom, right]
    return ok & set_all
