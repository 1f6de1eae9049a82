#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_clock_tree.py  Clock insertion delay and skew per clock
# ------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_ANALYZE = [sys.executable, str(ROOT / "tools" / "analyze.py")]
TREE_SCRIPT = ROOT / "scripts" / "clock_tree.tcl"
CLOCKS = ("clk", "pclk")

# The tree builder keeps leaf nets far below this many clock pins, so a
# wider clock net means that no tree was built there.
MAX_TREE_FANOUT = 100


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of each clock after clock tree synthesis.")
    parser.add_argument("design", help="database (.odb) or DEF after clock tree synthesis")
    parser.add_argument("--spef", help="extracted parasitics; without them they are estimated")
    parser.add_argument("--sdc", help="constraints in place of the layout's")
    parser.add_argument("--clocks", nargs="+", default=list(CLOCKS))
    parser.add_argument("--max-fanout", type=int, default=MAX_TREE_FANOUT)
    parser.add_argument("--max-skew-ps", type=float)
    parser.add_argument("--max-insertion-ps", type=float)
    parser.add_argument("--log", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--analyze", nargs="+", default=DEFAULT_ANALYZE)
    args = parser.parse_args()

    started = time.time()
    print(f"clock tree: {args.design}")
    if not Path(args.design).is_file():
        print(f"clock tree: FAIL: no database after clock tree synthesis at {args.design}")
        return 1
    if args.spef and not Path(args.spef).is_file():
        print(f"clock tree: FAIL: {args.spef} not found")
        return 1

    environment = dict(os.environ, TREE_DESIGN=str(Path(args.design).resolve()),
                       TREE_SPEF=str(Path(args.spef).resolve()) if args.spef else "",
                       TREE_CLOCKS=" ".join(args.clocks),
                       TREE_SDC=str(Path(args.sdc).resolve()) if args.sdc else "")
    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([*args.analyze, "--threads", str(args.threads), str(TREE_SCRIPT)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment, cwd=ROOT)
    log.write_text(result.stdout)
    structure = {m[0]: (int(m[1]), int(m[2]), int(m[3]), m[4])
                 for m in re.findall(r"^TREE_STRUCTURE (\S+) (\d+) (\d+) (\d+) \{(.*)\}$", result.stdout, re.M)}
    latency = {}
    for line in re.findall(r"^TREE_LATENCY (.*)$", result.stdout, re.M):
        fields = re.findall(r"\{[^}]*\}|\S+", line)
        latency[fields[0]] = [field.strip("{}") for field in fields[1:]]
    parasitics = re.findall(r"^TREE_PARASITICS (.*)$", result.stdout, re.M)
    if result.returncode != 0 or set(args.clocks) - set(structure) or set(args.clocks) - set(latency):
        tail = "\n".join(result.stdout.splitlines()[-12:])
        print(f"clock tree: FAIL: the analysis did not finish (exit {result.returncode}), see {log}\n{tail}")
        return 1

    failures = []
    print(f"  slow corner, derates off, parasitics {parasitics[-1] if parasitics else 'unknown'}")
    print(f"  {'clock':6}  {'repeaters':>9}  {'gates':>5}  {'sinks':>6}  {'min ps':>7}  {'mean ps':>7}  "
          f"{'max ps':>7}  {'skew ps':>7}")
    for clock in args.clocks:
        repeaters, gates, widest, widest_net = structure[clock]
        fields = latency[clock]
        count, unclocked = int(fields[0]), int(fields[1])
        if repeaters == 0 or widest > args.max_fanout:
            failures.append(f"{clock} has no clock tree: {repeaters} repeaters, and net {widest_net} "
                            f"drives {widest} clock pins directly")
        if count == 0:
            failures.append(f"{clock} reaches no register or macro clock pin")
            print(f"  {clock:6}  {repeaters:>9}  {gates:>5}  {0:>6}")
            continue
        low, mean, high = (float(value) for value in fields[2:5])
        skew = high - low
        print(f"  {clock:6}  {repeaters:>9}  {gates:>5}  {count:>6}  {low:>7.1f}  {mean:>7.1f}  "
              f"{high:>7.1f}  {skew:>7.1f}")
        print(f"          earliest {fields[5]}, latest {fields[6]}")
        if unclocked:
            failures.append(f"{clock}: {unclocked} clock pins have no propagated arrival")
        if args.max_skew_ps is not None and skew > args.max_skew_ps:
            failures.append(f"{clock}: skew {skew:.1f} ps over {args.max_skew_ps:g} ps")
        if args.max_insertion_ps is not None and high > args.max_insertion_ps:
            failures.append(f"{clock}: insertion delay {high:.1f} ps over {args.max_insertion_ps:g} ps")

    print(f"  analysed in {time.time() - started:.0f} s, log in {log}")
    for failure in failures:
        print(f"clock tree: {failure}")
    print(f"clock tree: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
