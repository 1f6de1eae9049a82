# ------------------------------------------------------------------
# test_port_traces.py  Port trace compare on the metal revision
# ------------------------------------------------------------------
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_port_traces.py"
LATE_READY = ROOT / "tests" / "cases" / "port_traces" / "tx_ready_late.patch"
TEST = "tails"


def run_compare(reference, candidate, work, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), "--reference", str(reference),
                             "--candidate", str(candidate), "--work", str(work), "--threads", "2",
                             "--tests", TEST, *extra], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
@pytest.fixture(scope="module")
def designs(tmp_path_factory):
    scratch = tmp_path_factory.mktemp("port_traces")
    build = scratch / "build"
    made = subprocess.run(["make", "--no-print-directory", "metal-src", f"BUILD={build}"],
                          capture_output=True, text=True, cwd=ROOT)
    assert made.returncode == 0, made.stdout + made.stderr
    metal = build / "metal" / "src"

    late = scratch / "late" / "src"
    shutil.copytree(metal, late)
    patched = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                              "-d", str(late), "-i", str(LATE_READY)], capture_output=True, text=True)
    assert patched.returncode == 0, patched.stdout + patched.stderr
    design = late / "design.json"
    design.write_text(design.read_text().replace(f"{metal}/", f"{late}/"))
    return metal / "design.json", design


@pytest.fixture(scope="module")
def passed_run(designs, tmp_path_factory):
    work = tmp_path_factory.mktemp("same")
    status, output = run_compare(designs[0], designs[0], work)
    return work, status, output


def judge(designs, work):
    return run_compare(designs[0], designs[0], work, "--judge")


def broken_copy(passed_run, tmp_path):
    work = tmp_path / "work"
    shutil.copytree(passed_run[0], work)
    return work


# ------------------------------------------------------------------
# Simulated runs
# ------------------------------------------------------------------
def test_metal_against_itself_passes(passed_run):
    _, status, output = passed_run
    assert status == 0, output
    assert "port traces: PASS" in output
    assert f"  {TEST} " in output and "same" in output


def test_late_tx_ready_fails_at_its_port(designs, tmp_path):
    status, output = run_compare(designs[0], designs[1], tmp_path)
    assert status == 1, output
    assert f"port traces: FAIL: {TEST}" in output
    assert f"first mismatch: {TEST}, clk cycle" in output
    assert "tx_ready reference 1 candidate 0" in output
    assert "mismatching clk cycles by port: tx_ready 1" in output


# ------------------------------------------------------------------
# Damaged logs and traces of the passing run
# ------------------------------------------------------------------
def test_judged_again_passes(designs, passed_run, tmp_path):
    status, output = judge(designs, broken_copy(passed_run, tmp_path))
    assert status == 0, output


def test_unparsed_line_fails(designs, passed_run, tmp_path):
    work = broken_copy(passed_run, tmp_path)
    trace = work / "candidate" / f"{TEST}.trace"
    lines = trace.read_text().splitlines()
    lines.insert(5, "clk 9 1.0 1 0")
    trace.write_text("\n".join(lines) + "\n")
    status, output = judge(designs, work)
    assert status == 1, output
    assert "cannot read 'clk 9 1.0 1 0'" in output


def test_empty_trace_fails(designs, passed_run, tmp_path):
    work = broken_copy(passed_run, tmp_path)
    (work / "reference" / f"{TEST}.trace").write_text("")
    status, output = judge(designs, work)
    assert status == 1, output
    assert "empty trace" in output


def test_missing_trace_fails(designs, passed_run, tmp_path):
    work = broken_copy(passed_run, tmp_path)
    (work / "candidate" / f"{TEST}.trace").unlink()
    status, output = judge(designs, work)
    assert status == 1, output
    assert "no trace" in output


def test_cut_trace_fails(designs, passed_run, tmp_path):
    work = broken_copy(passed_run, tmp_path)
    trace = work / "candidate" / f"{TEST}.trace"
    trace.write_text("\n".join(trace.read_text().splitlines()[:-1]) + "\n")
    status, output = judge(designs, work)
    assert status == 1, output
    assert "no END line" in output


def test_shorter_trace_fails(designs, passed_run, tmp_path):
    work = broken_copy(passed_run, tmp_path)
    trace = work / "candidate" / f"{TEST}.trace"
    lines = trace.read_text().splitlines()
    words = lines[-1].split()
    words[2] = str(int(words[2]) + 1)
    trace.write_text("\n".join(lines[:-1] + [" ".join(words)]) + "\n")
    status, output = judge(designs, work)
    assert status == 1, output
    assert "clk traces of unequal length" in output


def test_failed_run_fails(designs, passed_run, tmp_path):
    work = broken_copy(passed_run, tmp_path)
    log = work / "reference" / f"{TEST}.log"
    log.write_text(log.read_text().replace("BENCH PASS", "BENCH FAIL"))
    (work / "reference" / f"{TEST}.exit").write_text("1 2.0\n")
    status, output = judge(designs, work)
    assert status == 1, output
    assert "reference: the run ended with exit 1" in output
    assert "reference: BENCH FAIL" in output
