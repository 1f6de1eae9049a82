# ------------------------------------------------------------------
# test_idle_power.py  Idle power check on a small placed block
# ------------------------------------------------------------------
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_idle_power.py"
CASES = ROOT / "tests" / "cases"


def run_check(variant, work, design=None, bench="idle_case_tb", options=()):
    bench_file = CASES / ("power_case_tb.sv" if bench == "power_case_tb" else "idle_case_tb.sv")
    command = [sys.executable, str(SCRIPT), "--netlist", str(CASES / f"power_{variant}.v"),
               "--design", str(design or CASES / f"power_{variant}.def"),
               "--sdc", str(CASES / "power_case.sdc"), "--bench", str(bench_file),
               "--bench-top", bench, "--work", str(work), "--threads", "2", *map(str, options)]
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


# ------------------------------------------------------------------
# Result file and reference bound
# ------------------------------------------------------------------
@pytest.fixture(scope="module")
def gated_result(tmp_path_factory):
    work = tmp_path_factory.mktemp("gated")
    status, output = run_check("gated", work)
    assert status == 0, output
    return work


def test_result_file_holds_the_figures(gated_result):
    result = json.loads((gated_result / "result.json").read_text())
    assert result["check"] == "idle power" and result["passed"]
    assert result["parasitics"] == "estimated"
    for window in ("idle", "parked", "workload"):
        figures = result["windows"][window]
        assert set(figures) >= {"cells_mw", "share_pct", "unknown_pct", "period_ns"}
        assert figures["period_ns"] == 1.111
    assert result["windows"]["workload"]["share_pct"] == 100.0
    assert 0 < result["windows"]["idle"]["cells_mw"] < 0.01
    assert result["verdicts"]["share"]["passed"] and result["verdicts"]["parked_unknown"]["passed"]
    assert "reference" not in result["verdicts"]
    assert "+period_ns" not in (gated_result / "idle_markers.log").read_text()


def test_generous_reference_passes(tmp_path, gated_result):
    reference = gated_result / "result.json"
    status, output = run_check("gated", tmp_path, options=["--reference", reference])
    assert status == 0, output
    assert f"against 15% of full load 0.06944 mW = 0.01042 mW (reference {reference}) (estimate): PASS" in output
    assert json.loads((tmp_path / "result.json").read_text())["verdicts"]["reference"]["passed"]


def test_tight_reference_fails(tmp_path, gated_result):
    result = json.loads((gated_result / "result.json").read_text())
    result["windows"]["workload"]["cells_mw"] = 0.001
    reference = tmp_path / "tight.json"
    reference.write_text(json.dumps(result))
    status, output = run_check("gated", tmp_path / "work", options=["--reference", reference])
    assert status == 1, output
    assert "(limit 15%) (estimate): PASS" in output
    assert "against 15% of full load 0.001 mW = 0.00015 mW" in output
    assert output.rstrip().endswith("idle power: FAIL")
    verdict = json.loads((tmp_path / "work" / "result.json").read_text())["verdicts"]["reference"]
    assert verdict["passed"] is False and verdict["window"] == "idle"


def test_missing_reference_fails(tmp_path):
    status, output = run_check("gated", tmp_path, options=["--reference", tmp_path / "absent.json"])
    assert status == 1
    assert f"idle power: FAIL: reference {tmp_path / 'absent.json'} not found" in output


def test_incomplete_reference_fails(tmp_path):
    reference = tmp_path / "incomplete.json"
    reference.write_text(json.dumps({"check": "idle power", "windows": {"idle": {"cells_mw": 1.0}}}))
    status, output = run_check("gated", tmp_path / "work", options=["--reference", reference])
    assert status == 1
    assert "holds no positive workload power" in output


def test_bench_period_reaches_every_run(tmp_path):
    status, output = run_check("gated", tmp_path, options=["--bench-period-ns", "1.0", "--window-cycles", "100"])
    assert status == 0, output
    assert "idle      window 21.7 to 121.7 ns (100 cycles)" in output
    for log in ("idle_markers", "workload_markers", "idle_activity", "parked_activity", "workload_activity"):
        assert "+period_ns=1.0" in (tmp_path / f"{log}.log").read_text(), log
    result = json.loads((tmp_path / "result.json").read_text())
    assert {figures["period_ns"] for figures in result["windows"].values()} == {1.0}


def test_idle_bound(tmp_path):
    status, output = run_check("gated", tmp_path / "loose", options=("--bound-mw", "1000"))
    assert status == 0, output
    assert "parked" in output and "against the bound of 1000 mW (estimate): PASS" in output
    status, output = run_check("gated", tmp_path / "tight", options=("--bound-mw", "0"))
    assert status == 1, output
    assert "against the bound of 0 mW (estimate): FAIL" in output
    assert "idle power: FAIL" in output
