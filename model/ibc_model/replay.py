import re
from bisect import bisect_right
from collections import deque
from dataclasses import dataclass, field as dataclass_field

import numpy as np

from .fields import (DEFAULT_REGISTERS, PARTITION_NAMES, Command, Config,
                     RowAddress, decode_result)
from .search import (group_count, needed_banks, reads_per_group, search_block)


class LogError(Exception):
    pass


# EVENT LOG

@dataclass
class Event:
    cycle: int
    kind: str
    values: tuple
    line: int


_HEX = {
    "CORE_RESET": (),
    "CORE_RUN": (),
    "END": (),
    "CFG": (8, 8, 8, 8, 8, 8),
    "CMD": (16,),
    "ORG": (32, 1),
    "REC": (3, 16),
    "RES": (40,),
    "LOAD": (8,),
}
_EVENT = re.compile(r"EV (\d+) ([A-Z_]+)((?: [0-9a-f]+)*)$")


def parse_line(text, number):
    match = _EVENT.match(text)
    if not match or match.group(2) not in _HEX:
        raise LogError(f"line {number}: unparsed event: {text!r}")
    cycle = int(match.group(1))
    kind = match.group(2)
    widths = _HEX[kind]
    words = match.group(3).split()
    if len(words) != len(widths) or any(len(w) != n for w, n in zip(words, widths)):
        raise LogError(f"line {number}: bad fields for {kind}: {text!r}")
    values = tuple(int(w, 16) for w in words)
    if kind == "ORG" and values[1] > 1:
        raise LogError(f"line {number}: ORG last must be 0 or 1: {text!r}")
    return Event(cycle, kind, values, number)


def parse_log(lines):
    events = []
    last_cycle = 0
    for number, text in enumerate(lines, 1):
        text = text.rstrip("\r\n")
        if not text.startswith("EV "):
            continue
        event = parse_line(text.rstrip(), number)
        if events and events[-1].kind == "END":
            raise LogError(f"line {number}: event after END")
        if event.cycle < last_cycle:
            raise LogError(f"line {number}: cycle {event.cycle} is before cycle {last_cycle}")
        last_cycle = event.cycle
        events.append(event)
    if not events or events[-1].kind != "END":
        raise LogError("log has no END event")
    return events


# RUN SEGMENTS BETWEEN CORE RESETS

@dataclass
class Segment:
    index: int
    start: int
    resets: list = dataclass_field(default_factory=list)    # core resets ahead of the segment
    end: int = 0
    ended_by_reset: bool = False
    commands: list = dataclass_field(default_factory=list)
    beats: list = dataclass_field(default_factory=list)
    results: list = dataclass_field(default_factory=list)


@dataclass
class LoadRead:
    cycle: int
    value: int
    line: int


def split_segments(events):
    segments = [Segment(0, 0)]
    rows = []
    configs = []
    loads = []
    reset_spans = []
    in_reset = False
    for event in events:
        segment = segments[-1]
        if event.kind == "CORE_RESET":
            if in_reset:
                continue
            reset_spans.append([event.cycle, None])
            if segment.commands or segment.beats or segment.results:
                segment.end = event.cycle
                segment.ended_by_reset = True
                segments.append(Segment(len(segments), event.cycle, [event.cycle]))
            else:
                segment.start = event.cycle
                segment.resets.append(event.cycle)
            in_reset = True
        elif event.kind == "CORE_RUN":
            if not in_reset and (segment.commands or segment.beats or segment.results):
                raise LogError(f"line {event.line}: CORE_RUN without CORE_RESET")
            if in_reset:
                reset_spans[-1][1] = event.cycle
            in_reset = False
            segment.start = event.cycle
        elif event.kind == "END":
            segment.end = event.cycle
            if in_reset:
                reset_spans[-1][1] = event.cycle
        elif event.kind == "CFG":
            configs.append((event.cycle, Config.from_registers(*event.values)))
        elif event.kind == "LOAD":
            loads.append(LoadRead(event.cycle, event.values[0], event.line))
        elif in_reset:
            raise LogError(f"line {event.line}: {event.kind} transfer while the core is in reset")
        elif event.kind == "CMD":
            segment.commands.append((event.cycle, event.values[0]))
        elif event.kind == "ORG":
            segment.beats.append((event.cycle, event.values[0], event.values[1]))
        elif event.kind == "REC":
            if rows and rows[-1][0] == event.cycle:
                raise LogError(f"line {event.line}: two rows in cycle {event.cycle}")
            rows.append((event.cycle, RowAddress.decode(event.values[0]), event.values[1]))
        elif event.kind == "RES":
            segment.results.append((event.cycle, event.values[0]))
    return segments, rows, configs, loads, [tuple(span) for span in reset_spans]


