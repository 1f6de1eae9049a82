# ------------------------------------------------------------------
# test_slot_pins.py  Slot pin check on small abstracts
# ------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_slot_pins.py"
CASES = ROOT / "tests" / "cases"
PART = CASES / "slot_pins_part.lef"
COMPACT = CASES / "slot_pins_compact.lef"
SLOT = ["--width-min", "11.8", "--width-max", "11.9"]
RULES = ("names", "west", "east", "south", "outline", "edges")


def run(candidate, reference=PART, options=SLOT):
    command = [sys.executable, str(SCRIPT), "--reference", str(reference), "--candidate", str(candidate),
               *options]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def verdicts(output):
    return {line.split()[1]: line.split()[0] for line in output.splitlines() if line.startswith("  ")
            and line.split()[0] in ("PASS", "FAIL")}


def failed_only(output, *labels):
    return verdicts(output) == {rule: "FAIL" if rule in labels else "PASS" for rule in RULES}


def test_compact_with_the_part_pins_passes():
    status, output = run(COMPACT)
    assert status == 0, output
    assert "PASS  east     2 pins, shifted -1.08 um" in output
    assert "PASS  edges    west 3, east 2, south 4, north 0" in output
    assert output.rstrip().endswith("slot-pins: PASS")


def test_part_against_itself_passes_at_its_own_width():
    status, output = run(PART, options=["--width-min", "12.96", "--width-max", "12.96"])
    assert status == 0, output
    assert set(verdicts(output).values()) == {"PASS"}


def test_default_slot_is_the_derivative_width():
    status, output = run(COMPACT, options=[])
    assert status == 1, output
    assert "width 11.88, outside 151.6 to 151.77" in output


def test_east_pin_at_another_height_fails():
    status, output = run(CASES / "slot_pins_east_height.lef")
    assert status == 1, output
    assert failed_only(output, "east"), output
    assert "rsp_valid lacks M4 RECT 11.796 3.168 11.88 3.192 and has M4 RECT 11.796 3.36 11.88 3.384" in output


def test_south_pins_out_of_order_fail():
    status, output = run(CASES / "slot_pins_south_order.lef")
    assert status == 1, output
    assert failed_only(output, "south"), output
    assert "places from the west: 2 pclk (part clk), 3 clk (part pclk)" in output


def test_moved_west_pin_fails():
    status, output = run(CASES / "slot_pins_west_moved.lef")
    assert status == 1, output
    assert failed_only(output, "west"), output
    assert "req_data[0] lacks M4 RECT 0 2.4 0.084 2.424 and has M4 RECT 0 2.592 0.084 2.616" in output


def test_missing_pin_fails():
    status, output = run(CASES / "slot_pins_missing.lef")
    assert status == 1, output
    assert failed_only(output, "names"), output
    assert "missing: req_valid" in output


def test_extra_pin_fails():
    status, output = run(PART, CASES / "slot_pins_missing.lef", ["--width-min", "12.9", "--width-max", "13"])
    assert status == 1, output
    assert "not in the part: req_valid" in output


def test_pin_on_another_layer_fails():
    status, output = run(CASES / "slot_pins_layer.lef")
    assert status == 1, output
    assert failed_only(output, "names", "south"), output
    assert "layers: psel on M4, part M5" in output


def test_resized_pin_fails(tmp_path):
    candidate = tmp_path / "resized.lef"
    candidate.write_text(COMPACT.read_text().replace("RECT  0 2.016 0.084 2.04 ;", "RECT  0 2.016 0.168 2.04 ;"))
    status, output = run(candidate)
    assert status == 1, output
    assert "shape sizes: req_data[1] lacks M4 0.084 BY 0.024 and has M4 0.168 BY 0.024" in output


def test_changed_die_height_fails():
    status, output = run(CASES / "slot_pins_height.lef")
    assert status == 1, output
    assert failed_only(output, "outline"), output
    assert "height 11.88, part 10.8" in output


def test_die_wider_than_the_slot_fails():
    status, output = run(CASES / "slot_pins_wide.lef")
    assert status == 1, output
    assert failed_only(output, "outline"), output
    assert "width 12, outside 11.8 to 11.9" in output


def test_pin_moved_to_the_north_edge_fails(tmp_path):
    candidate = tmp_path / "north.lef"
    candidate.write_text(COMPACT.read_text().replace("RECT  7.44 0 7.464 0.084 ;", "RECT  7.44 10.716 7.464 10.8 ;"))
    status, output = run(candidate)
    assert status == 1, output
    assert verdicts(output)["edges"] == "FAIL"
    assert "on the north edge, which the part leaves empty: psel" in output
    assert "edge: psel north, part south" in output


def test_east_pin_short_of_the_edge_fails(tmp_path):
    candidate = tmp_path / "short.lef"
    candidate.write_text(COMPACT.read_text().replace("RECT  11.796 3.552 11.88 3.576 ;",
                                                     "RECT  11.7 3.552 11.784 3.576 ;"))
    status, output = run(candidate)
    assert status == 1, output
    assert verdicts(output)["east"] == "FAIL"
    assert "edge: rsp_data inside, part east" in output


def test_unreadable_or_cut_file_fails(tmp_path):
    status, output = run(tmp_path / "absent.lef")
    assert status == 2
    assert f"slot-pins: FAIL: {tmp_path / 'absent.lef'} not found" in output

    cut = tmp_path / "cut.lef"
    cut.write_text(COMPACT.read_text()[:900])
    status, output = run(cut)
    assert status == 2
    assert "slot-pins: FAIL:" in output

    status, output = run(COMPACT, tmp_path / "absent.lef")
    assert status == 2


def test_shorter_supply_straps_pass(tmp_path):
    candidate = tmp_path / "straps.lef"
    candidate.write_text(COMPACT.read_text().replace("RECT  1.08 8.1 10.8 8.9 ;", "RECT  1.08 8.1 9.72 8.9 ;"))
    status, output = run(candidate)
    assert status == 0, output


def test_supply_strap_at_another_height_fails(tmp_path):
    candidate = tmp_path / "straps.lef"
    candidate.write_text(COMPACT.read_text().replace("RECT  1.08 8.1 10.8 8.9 ;", "RECT  1.08 7.1 10.8 7.9 ;"))
    status, output = run(candidate)
    assert status == 1, output
    assert failed_only(output, "names"), output
    assert "VDD lacks M8 strap at y 8.1 to 8.9 and has M8 strap at y 7.1 to 7.9" in output
