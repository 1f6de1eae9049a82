# ------------------------------------------------------------------
# test_drop_in.py  Drop-in check on small abstracts
# ------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_drop_in.py"
CASES = ROOT / "tests" / "cases"
PART = CASES / "drop_in_part.lef"


def run(candidate, reference=PART, options=()):
    command = [sys.executable, str(SCRIPT), "--reference", str(reference), "--candidate", str(candidate),
               *options]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def verdicts(output):
    return {line.split()[1]: line.split()[0] for line in output.splitlines() if line.startswith("  ")
            and line.split()[0] in ("PASS", "FAIL")}


def test_identical_abstract_passes():
    status, output = run(CASES / "pin_order.lef", CASES / "pin_order.lef")
    assert status == 0, output
    assert "PASS  shapes   22 shapes" in output
    assert output.rstrip().endswith("drop-in: PASS")


def test_same_pins_written_another_way_pass():
    status, output = run(CASES / "drop_in_grade.lef")
    assert status == 0, output
    assert "drop-in: drop_case_1ghz of" in output
    assert set(verdicts(output).values()) == {"PASS"}


def test_moved_shape_fails():
    status, output = run(CASES / "drop_in_moved.lef")
    assert status == 1, output
    assert verdicts(output) == {"outline": "PASS", "pins": "PASS", "layers": "PASS", "shapes": "FAIL"}
    assert "rsp_valid lacks M4 RECT 12.876 3.168 12.96 3.192 and has M4 RECT 12.876 3.36 12.96 3.384" in output


def test_changed_layer_fails():
    status, output = run(CASES / "drop_in_layer.lef")
    assert status == 1, output
    assert verdicts(output)["layers"] == "FAIL"
    assert "clk on M4, reference M5" in output


def test_missing_pin_fails():
    status, output = run(CASES / "drop_in_missing.lef")
    assert status == 1, output
    assert verdicts(output)["pins"] == "FAIL"
    assert "missing: req_data[0]" in output


def test_extra_pin_fails():
    status, output = run(PART, CASES / "drop_in_missing.lef")
    assert status == 1, output
    assert "not in the reference: req_data[0]" in output


def test_different_size_fails():
    status, output = run(CASES / "drop_in_size.lef")
    assert status == 1, output
    assert verdicts(output)["outline"] == "FAIL"
    assert "SIZE 12.96 BY 11.88, reference 12.96 BY 10.8" in output


def test_unread_port_statement_fails(tmp_path):
    candidate = tmp_path / "iterate.lef"
    candidate.write_text(PART.read_text().replace("RECT  0 2.4 0.084 2.424 ;",
                                                  "ITERATE RECT 0 2.4 0.084 2.424 DO 2 BY 1 STEP 1 0 ;"))
    status, output = run(candidate)
    assert status == 1
    assert "has a PORT statement this check does not read" in output


def test_missing_or_cut_file_fails(tmp_path):
    status, output = run(tmp_path / "absent.lef")
    assert status == 1
    assert f"drop-in: FAIL: {tmp_path / 'absent.lef'} not found" in output

    cut = tmp_path / "cut.lef"
    cut.write_text(PART.read_text()[:900])
    status, output = run(cut)
    assert status == 1
    assert "drop-in: FAIL:" in output


def test_named_macro_must_exist():
    status, output = run(PART, options=["--macro", "pin_case"])
    assert status == 1
    assert "has no MACRO pin_case" in output
