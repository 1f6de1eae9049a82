#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_power_targets.py  Low-power targets against a reference run
# ------------------------------------------------------------------
import argparse
import json
import sys
from pathlib import Path

CELL_GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
CORNERS = ("SS", "TT", "FF")
CELL_BOUND_MW = 11.10
ARRIVAL_TOLERANCE_PS = 10.0


class CheckError(Exception):
    pass


def read_figures(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} not found")
    try:
        report = json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise CheckError(f"{path} cannot be read: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise CheckError(f"{path} holds no figures")
    names = [*CELL_GROUPS, "macro_power_mw", "power_mw",
             *(f"clock_arrival_clk_func_{corner}_ns" for corner in CORNERS)]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))
               or isinstance(figures.get(name), bool)]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return report.get("name", str(path)), figures


def run(args):
    name, figures = read_figures(args.report)
    reference_name, reference = read_figures(args.reference)
    passed = True

    # Standard cells by group
    print(f"  {'power (mW)':24}  {name:>18}  {reference_name:>18}")
    for group in (*CELL_GROUPS, "macro_power_mw", "power_mw"):
        print(f"  {group:24}  {figures[group]:>18.3f}  {reference[group]:>18.3f}")
    cells = sum(figures[group] for group in CELL_GROUPS)
    reference_cells = sum(reference[group] for group in CELL_GROUPS)
    cells_passed = cells <= args.cell_bound_mw
    passed &= cells_passed
    print(f"  standard cells {cells:.3f} mW against {reference_cells:.3f} mW "
          f"({100.0 * (cells / reference_cells - 1):+.1f}%), bound {args.cell_bound_mw:g} mW: "
          f"{'PASS' if cells_passed else 'FAIL'}")
    print(f"  SRAM figure {figures['macro_power_mw']:.3f} mW against {reference['macro_power_mw']:.3f} mW "
          f"(reported, no target)")

    # Mean clk insertion delay by corner
    for corner in CORNERS:
        figure = f"clock_arrival_clk_func_{corner}_ns"
        arrival = 1e3 * figures[figure]
        reference_arrival = 1e3 * reference[figure]
        difference = arrival - reference_arrival
        corner_passed = abs(difference) <= args.arrival_tolerance_ps
        passed &= corner_passed
        print(f"  clk mean insertion at {corner} {arrival:.1f} ps against {reference_arrival:.1f} ps "
              f"({difference:+.1f} ps, within {args.arrival_tolerance_ps:g}): "
              f"{'PASS' if corner_passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power and insertion delay against a reference.")
    parser.add_argument("--report", required=True, help="sign-off report.json of the revision")
    parser.add_argument("--reference", required=True, help="sign-off report.json of the reference revision")
    parser.add_argument("--cell-bound-mw", type=float, default=CELL_BOUND_MW)
    parser.add_argument("--arrival-tolerance-ps", type=float, default=ARRIVAL_TOLERANCE_PS)
    args = parser.parse_args()
    print(f"power targets: {args.report} against {args.reference}")
    try:
        passed = run(args)
    except CheckError as error:
        print(f"power targets: FAIL: {error}")
        return 1
    print(f"power targets: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
