diff --git a/model/ibc_model/__init__.py b/model/ibc_model/__init__.py
index 84e00f9..a3dab4f 100644
--- a/model/ibc_model/__init__.py
+++ b/model/ibc_model/__init__.py
@@ -8,7 +8,8 @@ from .cost import COST_MAX, cost, costs, exp_golomb_length, exp_golomb_lengths,
 from .fields import (DEFAULT_CONFIG, DEFAULT_REGISTERS, PARTITION_NAMES, Command, Config,
                      Partition, RowAddress, decode_result, encode_result, make_command,
                      make_config, signed)
-from .replay import (Block, Core, LogError, Replay, compare, original_intake, parse_log,
+from .replay import (LOAD_MAX, LOAD_SETTLE, Block, Core, CtuStart, LoadTrace, LogError, Replay,
+                     compare, load_figures, load_problem, load_word, original_intake, parse_log,
                      read_schedule, replay, replay_file)
 from .search import (BlockResult, group_column, group_count, needed_banks, reads_per_group,
                      reference_row, search_block)
diff --git a/model/ibc_model/__main__.py b/model/ibc_model/__main__.py
index 40271fe..7b6cb4d 100644
--- a/model/ibc_model/__main__.py
+++ b/model/ibc_model/__main__.py
@@ -10,7 +10,8 @@ def main(argv=None):
     run = commands.add_parser("replay", help="replay a port event log and compare the results")
     run.add_argument("log")
     run.add_argument("--lanes", type=int, required=True, choices=(4, 5, 6))
-    run.add_argument("--schedule", action="store_true", help="print every block's schedule")
+    run.add_argument("--schedule", action="store_true",
+                     help="print every block's schedule and the STAT_LOAD figures of each CTU start")
     args = parser.parse_args(argv)
 
     try:
@@ -22,6 +23,9 @@ def main(argv=None):
         for block in result.blocks:
             reads = " ".join(str(c) for c in block.first_reads or [])
             print(f"{block.describe()} {block.status} first reads {reads}")
+        for start in result.starts:
+            print(f"CTU {start.ctu} of segment {start.segment} starts in cycle {start.cycle}: "
+                  f"STAT_LOAD busy {start.busy} held {start.held} ({start.value:08x})")
     print(message)
     return 0 if passed else 1
 
diff --git a/model/ibc_model/replay.py b/model/ibc_model/replay.py
index f84e42e..2d88f84 100644
--- a/model/ibc_model/replay.py
+++ b/model/ibc_model/replay.py
@@ -1,4 +1,5 @@
 import re
+from bisect import bisect_right
 from collections import deque
 from dataclasses import dataclass, field as dataclass_field
 
@@ -32,6 +33,7 @@ _HEX = {
     "ORG": (32, 1),
     "REC": (3, 16),
     "RES": (40,),
+    "LOAD": (8,),
 }
 _EVENT = re.compile(r"EV (\d+) ([A-Z_]+)((?: [0-9a-f]+)*)$")
 
@@ -85,16 +87,26 @@ class Segment:
     results: list = dataclass_field(default_factory=list)
 
 
+@dataclass
+class LoadRead:
+    cycle: int
+    value: int
+    line: int
+
+
 def split_segments(events):
     segments = [Segment(0, 0)]
     rows = []
     configs = []
+    loads = []
+    reset_spans = []
     in_reset = False
     for event in events:
         segment = segments[-1]
         if event.kind == "CORE_RESET":
             if in_reset:
                 continue
+            reset_spans.append([event.cycle, None])
             if segment.commands or segment.beats or segment.results:
                 segment.end = event.cycle
                 segment.ended_by_reset = True
@@ -106,12 +118,18 @@ def split_segments(events):
         elif event.kind == "CORE_RUN":
             if not in_reset and (segment.commands or segment.beats or segment.results):
                 raise LogError(f"line {event.line}: CORE_RUN without CORE_RESET")
+            if in_reset:
+                reset_spans[-1][1] = event.cycle
             in_reset = False
             segment.start = event.cycle
         elif event.kind == "END":
             segment.end = event.cycle
+            if in_reset:
+                reset_spans[-1][1] = event.cycle
         elif event.kind == "CFG":
             configs.append((event.cycle, Config.from_registers(*event.values)))
+        elif event.kind == "LOAD":
+            loads.append(LoadRead(event.cycle, event.values[0], event.line))
         elif in_reset:
             raise LogError(f"line {event.line}: {event.kind} transfer while the core is in reset")
         elif event.kind == "CMD":
@@ -124,7 +142,7 @@ def split_segments(events):
             rows.append((event.cycle, RowAddress.decode(event.values[0]), event.values[1]))
         elif event.kind == "RES":
             segment.results.append((event.cycle, event.values[0]))
-    return segments, rows, configs
+    return segments, rows, configs, loads, [tuple(span) for span in reset_spans]
 
 
 # ORIGINAL INTAKE
@@ -256,6 +274,7 @@ class Block:
     start: int = None
     end: int = None
     first_reads: list = None
+    reads: int = None
     config: Config = None
     expected: int = None
     partitions: tuple = None
@@ -274,6 +293,14 @@ class Block:
             text += f" E {self.end}"
         return text + ")"
 
+    @property
+    def busy_cycles(self):
+        return self.end - self.start + 1
+
+    @property
+    def held_cycles(self):
+        return self.busy_cycles - self.reads
+
 
 def config_at(configs, cycle):
     chosen = Config.from_registers(*DEFAULT_REGISTERS)
@@ -300,6 +327,94 @@ def read_schedule(start, groups, reads, banks, hold_banks, limit):
     return cycles
 
 
+# SEARCH LOAD
+
+LOAD_MAX = 0xFFFF
+LOAD_SETTLE = 48
+
+
+def load_figures(blocks):
+    """(busy, held) of one CTU's blocks, each stopping at 0xFFFF."""
+    busy = sum(block.busy_cycles for block in blocks)
+    held = sum(block.held_cycles for block in blocks)
+    return min(busy, LOAD_MAX), min(held, LOAD_MAX)
+
+
+def load_word(busy, held):
+    return held << 16 | busy
+
+
+@dataclass
+class CtuStart:
+    segment: int
+    ctu: int          # the CTU that starts
+    cycle: int        # S of its first block
+    busy: int         # figures taken, those of CTU ctu - 1
+    held: int
+
+    @property
+    def value(self):
+        return load_word(self.busy, self.held)
+
+
+def ctu_starts(blocks):
+    by_ctu = {}
+    for block in blocks:
+        by_ctu.setdefault((block.segment, block.ctu), []).append(block)
+    starts = []
+    for block in blocks:
+        if not block.new_ctu or block.start is None:
+            continue
+        # A block is placed only when every block ahead of it has finished its reads.
+        previous = by_ctu.get((block.segment, block.ctu - 1))
+        busy, held = load_figures(previous) if previous else (0, 0)
+        starts.append(CtuStart(block.segment, block.ctu, block.start, busy, held))
+    return starts
+
+
+class LoadTrace:
+    """The core's STAT_LOAD value, set in cycle S of each CTU start and cleared by a core reset."""
+
+    def __init__(self, starts, reset_spans):
+        self.first = reset_spans[0][0] if reset_spans else None
+        self.steps = []
+        self.reset_spans = reset_spans
+        events = [(first, 0, None) for first, _ in reset_spans]
+        events += [(start.cycle, 1, start) for start in starts]
+        for cycle, _, start in sorted(events, key=lambda item: item[:2]):
+            self.steps.append((cycle, 0 if start is None else start.value, start))
+        self.cycles = [cycle for cycle, _, _ in self.steps]
+
+    def _step(self, cycle):
+        index = bisect_right(self.cycles, cycle) - 1
+        return self.steps[index] if index >= 0 else (None, 0, None)
+
+    def value(self, cycle):
+        return self._step(cycle)[1]
+
+    def source(self, cycle):
+        """The CTU start whose figures the core holds in that cycle, or None."""
+        return self._step(cycle)[2]
+
+    def last_change(self, cycle):
+        """Latest cycle up to this one in which the value changed or a reset was active."""
+        latest = None
+        index = bisect_right(self.cycles, cycle) - 1
+        while index >= 0:
+            before = self.steps[index - 1][1] if index >= 1 else 0
+            if self.steps[index][1] != before:
+                latest = self.steps[index][0]
+                break
+            index -= 1
+        # Every cycle of a core reset up to the first one out of it counts as a change, because
+        # the status registers are frozen in reset and take the cleared figures only afterwards.
+        for first, last in self.reset_spans:
+            if first <= cycle:
+                reset_end = cycle if last is None else min(last, cycle)
+                latest = reset_end if latest is None else max(latest, reset_end)
+        return latest
+
+
 @dataclass
 class Replay:
     lanes: int
@@ -307,6 +422,9 @@ class Replay:
     segments: list
     core: Core
     discarded: int
+    starts: list = dataclass_field(default_factory=list)
+    load: LoadTrace = None
+    loads: list = dataclass_field(default_factory=list)
 
 
 def replay(events, lanes, assume_results=False):
@@ -318,7 +436,7 @@ def replay(events, lanes, assume_results=False):
     """
     if not 4 <= lanes <= 6:
         raise ValueError("LANES must be 4 to 6")
-    segments, rows, configs = split_segments(events)
+    segments, rows, configs, loads, reset_spans = split_segments(events)
     hold_banks = {cycle: address.wcol % 4 for cycle, address, _ in rows}
     core = Core(rows)
     blocks = []
@@ -383,6 +501,7 @@ def replay(events, lanes, assume_results=False):
                 block.note = "the run segment ends during the reads"
                 continue
             block.first_reads = [group_cycles[0] for group_cycles in cycles]
+            block.reads = groups * reads
             block.end = cycles[-1][-1]
 
             # SEARCH
@@ -405,13 +524,16 @@ def replay(events, lanes, assume_results=False):
             delivered = sum(1 for cycle in result_cycles if cycle < segment.end)
             for block in previous[delivered:]:
                 block.status = "dropped"
-    return Replay(lanes, blocks, segments, core, discarded)
+
+    starts = ctu_starts(blocks)
+    return Replay(lanes, blocks, segments, core, discarded, starts,
+                  LoadTrace(starts, reset_spans), loads)
 
 
 # COMPARISON
 
 def compare(result):
-    """First problem found in block order, or None when every block matches."""
+    """First problem found in block order, then in STAT_LOAD reads, or None."""
     for segment in result.segments:
         count = sum(1 for b in result.blocks if b.segment == segment.index)
         if len(segment.results) > count:
@@ -438,6 +560,34 @@ def compare(result):
                             f"expected {block.partitions[index]}, seen {seen[index]} "
                             f"(result in cycle {block.seen_cycle})")
             return f"{block.describe()}: result word {block.seen:040x} differs from {block.expected:040x}"
+    return load_problem(result)
+
+
+def describe_load(value):
+    return f"busy {value & LOAD_MAX} held {value >> 16} ({value:08x})"
+
+
+def load_problem(result):
+    """First STAT_LOAD read that the model refuses, or None."""
+    trace = result.load
+    for read in result.loads:
+        where = f"STAT_LOAD read in cycle {read.cycle} (line {read.line})"
+        if trace.first is None or read.cycle < trace.first:
+            return f"{where} comes before the first core reset of the log, so the model has no state for it"
+        changed = trace.last_change(read.cycle)
+        if changed > read.cycle - LOAD_SETTLE:
+            return (f"{where} is not fixed: the value changed or the core was in reset in cycle "
+                    f"{changed}, less than {LOAD_SETTLE} cycles before")
+        expected = trace.value(read.cycle)
+        if read.value != expected:
+            start = trace.source(read.cycle)
+            if start is None or start.ctu == 0:
+                origin = "no complete CTU since the last core reset"
+            else:
+                origin = (f"figures of CTU {start.ctu - 1} of segment {start.segment}, "
+                          f"taken in cycle {start.cycle}")
+            return (f"{where} returned {describe_load(read.value)}, expected "
+                    f"{describe_load(expected)} ({origin})")
     return None
 
 
@@ -459,4 +609,4 @@ def replay_file(path, lanes):
     count = checked_blocks(result)
     if count == 0:
         return False, "MODEL FAIL no result to compare in the log", result
-    return True, f"MODEL PASS blocks={count}", result
+    return True, f"MODEL PASS blocks={count} loads={len(result.loads)}", result
diff --git a/tests/test_bench_log.py b/tests/test_bench_log.py
index 5bc0815..437de0a 100644
--- a/tests/test_bench_log.py
+++ b/tests/test_bench_log.py
@@ -10,13 +10,15 @@ import pytest
 
 ROOT = Path(__file__).resolve().parents[1]
 BUILD = ROOT / "build" / "model_check"
+CASES = ROOT / "tests" / "cases"
 sys.path.insert(0, str(ROOT / "model"))
 
 from ibc_model import replay_file  # noqa: E402
 
 LANES = int(os.environ.get("IBC_LANES", "4"))
 RUNS = [["+test=workload", "+log=1"], ["+test=r1", "+log=1"], ["+test=tags", "+log=1"],
-        ["+test=core_reset", "+log=1"], ["+test=random", "+seed=3", "+log=1"]]
+        ["+test=core_reset", "+log=1"], ["+test=random", "+seed=3", "+log=1"],
+        ["+test=edges", "+log=1"], ["+test=both_resets", "+log=1"]]
 
 
 def bench_top():
@@ -80,5 +82,14 @@ def test_bench_log_replays(run):
                                   stderr=subprocess.STDOUT, timeout=1800, cwd=BUILD)
     assert finished.returncode == 0, (
         f"bench run {' '.join(arguments)} exited with {finished.returncode}, see {log}")
-    passed, message, _ = replay_file(log, LANES)
+    passed, message, result = replay_file(log, LANES)
     assert passed, f"{' '.join(arguments)}: {message} (log {log})"
+    if "+test=workload" in arguments:
+        assert result.loads, f"{' '.join(arguments)}: the log holds no LOAD line (log {log})"
+
+
+def test_changed_load_value_refused():
+    passed, message, _ = replay_file(CASES / "load_changed.log", 4)
+    assert not passed
+    assert message.startswith("MODEL FAIL STAT_LOAD read in cycle 2614 "), message
+    assert "returned busy 738 held 1 (000102e2), expected busy 737 held 1" in message, message
diff --git a/tests/test_model.py b/tests/test_model.py
index 73ea30b..abadd41 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -11,10 +11,11 @@ ROOT = Path(__file__).resolve().parents[1]
 CASES = ROOT / "tests" / "cases"
 sys.path.insert(0, str(ROOT / "model"))
 
-from ibc_model import (COST_MAX, DEFAULT_REGISTERS, Command, Config, Core, Partition,  # noqa: E402
-                       RowAddress, candidate_rule, compare, cost, decode_result,
-                       encode_result, exp_golomb_length, make_command, make_config,
-                       original_intake, parse_log, rate, replay, replay_file, search_block)
+from ibc_model import (COST_MAX, DEFAULT_REGISTERS, LOAD_SETTLE, Block, Command, Config,  # noqa: E402
+                       Core, LogError, Partition, RowAddress, candidate_rule, compare, cost,
+                       decode_result, encode_result, exp_golomb_length, load_figures,
+                       make_command, make_config, needed_banks, original_intake, parse_log,
+                       rate, replay, replay_file, search_block)
 from ibc_model import validity  # noqa: E402
 
 FULL = (1 << 64) - 1
@@ -573,7 +574,7 @@ def test_cli_pass_and_mismatch(tmp_path, lanes):
     good.write_text("\n".join(["# bench banner", *log]) + "\n")
     run = run_cli(good, lanes)
     assert run.returncode == 0, run.stdout + run.stderr
-    assert run.stdout.strip().splitlines()[-1] == "MODEL PASS blocks=16"
+    assert run.stdout.strip().splitlines()[-1] == "MODEL PASS blocks=16 loads=0"
 
     # one cost bit of partition 2 of the fourth result
     results = [i for i, text in enumerate(log) if " RES " in text]
@@ -603,7 +604,7 @@ def test_core_reset_drops_blocks_in_flight(tmp_path):
     path.write_text("\n".join(log) + "\n")
     passed, message, result = replay_file(path, 4)
     assert passed, message
-    assert message == "MODEL PASS blocks=6"
+    assert message == "MODEL PASS blocks=6 loads=0"
     assert [b.status for b in result.blocks if b.segment == 0] == ["done", "done", "dropped"]
 
 
@@ -648,3 +649,252 @@ def test_ctu_start_takes_the_last_cfg_up_to_its_cycle():
     assert block.start == start
     assert block.config.win_w == 8
     assert len(block.first_reads) == 2
+
+
+# STAT_LOAD FIGURES
+
+SMALL_WINDOW = make_config(win_x=-20, win_y=-16, win_w=8, win_h=1, rate_en=0)   # 2 groups of 8 reads
+LARGEST_WINDOW = make_config(win_x=-128, win_y=-64, win_w=128, win_h=64, rate_en=0)
+
+
+def load_traffic(ctus, origin=20, first_x=0):
+    """Originals and commands of CTUs given as (tag, blocks), all sent ahead of the search."""
+    timed = []
+    count = 0
+    for m, (tag, blocks) in enumerate(ctus):
+        timed += org_lines(ctu_pixels(10 + m), origin + 256 * m)
+        for k in range(blocks):
+            bx, by = Z_ORDER[k]
+            command = make_command(tag=tag, bx=bx, by=by, ctu_x=first_x + m)
+            timed.append((origin + 10 + count, f"CMD {command.encode():016x}"))
+            count += 1
+    return timed
+
+
+def figures(outcome):
+    return [(start.segment, start.ctu, start.busy, start.held) for start in outcome.starts]
+
+
+def with_loads(log, reads):
+    """The log with a LOAD line for each (cycle, value)."""
+    timed = [(int(text.split()[1]), 0, text) for text in log[:-1]]
+    timed += [(cycle, 1, f"EV {cycle} LOAD {value:08x}") for cycle, value in reads]
+    timed.sort(key=lambda item: item[:2])
+    return [text for _, _, text in timed] + [log[-1]]
+
+
+def test_load_one_block_ctus():
+    log, outcome = add_results(build_log(load_traffic([(0, 1), (1, 1), (2, 1)]), 3000, SMALL_WINDOW), 4)
+    blocks = outcome.blocks
+    assert (blocks[0].start, blocks[0].end, blocks[0].reads) == (286, 301, 16)
+    assert figures(outcome) == [(0, 0, 0, 0), (0, 1, 16, 0), (0, 2, 16, 0)]
+
+    # the wait for CTU 1's original between E_0 and S_1 is not busy
+    _, second, third = outcome.starts
+    assert second.cycle == 542 and second.cycle > blocks[0].end + 1
+    trace = outcome.load
+    assert trace.value(second.cycle - 1) == 0
+    assert trace.value(second.cycle) == 16
+    assert trace.value(third.cycle) == 16
+    assert trace.value(2999) == 16
+
+
+def test_load_held_cycles():
+    timed = load_traffic([(0, 1), (1, 1)])
+    command = make_command(tag=0, bx=0, by=0, ctu_x=0)
+    banks = [needed_banks(command, SMALL_WINDOW, 4, group) for group in range(2)]
+    # five stale rows hold the first five cycles from S = 286, one more holds group 1's first read
+    for cycle in range(284, 289):
+        timed.append(rec_line(cycle, min(banks[0]), 0, 2))
+    timed.append(rec_line(297, min(banks[1]), 0, 2))
+    log, outcome = add_results(build_log(timed, 3000, SMALL_WINDOW), 4)
+    block = outcome.blocks[0]
+    assert block.first_reads == [291, 300]
+    assert (block.start, block.end) == (286, 307)
+    assert figures(outcome)[1] == (0, 1, 22, 6)
+    assert outcome.load.value(3000) == 6 << 16 | 22
+
+
+def test_load_figures_stop_at_0xffff():
+    def block(busy, held):
+        return Block(0, 0, None, 0, True, 0, start=1000, end=1000 + busy - 1, reads=busy - held)
+
+    assert load_figures([block(0xFFFF, 0)]) == (0xFFFF, 0)
+    assert load_figures([block(0x8000, 0x10), block(0x7FFF, 0x20)]) == (0xFFFF, 0x30)
+    assert load_figures([block(0x8000, 0), block(0x8000, 0)]) == (0xFFFF, 0)
+    assert load_figures([block(0xFFFE, 0xFFFD)]) == (0xFFFE, 0xFFFD)
+    assert load_figures([block(0x10000, 0xFFFF), block(5, 1)]) == (0xFFFF, 0xFFFF)
+
+
+def test_load_busy_saturates_at_largest_window():
+    log, outcome = add_results(build_log(load_traffic([(0, 29), (1, 1)]), 80000, LARGEST_WINDOW), 4)
+    blocks = outcome.blocks
+    assert all(b.status == "done" for b in blocks)
+    assert blocks[0].reads == 2272
+    assert sum(b.busy_cycles for b in blocks[:29]) == 29 * 2272
+    assert figures(outcome) == [(0, 0, 0, 0), (0, 1, 0xFFFF, 0)]
+    assert outcome.load.value(79999) == 0x0000FFFF
+
+
+def test_load_held_saturates_with_rows_on_every_cycle():
+    timed = load_traffic([(0, 1), (1, 1)])
+    bank = min(needed_banks(make_command(tag=0), SMALL_WINDOW, 4, 0))
+    # 70,000 stale rows in a row hold the first read of block 0 in every cycle
+    rows = 70000
+    timed += [rec_line(284 + n, bank, n % 64, 2) for n in range(rows)]
+    log, outcome = add_results(build_log(timed, 80000, SMALL_WINDOW), 4)
+    block = outcome.blocks[0]
+    assert (block.busy_cycles, block.held_cycles) == (rows + 16, rows)
+    assert figures(outcome)[1] == (0, 1, 0xFFFF, 0xFFFF)
+    assert outcome.load.value(79999) == 0xFFFFFFFF
+
+
+def test_load_ctu_start_right_after_last_read():
+    # originals arrive long before the reads end, so each CTU starts at S = E + 1
+    log, outcome = add_results(build_log(load_traffic([(0, 20), (1, 21), (2, 1)]), 5000, SMALL_WINDOW), 4)
+    blocks = outcome.blocks
+    starts = outcome.starts
+    assert starts[1].cycle == blocks[19].end + 1
+    assert starts[2].cycle == blocks[40].end + 1
+    assert figures(outcome) == [(0, 0, 0, 0), (0, 1, 320, 0), (0, 2, 336, 0)]
+
+    # cycle E of the last block counts with the CTU that ends
+    trace = outcome.load
+    assert trace.value(starts[2].cycle - 1) == 320
+    assert trace.value(starts[2].cycle) == 336
+
+
+def test_load_tag_jump():
+    # tag 0 to 2 jumps, 2 to 3 follows, and both take the figures
+    log, outcome = add_results(build_log(load_traffic([(0, 1), (2, 2), (3, 1)]), 3000, SMALL_WINDOW), 4)
+    assert [b.new_ctu for b in outcome.blocks] == [True, True, False, True]
+    assert figures(outcome) == [(0, 0, 0, 0), (0, 1, 16, 0), (0, 2, 32, 0)]
+
+
+def reset_case(reset=565, run=575):
+    """CTU 1 is cut by a core reset during its second block, then three CTUs follow."""
+    before = load_traffic([(0, 1), (1, 3)])
+    after = load_traffic([(2, 1), (3, 1), (0, 1)], origin=run + 20, first_x=2)
+    lines = ["EV 1 CORE_RESET", "EV 12 CORE_RUN", cfg_line(13, SMALL_WINDOW)]
+    lines += [f"EV {c} {t}" for c, t in sorted(before, key=lambda item: item[0])]
+    lines += [f"EV {reset} CORE_RESET", f"EV {run} CORE_RUN"]
+    lines += [f"EV {c} {t}" for c, t in sorted(after, key=lambda item: item[0])]
+    lines.append("EV 4000 END")
+    return add_results(lines, 4)
+
+
+def test_load_core_reset_in_mid_ctu():
+    log, outcome = reset_case()
+    cut = [b for b in outcome.blocks if b.segment == 0 and b.ctu == 1]
+    assert [b.start for b in cut] == [542, 558, None]
+    assert cut[1].end is None
+    assert figures(outcome) == [(0, 0, 0, 0), (0, 1, 16, 0),
+                                (1, 0, 0, 0), (1, 1, 16, 0), (1, 2, 16, 0)]
+    trace = outcome.load
+    assert trace.value(564) == 16
+    assert trace.value(565) == 0
+    assert trace.last_change(600) == 575
+
+
+def test_load_first_ctu_after_reset():
+    log, outcome = reset_case()
+    first, second = [s for s in outcome.starts if s.segment == 1][:2]
+    trace = outcome.load
+    # nothing of the cut CTU shows, up to and including the first start
+    assert trace.value(first.cycle) == 0
+    assert trace.value(second.cycle - 1) == 0
+    assert trace.value(second.cycle) == 16
+
+    good = with_loads(log, [(first.cycle + 60, 0), (second.cycle + 48, 16)])
+    assert compare(replay(parse_log(good), 4)) is None
+    cut = with_loads(log, [(first.cycle + 60, 32)])
+    problem = compare(replay(parse_log(cut), 4))
+    assert "expected busy 0 held 0" in problem
+    assert "no complete CTU since the last core reset" in problem
+
+
+# STAT_LOAD READS IN THE LOG
+
+def test_load_line_fields():
+    lines = ["EV 1 CORE_RESET", "EV 5 LOAD 0003002a", "EV 12 CORE_RUN", "EV 40 END"]
+    events = parse_log(lines)
+    assert (events[1].kind, events[1].values) == ("LOAD", (0x0003002A,))
+    assert replay(events, 4).loads[0].value == 0x0003002A
+    with pytest.raises(LogError, match="bad fields for LOAD"):
+        parse_log(["EV 1 CORE_RESET", "EV 5 LOAD 3002a", "EV 40 END"])
+    with pytest.raises(LogError, match="bad fields for LOAD"):
+        parse_log(["EV 1 CORE_RESET", "EV 5 LOAD", "EV 40 END"])
+
+
+def one_block_log():
+    return add_results(build_log(load_traffic([(0, 1), (1, 1), (2, 1)]), 3000, SMALL_WINDOW), 4)
+
+
+def test_load_read_checked_against_the_model():
+    log, outcome = one_block_log()
+    start = outcome.starts[1].cycle
+    good = with_loads(log, [(200, 0), (start + LOAD_SETTLE, 16), (2990, 16)])
+    result = replay(parse_log(good), 4)
+    assert compare(result) is None
+    assert len(result.loads) == 3
+
+    changed = with_loads(log, [(start + LOAD_SETTLE, 17)])
+    problem = compare(replay(parse_log(changed), 4))
+    assert problem.startswith(f"STAT_LOAD read in cycle {start + LOAD_SETTLE}")
+    assert "returned busy 17 held 0 (00000011), expected busy 16 held 0 (00000010)" in problem
+    assert f"figures of CTU 0 of segment 0, taken in cycle {start}" in problem
+
+    held = with_loads(log, [(start + LOAD_SETTLE, 1 << 16 | 16)])
+    assert "returned busy 16 held 1" in compare(replay(parse_log(held), 4))
+
+
+def test_load_read_must_be_fixed():
+    log, outcome = one_block_log()
+    start = outcome.starts[1].cycle
+    for cycle, value in [(start + LOAD_SETTLE - 1, 16), (start + LOAD_SETTLE - 1, 0), (start, 16)]:
+        problem = compare(replay(parse_log(with_loads(log, [(cycle, value)])), 4))
+        assert problem is not None and "is not fixed" in problem, (cycle, value)
+        assert f"in cycle {start}, less than 48 cycles before" in problem
+
+    # reset spans count as changes up to the first cycle out of reset
+    for cycle in (5, 12, 12 + LOAD_SETTLE - 1):
+        problem = compare(replay(parse_log(with_loads(log, [(cycle, 0)])), 4))
+        assert problem is not None and "is not fixed" in problem, cycle
+    assert compare(replay(parse_log(with_loads(log, [(12 + LOAD_SETTLE, 0)])), 4)) is None
+
+
+def test_load_read_after_core_reset_not_fixed():
+    log, outcome = reset_case()
+    for cycle in (565, 570, 575 + LOAD_SETTLE - 1):
+        problem = compare(replay(parse_log(with_loads(log, [(cycle, 0)])), 4))
+        assert problem is not None and "is not fixed" in problem, cycle
+    assert compare(replay(parse_log(with_loads(log, [(575 + LOAD_SETTLE, 0)])), 4)) is None
+
+
+def test_load_read_before_the_first_reset_fails():
+    log, _ = one_block_log()
+    early = ["EV 0 LOAD 00000000"] + log
+    problem = compare(replay(parse_log(early), 4))
+    assert "comes before the first core reset of the log" in problem
+    no_reset = [text for text in with_loads(log, [(200, 0)]) if "CORE_" not in text]
+    problem = compare(replay(parse_log(no_reset), 4))
+    assert "comes before the first core reset of the log" in problem
+
+
+def test_cli_load_lines(tmp_path):
+    log, outcome = one_block_log()
+    start = outcome.starts[2].cycle
+    path = tmp_path / "load.log"
+    path.write_text("\n".join(with_loads(log, [(start + 100, 16)])) + "\n")
+    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
+    run = subprocess.run([sys.executable, "-m", "ibc_model", "replay", str(path), "--lanes", "4",
+                          "--schedule"], capture_output=True, text=True, env=env, timeout=120)
+    assert run.returncode == 0, run.stdout + run.stderr
+    lines = run.stdout.strip().splitlines()
+    assert lines[-1] == "MODEL PASS blocks=3 loads=1"
+    assert f"CTU 2 of segment 0 starts in cycle {start}: STAT_LOAD busy 16 held 0 (00000010)" in lines
+
+    path.write_text("\n".join(with_loads(log, [(start + 100, 15)])) + "\n")
+    run = run_cli(path, 4)
+    assert run.returncode != 0
+    assert run.stdout.startswith("MODEL FAIL STAT_LOAD read in cycle")
