# ------------------------------------------------------------------
# test_four_state.py  Four-state reset check on small blocks
# ------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_four_state.py"
CASES = ROOT / "tests" / "cases"


def run_check(sources, work):
    result = subprocess.run([sys.executable, str(SCRIPT), "--sources", *map(str, sources),
                             "--work", str(work), "--threads", "2"],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_known_outputs_pass(tmp_path):
    status, output = run_check([CASES / "four_state_stub.sv"], tmp_path)
    assert status == 0, output
    assert "four state: RTL: PASS" in output


def test_unknown_pslverr_fails(tmp_path):
    status, output = run_check([CASES / "four_state_pslverr_x.svh", CASES / "four_state_stub.sv"], tmp_path)
    assert status == 1, output
    assert "pslverr x" in output
    assert "FAIL" in output


def test_missing_source_fails(tmp_path):
    status, output = run_check([tmp_path / "absent.sv"], tmp_path)
    assert status == 1
    assert "four state: FAIL" in output
