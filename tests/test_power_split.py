# ------------------------------------------------------------------
# test_power_split.py  Power split by unit and class
# ------------------------------------------------------------------
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "report_power_split.py"
CASES = ROOT / "tests" / "cases"
CASE = CASES / "power_split"

sys.path.insert(0, str(ROOT / "scripts"))
import netlist  # noqa: E402
import report_power_split as split  # noqa: E402

ACTIVITY = {"clk": (1, 1, 0, 200), "rtl_clk": (1, 1, 0, 100), "gated_clk": (1, 1, 0, 50)}


@pytest.fixture
def tiny():
    design = netlist.parse((CASE / "tiny.v").read_text())
    split.expand_buses(design)
    cells, gates = split.classify(design, split.read_hold_classes((CASE / "tiny_hold.log").read_text()), ["clk"])
    power = split.read_instance_power(CASE / "tiny_instances.txt", 17)
    split.add_physical(cells, power)
    return cells, gates, power


def run_split(work, fault="", windows=("workload", "signoff", "parked")):
    command = [sys.executable, str(SCRIPT), "--netlist", str(CASE / "tiny.v"), "--design", str(CASE / "tiny.def"),
               "--bench", str(CASE / "tiny_tb.sv"), "--bench-top", "tiny_tb", "--clocks", "clk",
               "--windows", *windows, "--work", str(work), "--threads", "2",
               "--simulate", sys.executable, str(CASE / "fake_simulate.py"),
               "--analyze", sys.executable, str(CASE / "fake_analyze.py")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=dict(os.environ, FAKE_FAULT=fault))
    return result.returncode, result.stdout + result.stderr


# ------------------------------------------------------------------
# Classes and units
# ------------------------------------------------------------------
def test_clock_tree_classes(tiny):
    cells, gates, _ = tiny
    expected = {
        "clkbuf_0_clk": ("clock buffers", "level 0", "top"),
        "u_clock_control.g_gate[0].u_gate.u_cell": ("RTL gates", "clk", "clock control"),
        "clockgate$_1": ("synthesis gates", "clk", "engine 0"),
        "clkbuf_leaf_1_clk": ("clock buffers", "level 1", "engine 0"),
        "g_bank[0].u_engine.state[0]$_DFF_P_": ("gated flops", "under a synthesis gate", "engine 0"),
        "u_tick.now[0]$_DFF_P_": ("ungated flops", "on clk", "tick counter"),
        "g_bank[0].u_engine.u_sram.u_macro": ("macros", "fakeram_256x64", "engine 0"),
        "hold1": ("hold buffers", "ports and resets", "engine 0"),
        "tap_0": ("logic", "fill, decap and tap cells", "top"),
        "FILLER_0_1": ("logic", "fill, decap and tap cells", "top"),
    }
    for name, (kind, detail, unit) in expected.items():
        assert (cells[name].kind, cells[name].detail, cells[name].unit) == (kind, detail, unit), name
    assert cells["g_bank[0].u_engine.state[1]$_DFF_P_"].gate == "clockgate$_1"
    assert cells["g_bank[0].u_engine.state[1]$_DFF_P_"].level == 2
    assert gates["clockgate$_1"].gates_above == ("u_clock_control.g_gate[0].u_gate.u_cell",)
    assert not gates["clockgate$_1"].rtl and gates["u_clock_control.g_gate[0].u_gate.u_cell"].rtl


def test_logic_takes_the_unit_it_drives(tiny):
    cells, _, _ = tiny
    units = {name: cells[name].unit for name in ("_001_", "_002_", "_003_", "_004_", "_005_", "tie")}
    # _003_ reaches the engine only through the macro's address bus
    assert units == {"_001_": "engine 0", "_002_": "top", "_003_": "engine 0", "_004_": "engine 0",
                     "_005_": "top", "tie": "top"}


