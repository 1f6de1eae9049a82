# ------------------------------------------------------------------
# test_power_targets.py  Low-power targets on small reports
# ------------------------------------------------------------------
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_power_targets.py"
CASES = ROOT / "tests" / "cases" / "power_targets"


def run_check(report, reference=CASES / "reference.json"):
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(report), "--reference", str(reference)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def changed(tmp_path, **figures):
    report = json.loads((CASES / "meets.json").read_text())
    report["figures"].update(figures)
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    return path


def test_revision_that_meets_passes():
    status, output = run_check(CASES / "meets.json")
    assert status == 0, output
    assert "standard cells 11.000 mW against 12.616 mW" in output
    assert "power targets: PASS" in output


def test_reference_fails_the_cell_bound():
    status, output = run_check(CASES / "reference.json")
    assert status == 1, output
    assert "bound 11.1 mW: FAIL" in output


def test_shorter_tree_fails(tmp_path):
    status, output = run_check(changed(tmp_path, clock_arrival_clk_func_TT_ns=0.2280))
    assert status == 1, output
    assert "clk mean insertion at TT 228.0 ps" in output and "(-11.7 ps, within 10): FAIL" in output


def test_missing_figure_fails(tmp_path):
    report = changed(tmp_path)
    data = json.loads(report.read_text())
    del data["figures"]["clock_power_mw"]
    report.write_text(json.dumps(data))
    status, output = run_check(report)
    assert status == 1, output
    assert "lacks clock_power_mw" in output


def test_unreadable_report_fails(tmp_path):
    path = tmp_path / "report.json"
    path.write_text("{ not json")
    status, output = run_check(path)
    assert status == 1, output
    assert "cannot be read" in output
