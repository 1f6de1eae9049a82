# ------------------------------------------------------------------
# test_report_ir_map.py  IR map report on small solver outputs
# ------------------------------------------------------------------
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "report_ir_map.py"
CASES = ROOT / "tests" / "cases" / "ir_map"
VOLTAGE = CASES / "vdd.voltage.csv"
CURRENT = CASES / "vdd.current.csv"
DESIGN = CASES / "small.def"


def run_report(*options):
    command = [sys.executable, str(SCRIPT), *[str(option) for option in options]]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_power_rail_passes():
    status, output = run_report("--voltage", VOLTAGE, "--bin", 5)
    assert status == 0, output
    assert "IR map of net VDD, power rail, supply 0.700 V, 10 nodes" in output
    assert "6.50 mV  0.93%  (    1.200,     1.080) M1  clkbuf_leaf_0, u_and[0]" in output
    assert "      0 |  6.50  2.50     .     ." in output
    assert "report ir map: PASS, worst VDD drop 6.50 mV (0.93%) at (1.200, 1.080)" in output


def test_rails_and_currents_from_def():
    status, output = run_report("--voltage", VOLTAGE, "--current", CURRENT, "--def", DESIGN)
    assert status == 0, output
    assert "clkbuf_leaf_0 (BUFx12_ASAP7_75t_L), u_and[0] (AND2x2_ASAP7_75t_R)" in output
    assert "rail 1.000 to 9.000 um, 2 vias up, nearest 1.80 um away, rail end 0.20 um away" in output
    assert "largest M2-M3 current within 5 um: 42.0 uA at (3.000, 1.080)" in output
    assert "  M2-M3           4     35.50     90.00" in output
    assert "u_sram (fakeram_256x64)" in output
    assert "not on a rail of the net" in output


def test_ground_rail_is_found():
    status, output = run_report("--voltage", CASES / "vss.voltage.csv", "--def", DESIGN)
    assert status == 0, output
    assert "IR map of net VSS, ground rail" in output
    assert "rail 1.000 to 9.000 um, 1 via up, nearest 0.00 um away" in output
    assert "report ir map: PASS, worst VSS drop 5.80 mV (0.83%) at (1.200, 1.350)" in output


def test_picture_is_written(tmp_path):
    picture = tmp_path / "map.png"
    status, output = run_report("--voltage", VOLTAGE, "--def", DESIGN, "--png", picture,
                                "--png-bin", 0.5, "--png-scale", 2, "--png-top", 8)
    assert status == 0, output
    data = picture.read_bytes()
    assert data.startswith(b"\x89PNG\r\n\x1a\n")
    width, height = struct.unpack(">II", data[16:24])
    assert (width, height) == ((40 + 6) * 2, 20 * 2)
    assert "colour from 0 to 8.00 mV" in output


def test_limit_fails_above():
    status, output = run_report("--voltage", VOLTAGE, "--limit", 3)
    assert status == 0, output
    status, output = run_report("--voltage", VOLTAGE, "--limit", 0.5)
    assert status == 1, output
    assert "report ir map: FAIL, worst drop 0.93% above 0.5%" in output


def test_missing_file_fails():
    status, output = run_report("--voltage", CASES / "absent.voltage.csv")
    assert status == 1, output
    assert "report ir map: FAIL, voltage file" in output and "not found" in output
    status, output = run_report("--voltage", VOLTAGE, "--def", CASES / "absent.def")
    assert status == 1, output
    assert "not found" in output


def test_empty_files_fail(tmp_path):
    empty = tmp_path / "empty.csv"
    empty.write_text("")
    status, output = run_report("--voltage", empty)
    assert status == 1, output
    assert "empty file" in output
    status, output = run_report("--voltage", CASES / "vdd_header_only.voltage.csv")
    assert status == 1, output
    assert "vdd_header_only.voltage.csv: no voltages" in output


def test_unparsed_lines_fail():
    status, output = run_report("--voltage", CASES / "vdd_bad_line.voltage.csv")
    assert status == 1, output
    assert "vdd_bad_line.voltage.csv:7: can't parse 'u_flop_3,VDD,M1,5.0000,1.0800,0.6975O0'" in output
    status, output = run_report("--voltage", CASES / "vdd_short_line.voltage.csv")
    assert status == 1, output
    assert "vdd_short_line.voltage.csv:8: can't parse" in output
    status, output = run_report("--voltage", VOLTAGE, "--current", CASES / "vdd_bad_line.current.csv")
    assert status == 1, output
    assert "vdd_bad_line.current.csv:7: can't parse" in output


def test_wrong_header_and_mixed_nets_fail(tmp_path):
    renamed = tmp_path / "renamed.csv"
    renamed.write_text(VOLTAGE.read_text().replace("Voltage", "Volts", 1))
    status, output = run_report("--voltage", renamed)
    assert status == 1, output
    assert "renamed.csv:1: header is not Instance,Terminal,Layer,X location,Y location,Voltage" in output
    status, output = run_report("--voltage", CASES / "two_nets.voltage.csv")
    assert status == 1, output
    assert "holds more than one net (VDD, VSS)" in output


def test_def_without_outline_fails(tmp_path):
    design = tmp_path / "no_outline.def"
    design.write_text(DESIGN.read_text().replace("DIEAREA ( 0 0 ) ( 20000 10000 ) ;\n", ""))
    status, output = run_report("--voltage", VOLTAGE, "--def", design)
    assert status == 1, output
    assert "no UNITS DISTANCE or DIEAREA" in output
