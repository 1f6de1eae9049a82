# ------------------------------------------------------------------
# test_clock_tree.py  Clock tree check on small placed blocks
# ------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_clock_tree.py"
CASES = ROOT / "tests" / "cases"


def run_check(design, tmp_path):
    command = [sys.executable, str(SCRIPT), str(design), "--sdc", str(CASES / "clock_case.sdc"),
               "--log", str(tmp_path / "tree.log"), "--threads", "2"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_buffered_clocks_pass(tmp_path):
    status, output = run_check(CASES / "clock_tree.def", tmp_path)
    assert status == 0, output
    assert "clock tree: PASS" in output


def test_clocks_without_tree_fail(tmp_path):
    status, output = run_check(CASES / "clock_no_tree.def", tmp_path)
    assert status == 1, output
    assert "clk has no clock tree" in output
    assert "pclk has no clock tree" in output


def test_missing_database_fails(tmp_path):
    status, output = run_check(tmp_path / "5_cts.odb", tmp_path)
    assert status == 1
    assert "no database after clock tree synthesis" in output
