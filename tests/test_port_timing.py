# ------------------------------------------------------------------
# test_port_timing.py  Port timing report on a small timing model
# ------------------------------------------------------------------
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "report_port_timing.py"
CASES = ROOT / "tests" / "cases"
MODEL = CASES / "port_timing.lib"
GROUPS = json.loads((CASES / "port_timing_groups.json").read_text())


def run(tmp_path, groups=GROUPS, model=MODEL):
    groups_file = tmp_path / "groups.json"
    groups_file.write_text(json.dumps(groups))
    command = [sys.executable, str(SCRIPT), "--groups", str(groups_file), f"SS={model}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_first_entries_by_group(tmp_path):
    status, output = run(tmp_path)
    assert status == 0, output
    lines = output.splitlines()
    assert "request inputs | setup | 140.2" in lines
    assert "request inputs | hold | -8.0" in lines
    assert "ready output | output | 395.5 to 410.0" in lines


def test_port_in_no_group_fails(tmp_path):
    status, output = run(tmp_path, groups=[GROUPS[0], GROUPS[2]])
    assert status == 1
    assert "port req_ready is in no group" in output


def test_figure_without_arc_fails(tmp_path):
    groups = [dict(GROUPS[0], figures=["setup", "output"])] + GROUPS[1:]
    status, output = run(tmp_path, groups=groups)
    assert status == 1
    assert "group request inputs has no output arc" in output


def test_cut_model_fails(tmp_path):
    cut = tmp_path / "cut.lib"
    text = MODEL.read_text()
    cut.write_text(text[: text.index("pin(\"req_ready\")")])
    status, output = run(tmp_path, model=cut)
    assert status == 1
    assert "unexpected end of file" in output
