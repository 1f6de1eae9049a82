# ------------------------------------------------------------------
# test_idle_power.py  Idle power check on a small placed block
# ------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_idle_power.py"
CASES = ROOT / "tests" / "cases"


def run_check(variant, work, design=None, bench="idle_case_tb"):
    bench_file = CASES / ("power_case_tb.sv" if bench == "power_case_tb" else "idle_case_tb.sv")
    command = [sys.executable, str(SCRIPT), "--netlist", str(CASES / f"power_{variant}.v"),
               "--design", str(design or CASES / f"power_{variant}.def"),
               "--sdc", str(CASES / "power_case.sdc"), "--bench", str(bench_file),
               "--bench-top", bench, "--work", str(work), "--threads", "2"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_gated_block_passes(tmp_path):
    status, output = run_check("gated", tmp_path)
    assert status == 0, output
    assert "ESTIMATE" in output
    assert "(bound 0.1%): PASS" in output
    assert "idle power: PASS" in output


def test_free_running_clock_fails(tmp_path):
    status, output = run_check("ungated", tmp_path)
    assert status == 1, output
    assert "(limit 15%) (estimate): FAIL" in output
    assert "idle power: FAIL" in output


def test_busy_parked_window_fails(tmp_path):
    status, output = run_check("gated", tmp_path, bench="idle_case_busy_tb")
    assert status == 1, output
    assert "parked window (limit 15%) (estimate): FAIL" in output
    assert "idle power: FAIL" in output


def test_unknown_parked_window_fails(tmp_path):
    status, output = run_check("gated", tmp_path, bench="idle_case_unloaded_tb")
    assert status == 1, output
    assert "(limit 15%) (estimate): PASS" in output
    assert "(bound 0.1%): FAIL" in output
    assert "idle power: FAIL" in output


def test_missing_parked_window_fails(tmp_path):
    status, output = run_check("gated", tmp_path, bench="power_case_tb")
    assert status == 1, output
    assert "printed no parked_start_ns and parked_end_ns" in output
    assert "idle power: FAIL" in output


def test_missing_design_fails(tmp_path):
    status, output = run_check("gated", tmp_path, design=tmp_path / "absent.def")
    assert status == 1
    assert "idle power: FAIL" in output
