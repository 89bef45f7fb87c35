"""Where the bench's resets fall in a round of the register copy's handshake.

The handshake between the two clocks is internal, and the bench places its reset sweeps from
port events. This measurement builds the bench with a monitor bound into the handshake
(tests/probes/reset_phase_probe.sv, compiled only here), runs the three reset runs, and checks
that the resets of each swept domain fall in every cycle of the handshake's round: positions 1
to L, L being the round's length in that domain's cycles as the run shows it most often among
the rounds in which no reset was active. A run that does not end in BENCH PASS, a probe line
that does not parse, a domain with no reset or no clean round, or a position that no reset hit
fails the test.
"""
import collections
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "reset_phase"
PROBE = ROOT / "tests" / "probes" / "reset_phase_probe.sv"
GAP_CASE = ROOT / "tests" / "cases" / "reset_phase_gap.log"
PERIOD_NS = "0.833"

# Each reset run and the domains whose resets it sweeps over the handshake.
RUNS = {"core_reset": ["core"], "axil_reset": ["axil"], "both_resets": ["core", "axil"]}

PHASE = re.compile(r"^PHASE (core|axil) cycle=(\d+) theta=(-?\d+) round=(\d+)( clk_theta=-?\d+)?$")
ROUND = re.compile(r"^ROUND (core|axil) length=(\d+) clean=([01])$")


def parse(text):
    """The probe's lines of a run: resets' positions and rounds by domain."""
    phases = collections.defaultdict(list)
    rounds = collections.defaultdict(list)
    errors = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("PHASE"):
            match = PHASE.match(line)
            if not match:
                errors.append(f"line {number} does not parse: {line}")
                continue
            # theta -1: the reset at power-up, before any round began
            if int(match.group(3)) >= 0:
                phases[match.group(1)].append(int(match.group(3)))
        elif line.startswith("ROUND"):
            match = ROUND.match(line)
            if not match:
                errors.append(f"line {number} does not parse: {line}")
                continue
            rounds[match.group(1)].append((int(match.group(2)), match.group(3) == "1"))
    passed = re.search(r"^BENCH PASS\s*$", text, re.MULTILINE) is not None
    failed = re.search(r"BENCH FAIL", text) is not None
    return phases, rounds, passed and not failed, errors


def check(text, domains):
    """Return (ok, report lines) for one run's output and the domains that it sweeps."""
    phases, rounds, passed, errors = parse(text)
    problems = list(errors)
    report = []
    if not passed:
        problems.append("the run did not end in BENCH PASS")
    for domain in domains:
        clean = [length for length, is_clean in rounds[domain] if is_clean]
        hit = collections.Counter(phases[domain])
        if not hit:
            problems.append(f"{domain}: no reset fell inside a round")
            continue
        if not clean:
            problems.append(f"{domain}: no round without a reset")
            continue
        lengths = collections.Counter(clean)
        round_length = lengths.most_common(1)[0][0]
        missing = [p for p in range(1, round_length + 1) if p not in hit]
        unit = "clk" if domain == "core" else "axil_clk"
        report.append(
            f"{domain}: {sum(hit.values())} resets; clean rounds of "
            + ", ".join(f"{n} x {length}" for length, n in sorted(lengths.items()))
            + f" {unit} cycles; positions hit "
            + " ".join(f"{p}:{hit[p]}" for p in sorted(hit))
            + (f"; missing {missing}" if missing else "; every position 1 to "
               f"{round_length} hit"))
        longer = sorted(length for length in lengths if length > round_length)
        for length in longer:
            extra = [p for p in range(round_length + 1, length + 1) if p not in hit]
            if extra:
                report.append(f"{domain}: not required, not hit: positions {extra} of the "
                              f"{lengths[length]} clean rounds of {length} cycles")
        if missing:
            problems.append(f"{domain}: no reset in positions {missing} of a round of "
                            f"{round_length} {unit} cycles")
    return not problems, report + problems


@pytest.fixture(scope="module")
def bench():
    missing = [tool for tool in ("verilator",) if shutil.which(tool) is None]
    for path in (PROBE, ROOT / "tb" / "gyongyos_ibc_tb.sv", ROOT / "tb" / "fakeram_256x64.v"):
        if not path.is_file():
            missing.append(str(path.relative_to(ROOT)))
    if missing:
        pytest.fail("cannot measure the reset phases: missing " + ", ".join(missing),
                    pytrace=False)
    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    package = [p for p in rtl if p.name == "ibc_pkg.sv"]
    sources = (package + [p for p in rtl if p not in package]
               + [ROOT / "tb" / "gyongyos_ibc_tb.sv", ROOT / "tb" / "fakeram_256x64.v"]
               + sorted((ROOT / "tests" / "models").glob("*.v")) + [PROBE])
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "gyongyos_ibc_tb",
               "--Mdir", str(BUILD / "obj"), "-o", "bench", *map(str, sources)]
    build = subprocess.run(command, capture_output=True, text=True, timeout=1800,
                           env=dict(os.environ, MAKEFLAGS="-j4"))
    (BUILD / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        pytest.fail("Verilator build with the reset phase probe failed "
                    "(build/reset_phase/build.log):\n" + (build.stdout + build.stderr)[-3000:],
                    pytrace=False)
    return BUILD / "obj" / "bench"


# At 833 ps the handshake round is 18 clk cycles and 8 axil_clk cycles (16 and 7 at some phases
# of the two clocks). Every run hits every position of it: core_reset 1 to 18 of the core round,
# axil_reset 1 to 8 of the AXI4-Lite round, both_resets 1 to 18 and 1 to 8 (run "reset sweeps at
# 833 ps").
@pytest.mark.parametrize("run", sorted(RUNS))
def test_resets_cover_the_handshake_round(bench, run):
    log = BUILD / f"{run}.log"
    with open(log, "w") as handle:
        finished = subprocess.run([str(bench), f"+test={run}", f"+period_ns={PERIOD_NS}"],
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=600,
                                  cwd=ROOT)
    assert finished.returncode == 0, f"bench run {run} exited with {finished.returncode}, see {log}"
    ok, report = check(log.read_text(errors="replace"), RUNS[run])
    (BUILD / f"{run}.txt").write_text("\n".join(report) + "\n")
    print(f"{run}: " + "\n  ".join(report))
    assert ok, f"{run}: " + "; ".join(report)


def test_gap_is_refused():
    """The axil_reset run of the bench before its sweep was placed exactly: no reset in the
    cycle after the hold register's load."""
    if not GAP_CASE.is_file():
        pytest.fail(f"{GAP_CASE.relative_to(ROOT)} is missing", pytrace=False)
    ok, report = check(GAP_CASE.read_text(), ["axil"])
    assert not ok
    assert any("no reset in positions [1]" in line for line in report), report


def test_unparsed_line_is_refused():
    text = "PHASE axil cycle=5 theta=x round=8\nROUND axil length=8 clean=1\nBENCH PASS\n"
    ok, report = check(text, ["axil"])
    assert not ok
    assert any("does not parse" in line for line in report), report