def test_unit_names():
    assert split.unit_of_name("g_bank[3].u_engine.c_now[2]$_DFFE_PP_") == "engine 3"
    assert split.unit_of_name("g_bank[1].u_arbiter.turn$_DFF_P_") == "arbiters"
    assert split.unit_of_name("u_config_crossing.request$_DFF_P_") == "APB registers and crossings"
    assert split.unit_of_name("u_newunit.flag$_DFF_P_") == "u_newunit"
    assert split.unit_of_name("rebuffer12") is None


def test_hold_buffer_without_class_fails():
    design = netlist.parse((CASE / "tiny.v").read_text())
    with pytest.raises(split.CheckError, match="hold buffer hold1 has no class"):
        split.classify(design, {}, ["clk"])


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
def test_tables(tiny):
    cells, gates, power = tiny
    shares = split.open_shares(gates, ACTIVITY)
    assert shares == {"u_clock_control.g_gate[0].u_gate.u_cell": 0.5, "clockgate$_1": 0.25}
    report = split.split_report("workload", cells, gates, power, shares)
    lines = report.splitlines()
    assert lines[0] == "steady workload window: standard cells 0.0610 mW, macros 1.0000 mW"
    engine = next(line.split() for line in lines if line.strip().startswith("engine 0"))
    assert engine[2:] == ["0.0100", "0.0000", "0.0030", "0.0100", "0.0000", "0.0010", "0.0040", "0.0280",
                          "0.0006", "1.0000"]
    total = next(line.split() for line in lines if line.strip().startswith("total"))
    assert total[1:] == ["0.0300", "0.0040", "0.0030", "0.0100", "0.0060", "0.0010", "0.0070", "0.0610",
                         "0.0009", "1.0000"]
    assert any(line.split()[:5] == ["clock", "buffers,", "level", "1", "1"] for line in lines)
    group = next(line.split() for line in lines if line.strip().startswith("clockgate$_1"))
    assert group == ["clockgate$_1", "engine", "0", "synthesis", "2", "25.0%", "50.0%", "0.0130", "0.0100",
                     "0.0230"]
    rtl = next(line.split() for line in lines if line.strip().startswith("u_clock_control.g_gate[0]"))
    assert rtl[-4:] == ["50.0%", "4", "2", "0.0270"]
    assert "Ungated flops by unit (mW)" in report
    assert any(line.split() == ["tick", "counter", "1", "0.0059", "0.0000", "0.0001", "0.0060"] for line in lines)


def test_totals_match_the_groups(tiny, capsys):
    cells, _, power = tiny
    groups = {"Total": [0, 0, 0, 1.061e-3], "Macro": [0, 0, 0, 1e-3]}
    split.check_totals("workload", cells, power, groups)
    assert "0.0610 and 1.0000 mW: match" in capsys.readouterr().out
    groups["Total"][3] = 1.07e-3
    with pytest.raises(split.CheckError, match="do not add up"):
        split.check_totals("workload", cells, power, groups)


def test_gate_without_activity_fails(tiny):
    _, gates, _ = tiny
    with pytest.raises(split.CheckError, match="no activity for the output of clock gate clockgate"):
        split.open_shares(gates, {"clk": (1, 1, 0, 200), "rtl_clk": (1, 1, 0, 100)})


# ------------------------------------------------------------------
# Bad reports
# ------------------------------------------------------------------
def test_unparsed_instance_line_fails(tmp_path):
    report = tmp_path / "instances.txt"
    report.write_text((CASE / "tiny_instances.txt").read_text() + "Warning: no activity on 3 pins\n")
    with pytest.raises(split.CheckError, match="instances.txt:21: unparsed line"):
        split.read_instance_power(report, 17)


def test_short_instance_report_fails():
    with pytest.raises(split.CheckError, match="lists 17 instances where the analysis had 18"):
        split.read_instance_power(CASE / "tiny_instances.txt", 18)


