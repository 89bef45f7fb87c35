import functools
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "model_check"
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

from ibc_model import replay_file  # noqa: E402

LANES = int(os.environ.get("IBC_LANES", "4"))
RUNS = [["+test=workload", "+log=1"], ["+test=r1", "+log=1"], ["+test=tags", "+log=1"],
        ["+test=core_reset", "+log=1"], ["+test=random", "+seed=3", "+log=1"],
        ["+test=edges", "+log=1"], ["+test=both_resets", "+log=1"]]


def bench_top():
    """The testbench top in tb/: a module that reads the +log plusarg."""
    for path in sorted((ROOT / "tb").glob("*.sv")):
        text = path.read_text(errors="replace")
        if "plusargs" in text and '"log' in text:
            modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
            if modules:
                return path, modules[0], text
    return None, None, None


def sources():
    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    package = [p for p in rtl if p.name == "ibc_pkg.sv"]
    bench = sorted(p for p in (ROOT / "tb").rglob("*") if p.suffix in (".sv", ".v"))
    models = sorted((ROOT / "tests" / "models").glob("*.v"))
    return package + [p for p in rtl if p not in package] + bench + models


@functools.lru_cache(maxsize=None)
def simulator():
    missing = []
    if shutil.which("verilator") is None:
        missing.append("verilator is not on PATH")
    if not (ROOT / "rtl" / "gyongyos_ibc.sv").is_file():
        missing.append("rtl/gyongyos_ibc.sv (the RTL top) is missing")
    if not (ROOT / "tb" / "fakeram_256x64.v").is_file():
        missing.append("tb/fakeram_256x64.v is missing")
    path, top, text = bench_top()
    if path is None:
        missing.append("tb/ holds no testbench top that reads the +log plusarg")
    if missing:
        pytest.fail("cannot check the bench log: " + "; ".join(missing), pytrace=False)

    BUILD.mkdir(parents=True, exist_ok=True)
    harness = sorted((ROOT / "tb").glob("*.cpp"))
    command = ["verilator", "--build", "-j", "4", "-Wno-fatal", "--top-module", top,
               "--Mdir", str(BUILD / "obj"), "-o", "bench"]
    command += ["--cc", "--exe", *map(str, harness)] if harness else ["--binary"]
    if re.search(r"parameter\s+(int\s+)?LANES\b", text):
        command.append(f"-GLANES={LANES}")
    command += [str(p) for p in sources()]
    build = subprocess.run(command, capture_output=True, text=True, timeout=1800,
                           env=dict(os.environ, MAKEFLAGS="-j4"))
    (BUILD / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        pytest.fail(f"Verilator build of {top} failed (build/model_check/build.log):\n"
                    + (build.stdout + build.stderr)[-3000:], pytrace=False)
    return BUILD / "obj" / "bench"


@pytest.mark.parametrize("run", range(len(RUNS)))
def test_bench_log_replays(run):
    bench = simulator()
    arguments = RUNS[run]
    log = BUILD / f"run{run}.log"
    with open(log, "w") as handle:
        finished = subprocess.run([str(bench), *arguments], stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=1800, cwd=BUILD)
    assert finished.returncode == 0, (
        f"bench run {' '.join(arguments)} exited with {finished.returncode}, see {log}")
    passed, message, result = replay_file(log, LANES)
    assert passed, f"{' '.join(arguments)}: {message} (log {log})"
    if "+test=workload" in arguments:
        assert result.loads, f"{' '.join(arguments)}: the log holds no LOAD line (log {log})"


def test_changed_load_value_refused():
    passed, message, _ = replay_file(CASES / "load_changed.log", 4)
    assert not passed
    assert message.startswith("MODEL FAIL STAT_LOAD read in cycle 2614 "), message
    assert "returned busy 738 held 1 (000102e2), expected busy 737 held 1" in message, message
