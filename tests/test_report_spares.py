# ------------------------------------------------------------------
# test_report_spares.py  Spare-cell report on small DEF files
# ------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "report_spares.py"
CASES = ROOT / "tests" / "cases"
GOOD = CASES / "spares_good.def"
SETTINGS = CASES / "spares_settings.tcl"
USED = CASES / "spares_used.def"
USED_LIST = CASES / "spares_used.txt"


def run_report(design, reference=GOOD, settings=SETTINGS, used=None, clusters=None):
    command = [sys.executable, str(SCRIPT), "--def", str(design), "--reference", str(reference),
               "--settings", str(settings), "--lef", str(CASES / "spares.lef")]
    if used is not None:
        command += ["--used", str(used)]
    if clusters is not None:
        command += ["--clusters", str(clusters)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, old, new, source=GOOD):
    text = source.read_text()
    assert old in text
    path = tmp_path / "edited.def"
    path.write_text(text.replace(old, new))
    return path


def test_tied_cluster_passes():
    status, output = run_report(GOOD)
    assert status == 0, output
    assert "report spares: PASS, 5 spare cells in 1 clusters" in output
    assert "north             1 registers    16.8 um" in output


def test_cluster_count_is_held():
    status, output = run_report(GOOD, clusters=1)
    assert status == 0, output
    status, output = run_report(GOOD, clusters=24)
    assert status == 1, output
    assert "FAULT 1 clusters, not the 24 required" in output


def test_floating_input_and_loaded_output_fail():
    status, output = run_report(CASES / "spares_faulty.def")
    assert status == 1, output
    assert "spare_c0_inv_0/A: input floating" in output
    assert "spare_c0_nand2_0/Y: output drives 1 load(s), first u_north.g1/A" in output
    assert "report spares: FAIL, 2 faults" in output


def test_moved_and_resized_spares_fail(tmp_path):
    moved = edited(tmp_path, "spare_c0_inv_0 INVx2 + FIXED ( 10324 10270 )",
                   "spare_c0_inv_0 INVx2 + FIXED ( 10378 10270 )")
    status, output = run_report(moved)
    assert status == 1, output
    assert "spare_c0_inv_0: moved" in output

    resized = edited(tmp_path, "spare_c0_inv_0 INVx2 ", "spare_c0_inv_0 NAND2x1 ")
    status, output = run_report(resized)
    assert status == 1, output
    assert "spare_c0_inv_0: resized from INVx2 to NAND2x1" in output


def test_missing_spare_fails(tmp_path):
    design = edited(tmp_path, "- spare_c0_inv_0 INVx2 + FIXED ( 10324 10270 ) FS ;\n", "")
    status, output = run_report(design)
    assert status == 1, output
    assert "spare_c0_inv_0: missing" in output


def test_used_spare_passes():
    status, output = run_report(USED, used=USED_LIST)
    assert status == 0, output
    assert "report spares: PASS, 5 spare cells in 1 clusters, 1 used" in output

    status, output = run_report(USED)
    assert status == 1, output
    assert "spare_c0_nand2_0/Y: output drives 1 load(s), first u_north.g1/A" in output


def test_unused_spare_with_load_fails(tmp_path):
    design = edited(tmp_path, "( spare_c0_nand2_0 Y ) ( u_north.g1 A )",
                    "( spare_c0_nand2_0 Y ) ( u_north.g1 A ) ;\n- n_other ( spare_c0_inv_0 Y ) ( u_south.r0 SI )",
                    source=USED)
    status, output = run_report(design, used=USED_LIST)
    assert status == 1, output
    assert "spare_c0_inv_0/Y: output drives 1 load(s), first u_south.r0/SI" in output
    assert "spare_c0_nand2_0" not in output.split("Spares by cluster")[1]


def test_used_spare_on_a_foreign_tie_fails(tmp_path):
    design = edited(tmp_path, "- spare_c0_tiehi TIEHIx1 + FIXED ( 10540 10270 ) FS ;",
                    "- spare_c0_tiehi TIEHIx1 + FIXED ( 10540 10270 ) FS ;\n"
                    "- spare_c1_tiehi TIEHIx1 + FIXED ( 20000 10270 ) FS ;", source=USED)
    design.write_text(design.read_text().replace(
        "COMPONENTS 9 ;", "COMPONENTS 10 ;").replace(
        "- spare_c0_high ( spare_c0_tiehi H ) ( spare_c0_nand2_0 B )",
        "- spare_c0_high ( spare_c0_tiehi H ) ;\n- spare_c1_high ( spare_c1_tiehi H ) ( spare_c0_nand2_0 B )"))
    reference = tmp_path / "reference.def"
    reference.write_text(design.read_text())
    status, output = run_report(design, reference=reference, used=USED_LIST)
    assert status == 1, output
    assert "spare_c0_nand2_0/B: input of a used spare on spare_c1_high, the tie of spare_c1_tiehi" in output


def test_used_list_faults(tmp_path):
    listed = tmp_path / "used.txt"
    listed.write_text("spare_c0_nand2_0\nspare_c3_or2_1\n")
    status, output = run_report(USED, used=listed)
    assert status == 1, output
    assert "spare_c3_or2_1: listed as used, not in the reference" in output

    listed.write_text("u_north.g1\n")
    status, output = run_report(USED, used=listed)
    assert status == 1, output
    assert "'u_north.g1' is not a spare name" in output

    status, output = run_report(USED, used=tmp_path / "absent.txt")
    assert status == 1, output
    assert "used list" in output and "not found" in output


def test_distance_over_the_limit_fails(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text(SETTINGS.read_text().replace("spare_distance     20.0", "spare_distance     15.0"))
    status, output = run_report(GOOD, settings=settings)
    assert status == 1, output
    assert "unit north: u_north.r0 is 16.8 um from the nearest cluster" in output


def test_missing_file_fails(tmp_path):
    status, output = run_report(tmp_path / "absent.def")
    assert status == 1, output
    assert "not found" in output

    status, output = run_report(GOOD, reference=tmp_path / "absent.def")
    assert status == 1, output
    assert "not found" in output


def test_unreadable_line_fails(tmp_path):
    design = edited(tmp_path, "PLACED ( 4000 2000 ) N", "PLACED ( 4000 two ) N")
    status, output = run_report(design)
    assert status == 1, output
    assert "can't parse the placement of u_south.r0" in output

    design = edited(tmp_path, "- n_qn ( u_north.r0 QN )", "n_qn ( u_north.r0 QN )")
    status, output = run_report(design)
    assert status == 1, output
    assert "can't parse net" in output
