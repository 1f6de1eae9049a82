# ------------------------------------------------------------------
# test_ack_commit.py  ACK commit check on written logs
# ------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_ack_commit.py"


def commit_log(cycles, skip=None, verdict="PASS"):
    lines = []
    for bank in range(4):
        for half in range(2):
            if (bank, half) == skip:
                continue
            accepted = 6000 + 66 * (2 * bank + half)
            lines.append(f"ACK commit: bank {bank} half {half} conn {768 + bank + 4 * half} accepted on edge "
                         f"{accepted}, written on edge {accepted + cycles - 1}, {cycles} cycles")
    lines.append(f"FIGURE ack_commit_cycles {cycles}")
    lines.append(f"BENCH {verdict}")
    return "\n".join(lines) + "\n"


def tight_log(fails=True):
    if not fails:
        return commit_log(6)
    return commit_log(6, verdict="FAIL").replace(
        "BENCH FAIL", "ERROR cycle 6036: ACK to conn 768 committed after 6 cycles, above the bound of 5\n"
                      "BENCH FAIL")


def workload_log():
    lines = []
    for suffix in ["", "_2to1", "_saturation"]:
        lines += [f"FIGURE events_per_cycle{suffix} 1.05", f"FIGURE walk_hold_mean_cycles{suffix} 20.0",
                  f"FIGURE walk_hold_p99_cycles{suffix} 50", f"FIGURE link_accesses_per_cycle{suffix} 1.4"]
    return "\n".join(lines) + "\nBENCH PASS\n"


def run_check(tmp_path, registers, tight, workload):
    paths = []
    for name, text in [("registers", registers), ("tight", tight), ("workload", workload)]:
        path = tmp_path / f"{name}.log"
        path.write_text(text)
        paths.append(str(path))
    result = subprocess.run([sys.executable, str(SCRIPT), "--work", str(tmp_path / "work"),
                             "--simulate", "unused", "--logs", *paths], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_six_cycles_pass(tmp_path):
    status, output = run_check(tmp_path, commit_log(6), tight_log(), workload_log())
    assert status == 0, output
    assert "largest 6 cycles, bound 6" in output


def test_seven_cycles_fail(tmp_path):
    status, output = run_check(tmp_path, commit_log(7), tight_log(), workload_log())
    assert status == 1
    assert "above 6 cycles" in output


def test_missing_half_fails(tmp_path):
    status, output = run_check(tmp_path, commit_log(6, skip=(2, 1)), tight_log(), workload_log())
    assert status == 1
    assert "no lone ACK measured for bank 2 half 1" in output


def test_tight_bound_that_passes_fails(tmp_path):
    status, output = run_check(tmp_path, commit_log(6), tight_log(fails=False), workload_log())
    assert status == 1
    assert "bound of 5 cycles did not fail" in output


def test_missing_hold_figure_fails(tmp_path):
    workload = workload_log().replace("FIGURE walk_hold_p99_cycles_2to1 50\n", "")
    status, output = run_check(tmp_path, commit_log(6), tight_log(), workload)
    assert status == 1
    assert "walk_hold_p99_cycles_2to1" in output
