# ------------------------------------------------------------------
# test_pin_order.py  Pin-order check on small views and the RTL
# ------------------------------------------------------------------
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_pin_order.py"
CASES = ROOT / "tests" / "cases"
CASE_TABLE = ["--table", str(CASES / "pin_order_table.rst"), "Ports"]
VIEW_SUFFIXES = (".v", ".lef", ".lib", ".spef")


def run(*arguments, top="pin_case"):
    command = [sys.executable, str(SCRIPT), "--top", top, *[str(argument) for argument in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_views_in_rtl_order_pass():
    views = [CASES / f"pin_order{suffix}" for suffix in VIEW_SUFFIXES]
    status, output = run("check", *CASE_TABLE, CASES / "pin_order_top.sv", *views)
    assert status == 0, output
    assert "pin order: PASS, 5 sources against the table" in output


def test_sorted_views_fail():
    views = [CASES / f"pin_order_sorted{suffix}" for suffix in VIEW_SUFFIXES]
    status, output = run("check", *CASE_TABLE, *views)
    assert status == 1, output
    assert output.count("  FAIL  ") == 4
    assert "port 2 is req_ready, where rst_n belongs" in output
    assert "the bits of req_data run 0, 1, 10, 11, ..., not from 11 down to 0" in output


def test_reorder_mends_sorted_views(tmp_path):
    views = []
    for suffix in VIEW_SUFFIXES:
        views.append(tmp_path / f"pin_order_sorted{suffix}")
        shutil.copy(CASES / f"pin_order_sorted{suffix}", views[-1])
    status, output = run("reorder", "--rtl", CASES / "pin_order_top.sv", *views)
    assert status == 0, output

    status, output = run("check", *CASE_TABLE, *views)
    assert status == 0, output
    for suffix in VIEW_SUFFIXES:
        mended = (tmp_path / f"pin_order_sorted{suffix}").read_text().splitlines()[3:]
        wanted = (CASES / f"pin_order{suffix}").read_text().splitlines()[3:]
        assert mended == wanted, suffix


def test_split_bus_fails(tmp_path):
    text = (CASES / "pin_order.lef").read_text()
    start = text.index("  PIN req_data[5]\n")
    end = text.index("  END req_data[5]\n") + len("  END req_data[5]\n")
    moved = text[:start] + text[end:]
    moved = moved.replace("  PIN VDD\n", text[start:end] + "  PIN VDD\n")
    lef = tmp_path / "pin_order.lef"
    lef.write_text(moved)
    status, output = run("check", *CASE_TABLE, lef)
    assert status == 1, output
    assert "the bits of req_data are split by other ports" in output


def test_repository_rtl_and_documents_agree():
    status, output = run("check", "--table", "doc/specification.rst", "Ports",
                         "--table", "doc/interface.rst", "Streams", "rtl/quirpon_rts.sv", top="quirpon_rts")
    assert status == 0, output
    assert "31 ports in table Ports" in output


def test_reordered_rtl_port_fails(tmp_path):
    text = (ROOT / "rtl" / "quirpon_rts.sv").read_text()
    valid = "  output logic        rtx_valid,\n"
    ready = "  input  logic        rtx_ready,\n"
    assert valid + ready in text
    top = tmp_path / "quirpon_rts.sv"
    top.write_text(text.replace(valid + ready, ready + valid))
    status, output = run("check", "--table", "doc/specification.rst", "Ports", top, top="quirpon_rts")
    assert status == 1, output
    assert "port 14 is rtx_ready, where rtx_valid belongs" in output


def test_missing_view_fails(tmp_path):
    status, output = run("check", *CASE_TABLE, tmp_path / "pin_order.lef")
    assert status == 1
    assert "FAIL" in output


def test_missing_table_fails():
    status, output = run("check", "--table", CASES / "pin_order_table.rst", "Pins", CASES / "pin_order.v")
    assert status == 1
    assert "has no list-table titled Pins" in output