def test_hold_report_must_list_every_buffer():
    text = (CASE / "tiny_hold.log").read_text()
    assert split.read_hold_classes(text) == {"hold1": "port"}
    with pytest.raises(split.CheckError, match="counts 2 buffers but lists 1"):
        split.read_hold_classes(text.replace("HOLD_TOTAL 1", "HOLD_TOTAL 2"))
    with pytest.raises(split.CheckError, match="no HOLD_TOTAL"):
        split.read_hold_classes(text.replace("HOLD_TOTAL", "TOTAL"))
    with pytest.raises(split.CheckError, match="unreadable line"):
        split.read_hold_classes(text.replace("hold1 port", "hold1 other"))


# ------------------------------------------------------------------
# Whole script with stand-in tools
# ------------------------------------------------------------------
def test_split_of_three_windows(tmp_path):
    status, output = run_split(tmp_path)
    assert status == 0, output
    assert "signoff   window 0.0 to 222.2 ns (100 clk cycles)" in output
    assert "parked    window 100.0 to 211.1 ns (100 clk cycles)" in output
    for window in ("workload", "signoff", "parked"):
        assert f"{window}: instances 0.0610 mW in cells and 1.0000 mW in macros, analysis groups 0.0610 and " \
               f"1.0000 mW: match" in output
        rows = (tmp_path / f"{window}_instances.tsv").read_text().splitlines()
        assert len(rows) == 18
        assert "hold1\tBUFx2_ASAP7_75t_R\tengine 0\thold buffers\tports and resets\t\t-1\t0.0005\t0.0004\t" \
               "0.0001\t0.001" in rows
    assert "whole workload run (sign-off): standard cells 0.0610 mW" in output
    assert output.rstrip().endswith("power split: done")


def test_missing_window_marker_fails(tmp_path):
    status, output = run_split(tmp_path, "markers")
    assert status == 1
    assert "power split: FAIL: the workload run printed no workload_start_ns and workload_end_ns" in output


def test_failed_simulation_fails(tmp_path):
    status, output = run_split(tmp_path, "simulation")
    assert status == 1
    assert "power split: FAIL: the idle run on the netlist failed (exit 1)" in output


def test_unparsed_analysis_output_fails(tmp_path):
    status, output = run_split(tmp_path, "unparsed", windows=("workload",))
    assert status == 1
    assert "unparsed line of the instance report: Warning: 3 instances have no activity" in output


def test_totals_mismatch_fails(tmp_path):
    status, output = run_split(tmp_path, "mismatch", windows=("parked",))
    assert status == 1
    assert "MISMATCH" in output
    assert "power split: FAIL: the instances of the parked window do not add up" in output


# ------------------------------------------------------------------
# Simulator and analysis on a small placed block
# ------------------------------------------------------------------
def test_gated_block(tmp_path):
    command = [sys.executable, str(SCRIPT), "--netlist", str(CASES / "power_gated.v"),
               "--design", str(CASES / "power_gated.def"), "--sdc", str(CASES / "power_case.sdc"),
               "--bench", str(CASES / "idle_case_tb.sv"), "--bench-top", "idle_case_tb", "--clocks", "clk",
               "--work", str(tmp_path), "--threads", "2"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    for window in ("workload", "signoff", "parked"):
        assert f"{window}: instances" in output and "mW: match" in output
    rows = [row.split("\t") for row in (tmp_path / "parked_instances.tsv").read_text().splitlines()[1:]]
    kinds = {row[0]: row[3] for row in rows}
    assert kinds["gate"] == "synthesis gates" and kinds["flop_0"] == "gated flops"
    gate = (tmp_path / "workload_gates.tsv").read_text().splitlines()[1].split("\t")
    assert gate[0] == "gate" and float(gate[-1]) > 0.9
    assert float((tmp_path / "parked_gates.tsv").read_text().splitlines()[1].split("\t")[-1]) == 0.0
