# ------------------------------------------------------------------
# test_vt_mix.py  SLVT share check on small designs
# ------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_vt_mix.py"
CASES = ROOT / "tests" / "cases"


def run_check(path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_forty_percent_slvt_fails():
    status, output = run_check(CASES / "vt_slvt40.v")
    assert status == 1, output
    assert "SLVT 40.0% of 10 cells" in output


def test_twenty_percent_slvt_passes():
    status, output = run_check(CASES / "vt_slvt20.def")
    assert status == 0, output
    assert "SLVT 20.0% of 10 cells" in output
    assert "2 tap, fill and decap cells" in output


def test_no_cells_fails(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("module empty (a);\n input a;\nendmodule\n")
    status, output = run_check(empty)
    assert status == 1
    assert "no standard cells" in output