# ORIGINAL INTAKE

@dataclass
class WholeCtu:
    last_cycle: int
    pixels: np.ndarray


def original_intake(beats):
    """Whole CTUs in arrival order and the number of discarded CTUs."""
    whole = []
    discarded = 0
    count = 0
    long_ctu = False
    data = []
    for cycle, word, last in beats:
        if long_ctu:
            if last:
                long_ctu = False
            continue
        count += 1
        data.append(word)
        if last and count < 256:
            discarded += 1
        elif count == 256 and last:
            raw = b"".join(w.to_bytes(16, "little") for w in data)
            whole.append(WholeCtu(cycle, np.frombuffer(raw, dtype=np.uint8).reshape(64, 64).copy()))
        elif count == 256:
            discarded += 1
            long_ctu = True
        else:
            continue
        count = 0
        data = []
    return whole, discarded


# RECONSTRUCTION SIDE

class Core:
    """Reconstruction memory, bitmaps and tags, advanced in cycle order.

    Work items are keyed (cycle, phase): a CTU start or a core reset takes effect
    in its cycle at phase 0, a row is classified and written at phase 1 of cycle
    t + 2. State after every key below (c, 0) is what a read in cycle c sees, and
    state after every key below (c, 1) is the bitmaps as they stand in cycle c.
    """

    def __init__(self, rows):
        self.rows = rows
        self.row_next = 0
        self.controls = deque()
        self.memory = np.zeros((64, 128), dtype=np.uint8)
        self.bitmaps = [0, 0]
        self.tops = [0, 0]
        self.ctu_valid = False
        self.left_valid = False
        self.tag = 0
        self.position = None
        self.last_reset = None
        self.rows_dropped = 0
        self.rows_lost = 0

    def add_ctu_start(self, cycle, tag, position, new_ctu=False):
        self.controls.append((cycle, "start", (tag, position, new_ctu)))

    def add_reset(self, cycle):
        self.controls.append((cycle, "reset", None))

    def advance(self, cycle, phase):
        target = (cycle, phase)
        while True:
            control_key = (self.controls[0][0], 0) if self.controls else None
            row_key = (self.rows[self.row_next][0] + 2, 1) if self.row_next < len(self.rows) else None
            if control_key is not None and control_key < target and (row_key is None or control_key < row_key):
                self._control(*self.controls.popleft())
            elif row_key is not None and row_key < target:
                self._row(*self.rows[self.row_next])
                self.row_next += 1
            else:
                return

    def _control(self, cycle, kind, start):
        if kind == "reset":
            self.ctu_valid = False
            self.left_valid = False
            self.bitmaps = [0, 0]
            self.tops = [0, 0]
            self.last_reset = cycle
            return
        tag, position, new_ctu = start
        left = (position[0] - 1, position[1])
        # The left slot is kept only for a left neighbour that came straight before: new_ctu says
        # that CTUs were skipped.
        self.left_valid = (self.ctu_valid and not new_ctu and self.tag == (tag - 1) % 4
                           and self.position == left)
        if self.left_valid:
            self.bitmaps[tag & 1] = 0
            self.tops[tag & 1] = 0
        else:
            self.bitmaps = [0, 0]
            self.tops = [0, 0]
        self.tag = tag
        self.position = position
        self.ctu_valid = True

    def _row(self, accepted, address, data):
        if self.last_reset is not None and accepted < self.last_reset <= accepted + 2:
            self.rows_lost += 1
            return
        kept = self.ctu_valid and (address.tag == self.tag
                                   or (self.left_valid and address.tag == (self.tag - 1) % 4))
        if not kept:
            self.rows_dropped += 1
            return
        slot = address.tag & 1
        start = 64 * slot + 8 * address.wcol
        self.memory[address.row, start:start + 8] = np.frombuffer(data.to_bytes(8, "little"), dtype=np.uint8)
        cell = 1 << (8 * (address.row // 8) + address.wcol)
        if address.row % 8 == 0:
            self.tops[slot] |= cell
        if address.row % 8 == 7 and self.tops[slot] & cell:
            self.bitmaps[slot] |= cell

    def reference(self, cycle, row, column, count):
        self.advance(cycle, 0)
        return self.memory[row, (column + np.arange(count)) % 128]

    def bitmaps_at(self, cycle):
        self.advance(cycle, 1)
        return tuple(self.bitmaps)


# BLOCK SCHEDULE AND RESULTS

@dataclass
class Block:
    segment: int
    index: int
    command: Command
    accepted: int
    new_ctu: bool
    ctu: int
    load: int = None
    start: int = None
    end: int = None
    first_reads: list = None
    reads: int = None
    config: Config = None
    expected: int = None
    partitions: tuple = None
    seen: int = None
    seen_cycle: int = None
    status: str = "pending"   # pending, done, dropped
    note: str = ""

    def describe(self):
        c = self.command
        text = (f"block {self.index} of segment {self.segment} (tag {c.tag}, bx {c.bx} by {c.by}, "
                f"ctu ({c.ctu_x},{c.ctu_y}), command in cycle {self.accepted}")
        if self.start is not None:
            text += f", L {self.load} S {self.start}"
        if self.end is not None:
            text += f" E {self.end}"
        return text + ")"

    @property
    def busy_cycles(self):
        return self.end - self.start + 1

    @property
    def held_cycles(self):
        return self.busy_cycles - self.reads


def config_at(configs, cycle):
    chosen = Config.from_registers(*DEFAULT_REGISTERS)
    for when, config in configs:
        if when > cycle:
            break
        chosen = config
    return chosen


def read_schedule(start, groups, reads, banks, hold_banks, limit):
    cycles = []
    cycle = start
    for group in range(groups):
        group_cycles = []
        for _ in range(reads):
            while hold_banks.get(cycle - 2, -1) in banks[group]:
                cycle += 1
            if cycle >= limit:
                return None
            group_cycles.append(cycle)
            cycle += 1
        cycles.append(group_cycles)
    return cycles


# SEARCH LOAD

LOAD_MAX = 0xFFFF
LOAD_SETTLE = 48


def load_figures(blocks):
    """(busy, held) of one CTU's blocks, each stopping at 0xFFFF."""
    busy = sum(block.busy_cycles for block in blocks)
    held = sum(block.held_cycles for block in blocks)
    return min(busy, LOAD_MAX), min(held, LOAD_MAX)


def load_word(busy, held):
    return held << 16 | busy


@dataclass
class CtuStart:
    segment: int
    ctu: int          # the CTU that starts
    cycle: int        # S of its first block
    busy: int         # figures taken, those of CTU ctu - 1
    held: int

    @property
    def value(self):
        return load_word(self.busy, self.held)


def ctu_starts(blocks):
    by_ctu = {}
    for block in blocks:
        by_ctu.setdefault((block.segment, block.ctu), []).append(block)
    starts = []
    for block in blocks:
        if not block.new_ctu or block.start is None:
            continue
        # A block is placed only when every block ahead of it has finished its reads.
        previous = by_ctu.get((block.segment, block.ctu - 1))
        busy, held = load_figures(previous) if previous else (0, 0)
        starts.append(CtuStart(block.segment, block.ctu, block.start, busy, held))
    return starts


class LoadTrace:
    """The core's STAT_LOAD value, set in cycle S of each CTU start and cleared by a core reset."""

    def __init__(self, starts, reset_spans):
        self.first = reset_spans[0][0] if reset_spans else None
        self.steps = []
        self.reset_spans = reset_spans
        events = [(first, 0, None) for first, _ in reset_spans]
        events += [(start.cycle, 1, start) for start in starts]
        for cycle, _, start in sorted(events, key=lambda item: item[:2]):
            self.steps.append((cycle, 0 if start is None else start.value, start))
        self.cycles = [cycle for cycle, _, _ in self.steps]

    def _step(self, cycle):
        index = bisect_right(self.cycles, cycle) - 1
        return self.steps[index] if index >= 0 else (None, 0, None)

    def value(self, cycle):
        return self._step(cycle)[1]

    def source(self, cycle):
        """The CTU start whose figures the core holds in that cycle, or None."""
        return self._step(cycle)[2]

    def last_change(self, cycle):
        """Latest cycle up to this one in which the value changed or a reset was active."""
        latest = None
        index = bisect_right(self.cycles, cycle) - 1
        while index >= 0:
            before = self.steps[index - 1][1] if index >= 1 else 0
            if self.steps[index][1] != before:
                latest = self.steps[index][0]
                break
            index -= 1
        # Every cycle of a core reset up to the first one out of it counts as a change, because
        # the status registers are frozen in reset and take the cleared figures only afterwards.
        for first, last in self.reset_spans:
            if first <= cycle:
                reset_end = cycle if last is None else min(last, cycle)
                latest = reset_end if latest is None else max(latest, reset_end)
        return latest


@dataclass
class Replay:
    lanes: int
    blocks: list
    segments: list
    core: Core
    discarded: int
    starts: list = dataclass_field(default_factory=list)
    load: LoadTrace = None
    loads: list = dataclass_field(default_factory=list)


# Cycles from a block's last reference read to its result's offer with the queue ahead empty:
# 11 in the 1.2 GHz grade, 8 in release 1.2.
RESULT_LATENCY = 11


def same_ctu(command, previous):
    """A block continues the CTU of the block before it when it has no new_ctu bit and its tag and
    position are equal."""
    return not command.new_ctu and (command.tag, command.ctu_x, command.ctu_y) == (
        previous.tag, previous.ctu_x, previous.ctu_y)


def replay(events, lanes, assume_results=False):
    """Schedule and search every block of a parsed log.

    With assume_results, a block without a RES event is taken to transfer its
    result at max(E + RESULT_LATENCY, previous result + 1), so a log written
    without results can be scheduled.
    """
    if not 4 <= lanes <= 6:
        raise ValueError("LANES must be 4 to 6")
    segments, rows, configs, loads, reset_spans = split_segments(events)
    hold_banks = {cycle: address.wcol % 4 for cycle, address, _ in rows}
    core = Core(rows)
    blocks = []
    discarded = 0

    for segment in segments:
        for cycle in segment.resets:
            core.add_reset(cycle)
        whole, dropped = original_intake(segment.beats)
        discarded += dropped
        previous = []
        result_cycles = [cycle for cycle, _ in segment.results]
        ctu = -1
        ctu_config = None
        for k, (accepted, word) in enumerate(segment.commands):
            command = Command.decode(word)
            new_ctu = k == 0 or not same_ctu(command, previous[-1].command)
            ctu += new_ctu
            block = Block(segment.index, k, command, accepted, new_ctu, ctu)
            blocks.append(block)
            previous.append(block)
            if k >= 1 and previous[k - 1].status != "done":
                block.note = "an earlier block did not finish"
                continue

            # LOAD AND START
            terms = [accepted + 2]
            if new_ctu:
                if ctu >= len(whole):
                    block.note = f"whole CTU {ctu} of the original stream never arrived"
                    continue
                terms.append(whole[ctu].last_cycle + 2)
            if k >= 1:
                terms += [previous[k - 1].load + 8, previous[k - 1].start + 1]
            block.load = max(terms)
            terms = [block.load + 9]
            if k >= 1:
                terms.append(previous[k - 1].end + 1)
            if k >= 2:
                if k - 2 >= len(result_cycles):
                    block.note = f"block {k - 2} has no result, so this block cannot start"
                    block.load = None
                    continue
                terms.append(result_cycles[k - 2] + 2)
            start = max(terms)
            if start >= segment.end:
                block.note = "the run segment ends before the block starts"
                block.load = None
                continue
            block.start = start
            if new_ctu:
                core.add_ctu_start(start, command.tag, (command.ctu_x, command.ctu_y),
                                  bool(command.new_ctu))
                ctu_config = config_at(configs, start)
            block.config = ctu_config

            # READS
            groups = group_count(ctu_config, lanes)
            reads = reads_per_group(ctu_config)
            banks = [needed_banks(command, ctu_config, lanes, g) for g in range(groups)]
            cycles = read_schedule(start, groups, reads, banks, hold_banks, segment.end)
            if cycles is None:
                block.note = "the run segment ends during the reads"
                continue
            block.first_reads = [group_cycles[0] for group_cycles in cycles]
            block.reads = groups * reads
            block.end = cycles[-1][-1]

            # SEARCH
            pixels = whole[ctu].pixels[8 * command.by:8 * command.by + 8,
                                       8 * command.bx:8 * command.bx + 8]
            result = search_block(command, ctu_config, lanes, pixels, core.reference,
                                  core.bitmaps_at, cycles)
            block.expected = result.word
            block.partitions = result.partitions
            block.status = "done"
            if assume_results and len(result_cycles) == k:
                earliest = block.end + RESULT_LATENCY
                result_cycles.append(max(earliest, result_cycles[-1] + 1) if result_cycles else earliest)
                block.seen_cycle = result_cycles[-1]

        for block, (cycle, word) in zip(previous, segment.results):
            block.seen_cycle = cycle
            block.seen = word
        if segment.ended_by_reset:
            delivered = sum(1 for cycle in result_cycles if cycle < segment.end)
            for block in previous[delivered:]:
                block.status = "dropped"

    starts = ctu_starts(blocks)
    return Replay(lanes, blocks, segments, core, discarded, starts,
                  LoadTrace(starts, reset_spans), loads)


# COMPARISON

def compare(result):
    """First problem found in block order, then in STAT_LOAD reads, or None."""
    for segment in result.segments:
        count = sum(1 for b in result.blocks if b.segment == segment.index)
        if len(segment.results) > count:
            cycle, word = segment.results[count]
            return (f"result in cycle {cycle} (word {word:040x}) has no expected block: "
                    f"segment {segment.index} holds {count} commands")

    for block in result.blocks:
        if block.status == "dropped":
            continue
        if block.seen is None:
            reason = block.note or "no result was transferred before END"
            return f"{block.describe()}: no result seen ({reason})"
        if block.status != "done":
            return f"{block.describe()}: result seen in cycle {block.seen_cycle} but the model cannot schedule it ({block.note})"
        if block.seen_cycle < block.end + 8:
            return (f"{block.describe()}: result transferred in cycle {block.seen_cycle}, "
                    f"before E + 8 = {block.end + 8}")
        if block.seen != block.expected:
            seen = decode_result(block.seen)
            for index in range(5):
                if seen[index] != block.partitions[index]:
                    return (f"{block.describe()}: partition {index} ({PARTITION_NAMES[index]}) "
                            f"expected {block.partitions[index]}, seen {seen[index]} "
                            f"(result in cycle {block.seen_cycle})")
            return f"{block.describe()}: result word {block.seen:040x} differs from {block.expected:040x}"
    return load_problem(result)


def describe_load(value):
    return f"busy {value & LOAD_MAX} held {value >> 16} ({value:08x})"


def load_problem(result):
    """First STAT_LOAD read that the model refuses, or None."""
    trace = result.load
    for read in result.loads:
        where = f"STAT_LOAD read in cycle {read.cycle} (line {read.line})"
        if trace.first is None or read.cycle < trace.first:
            return f"{where} comes before the first core reset of the log, so the model has no state for it"
        changed = trace.last_change(read.cycle)
        if changed > read.cycle - LOAD_SETTLE:
            return (f"{where} is not fixed: the value changed or the core was in reset in cycle "
                    f"{changed}, less than {LOAD_SETTLE} cycles before")
        expected = trace.value(read.cycle)
        if read.value != expected:
            start = trace.source(read.cycle)
            if start is None or start.ctu == 0:
                origin = "no complete CTU since the last core reset"
            else:
                origin = (f"figures of CTU {start.ctu - 1} of segment {start.segment}, "
                          f"taken in cycle {start.cycle}")
            return (f"{where} returned {describe_load(read.value)}, expected "
                    f"{describe_load(expected)} ({origin})")
    return None


def checked_blocks(result):
    return sum(1 for b in result.blocks if b.status == "done" and b.seen is not None)


def replay_file(path, lanes):
    """(passed, message) for one log file."""
    try:
        with open(path) as handle:
            events = parse_log(handle)
        result = replay(events, lanes)
    except LogError as error:
        return False, f"MODEL FAIL {error}", None
    problem = compare(result)
    if problem:
        return False, f"MODEL FAIL {problem}", result
    count = checked_blocks(result)
    if count == 0:
        return False, "MODEL FAIL no result to compare in the log", result
    return True, f"MODEL PASS blocks={count} loads={len(result.loads)}", result
