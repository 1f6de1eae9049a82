# ------------------------------------------------------------------
# test_scan_shift.py  Scan shift check on small netlists
# ------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_scan_shift.py"
CASES = ROOT / "tests" / "cases"


def run_check(netlist, work):
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--work", str(work),
                             "--threads", "2"], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_good_chains_shift(tmp_path):
    status, output = run_check(CASES / "scan_good.v", tmp_path)
    assert status == 0, output
    assert "scan shift: PASS" in output
    assert "    8  pclk        2        2" in output


@pytest.mark.parametrize("case, message", [
    ("scan_broken.v", "chain 5: broken after chain5_flop0"),
    ("scan_mixed.v", "chain 3: flops of pclk on a clk chain"),
    ("scan_gated.v", "chain 2: the pattern does not appear at scan_out[2]"),
])
def test_bad_chains_fail(tmp_path, case, message):
    status, output = run_check(CASES / case, tmp_path)
    assert status == 1, output
    assert message in output
    assert "scan shift: FAIL" in output


def test_missing_chain_fails(tmp_path):
    netlist = tmp_path / "missing.v"
    text = (CASES / "scan_good.v").read_text()
    netlist.write_text(text.replace(".Y(scan_out[7])", ".Y(dangling)"))
    status, output = run_check(netlist, tmp_path / "work")
    assert status == 1, output
    assert "chain 7:" in output


def test_missing_netlist_fails(tmp_path):
    status, output = run_check(tmp_path / "absent.v", tmp_path)
    assert status == 1
    assert "FAIL" in output


def test_spare_flops_counted_apart(tmp_path):
    netlist = tmp_path / "spares.v"
    text = (CASES / "scan_good.v").read_text()
    spares = (" wire spare_c0_low;\n"
              " wire spare_c0_q;\n"
              " TIELOx1_ASAP7_75t_L spare_c0_tielo (.L(spare_c0_low));\n"
              " SDFHx1_ASAP7_75t_L spare_c0_sdfh_0 (.CLK(spare_c0_low), .D(spare_c0_low), "
              ".SE(spare_c0_low), .SI(spare_c0_low), .QN(spare_c0_q));\n")
    netlist.write_text(text.replace(" wire zero;\n", " wire zero;\n" + spares))
    status, output = run_check(netlist, tmp_path / "work")
    assert status == 0, output
    assert "scan flops on no chain: 0 of 22" in output
    assert "spare flops (spare_*) on no chain: 1 of 1" in output
