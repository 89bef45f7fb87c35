from dataclasses import dataclass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# SEARCH COMMAND

@dataclass(frozen=True)
class Command:
    tag: int
    bx: int
    by: int
    ctu_x: int
    ctu_y: int
    pred_x: int
    pred_y: int
    lam: int          # unsigned Q4.4
    wf_lim: int
    new_slice: int
    new_ctu: int = 0
    raw: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            tag=field(word, 0, 2),
            bx=field(word, 2, 3),
            by=field(word, 5, 3),
            ctu_x=field(word, 8, 6),
            ctu_y=field(word, 14, 6),
            pred_x=signed(field(word, 20, 8), 8),
            pred_y=signed(field(word, 28, 8), 8),
            lam=field(word, 36, 8),
            wf_lim=signed(field(word, 44, 8), 8),
            new_slice=field(word, 52, 1),
            new_ctu=field(word, 53, 1),
            raw=word,
        )

    def encode(self):
        return (
            (self.tag & 3)
            | (self.bx & 7) << 2
            | (self.by & 7) << 5
            | (self.ctu_x & 63) << 8
            | (self.ctu_y & 63) << 14
            | (self.pred_x & 255) << 20
            | (self.pred_y & 255) << 28
            | (self.lam & 255) << 36
            | (self.wf_lim & 255) << 44
            | (self.new_slice & 1) << 52
            | (self.new_ctu & 1) << 53
        )


def make_command(tag=0, bx=0, by=0, ctu_x=0, ctu_y=0, pred_x=0, pred_y=0,
                 lam=0, wf_lim=127, new_slice=0, new_ctu=0):
    command = Command(tag, bx, by, ctu_x, ctu_y, pred_x, pred_y, lam, wf_lim,
                      new_slice, new_ctu)
    return Command.decode(command.encode())


# RECONSTRUCTED ROW ADDRESS

@dataclass(frozen=True)
class RowAddress:
    wcol: int
    row: int
    tag: int

    @classmethod
    def decode(cls, addr):
        return cls(wcol=field(addr, 0, 3), row=field(addr, 3, 6),
                   tag=field(addr, 9, 2))

    def encode(self):
        return (self.wcol & 7) | (self.row & 63) << 3 | (self.tag & 3) << 9


# REGISTERS

REG_MODE = 0x04
REG_WIN_POS = 0x08
REG_WIN_SIZE = 0x0C
REG_PIC_SIZE = 0x10
REG_TILE_COL0 = 0x14
REG_TILE_COL1 = 0x18

DEFAULT_REGISTERS = (0x00000003, 0x0000F8C0, 0x00000F3F, 0x04380780,
                     0x00000000, 0x00000000)


@dataclass(frozen=True)
class Config:
    rate_en: int
    left_en: int
    win_x: int
    win_y: int
    win_w: int
    win_h: int
    pic_w: int
    pic_h: int
    tile_col: int     # 64 bits, bit c for CTU column c

    @classmethod
    def from_registers(cls, mode, win_pos, win_size, pic_size, tile0, tile1):
        return cls(
            rate_en=field(mode, 0, 1),
            left_en=field(mode, 1, 1),
            win_x=signed(field(win_pos, 0, 8), 8),
            win_y=signed(field(win_pos, 8, 8), 8),
            win_w=field(win_size, 0, 7) + 1,
            win_h=field(win_size, 8, 6) + 1,
            pic_w=field(pic_size, 0, 13),
            pic_h=field(pic_size, 16, 13),
            tile_col=(tile0 & 0xFFFFFFFF) | (tile1 & 0xFFFFFFFF) << 32,
        )

    def registers(self):
        return (
            (self.rate_en & 1) | (self.left_en & 1) << 1,
            (self.win_x & 255) | (self.win_y & 255) << 8,
            ((self.win_w - 1) & 127) | ((self.win_h - 1) & 63) << 8,
            (self.pic_w & 0x1FFF) | (self.pic_h & 0x1FFF) << 16,
            self.tile_col & 0xFFFFFFFF,
            (self.tile_col >> 32) & 0xFFFFFFFF,
        )


DEFAULT_CONFIG = Config.from_registers(*DEFAULT_REGISTERS)


def make_config(**changes):
    values = dict(DEFAULT_CONFIG.__dict__)
    values.update(changes)
    return Config.from_registers(*Config(**values).registers())


# RESULT WORD

PARTITION_NAMES = ("8x8", "8x4 top", "8x4 bottom", "4x8 left", "4x8 right")


@dataclass(frozen=True)
class Partition:
    dx: int
    dy: int
    cost: int

    def __str__(self):
        return f"bv ({self.dx},{self.dy}) cost 0x{self.cost:04x}"


def encode_result(partitions):
    word = 0
    for index, part in enumerate(partitions):
        entry = (part.dx & 255) | (part.dy & 255) << 8 | (part.cost & 0xFFFF) << 16
        word |= entry << (32 * index)
    return word


def decode_result(word):
    parts = []
    for index in range(5):
        entry = field(word, 32 * index, 32)
        parts.append(Partition(signed(entry, 8), signed(entry >> 8, 8),
                               entry >> 16))
    return tuple(parts)
