#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_vt_mix.py  SLVT share of the standard cells
# ------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_LIMIT_PCT = 28.0


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("the DEF has no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_of_verilog(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    return re.findall(r"^\s*(\\\S+|\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def count(path):
    text = Path(path).read_text()
    masters = masters_of_def(text) if str(path).endswith(".def") else masters_of_verilog(text)
    counts = {vt: 0 for vt in VT_NAMES}
    physical = 0
    other = {}
    for master in masters:
        match = CELL.match(master)
        if not match:
            if master != "module":
                other[master] = other.get(master, 0) + 1
            continue
        if PHYSICAL.match(match.group(1)):
            physical += 1
            continue
        counts[match.group(2)] += 1
    return counts, physical, other


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="gate-level Verilog or DEF")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        counts, physical, other = count(args.design)
    except (OSError, ValueError) as error:
        print(f"vt mix: FAIL: {error}")
        return 1

    total = sum(counts.values())
    print(f"vt mix: {args.design}")
    print(f"  {'Vt':5}  {'cells':>7}  {'share':>6}")
    for vt, name in VT_NAMES.items():
        share = 100.0 * counts[vt] / total if total else 0.0
        print(f"  {name:5}  {counts[vt]:>7}  {share:>5.1f}%")
    print(f"  {'total':5}  {total:>7}")
    print(f"  not counted: {physical} tap, fill and decap cells, "
          f"{sum(other.values())} other instances ({', '.join(sorted(other)[:6]) or 'none'})")
    if total == 0:
        print("vt mix: FAIL: no standard cells found")
        return 1
    slvt = 100.0 * counts["SL"] / total
    verdict = "PASS" if slvt <= args.limit else "FAIL"
    print(f"vt mix: SLVT {slvt:.1f}% of {total} cells, limit {args.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
