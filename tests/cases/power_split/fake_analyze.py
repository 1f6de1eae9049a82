#!/usr/bin/env python3
# ------------------------------------------------------------------
# fake_analyze.py  Stand-in analysis for the tiny power-split case
# ------------------------------------------------------------------
# FAKE_FAULT=unparsed adds a line that is no instance row, and
# FAKE_FAULT=mismatch reports group totals that the rows miss.
import argparse
import os
import shutil
import sys
from pathlib import Path

CASE = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads")
    parser.add_argument("script")
    args = parser.parse_args()
    fault = os.environ.get("FAKE_FAULT", "")
    if args.script.endswith("report_hold_cells.tcl"):
        print((CASE / "tiny_hold.log").read_text(), end="")
        return 0

    report = Path(os.path.splitext(os.environ["POWER_SAIF"])[0] + "_instances.txt")
    shutil.copy(CASE / "tiny_instances.txt", report)
    if fault == "unparsed":
        with open(report, "a") as stream:
            stream.write("Warning: 3 instances have no activity\n")
    total = 1.061e-3 if fault != "mismatch" else 1.071e-3
    print("Annotated 20 pin activities.")
    print("Group                    Internal    Switching      Leakage        Total")
    print("Sequential           1.490000e-05 8.000000e-07 3.000000e-07 1.600000e-05  1.5%")
    print("Macro                9.000000e-04 0.000000e+00 1.000000e-04 1.000000e-03 94.3%")
    print(f"Total                9.400000e-04 2.000000e-05 1.010000e-04 {total:.6e} 100.0%")
    print(f"POWER_INSTANCES 17 {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
