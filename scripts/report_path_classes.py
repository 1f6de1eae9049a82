#!/usr/bin/env python3
# ------------------------------------------------------------------
# report_path_classes.py  Worst setup paths grouped by class
# ------------------------------------------------------------------
import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "path_classes.tcl"
DEFAULT_ANALYZE = [sys.executable, str(ROOT / "tools" / "analyze.py")]
MACRO_PREFIX = "fakeram"


def read_units(path):
    units = []
    for line in Path(path).read_text().splitlines():
        unit, *prefixes = line.split()
        units += [(prefix, unit) for prefix in prefixes]
    return sorted(units, key=lambda item: -len(item[0]))


def unit_of(instance, units):
    for prefix, unit in units:
        if instance.startswith(prefix):
            return unit
    return "other"


def classify(check, units):
    points = check["source_path"]
    data = [point for point in points if point.get("arrival") is not None]
    start, end = data[0], data[-1]
    # The launch flop's clock pin and its output are the first data points
    launch = next((point for point in data if point["instance"] and point["pin"].endswith(("/QN", "/Q"))), None)
    kinds = []
    if not start["instance"]:
        kinds.append("port in")
    elif start["cell"].startswith(MACRO_PREFIX) or (launch and launch["cell"].startswith(MACRO_PREFIX)):
        kinds.append("macro read")
    if end["cell"].startswith(MACRO_PREFIX):
        kinds.append("macro write")
    elif not end["instance"]:
        kinds.append("port out")
    start_instance = check["startpoint"].rsplit("/", 1)[0] if "/" in check["startpoint"] else ""
    end_instance = check["endpoint"].rsplit("/", 1)[0] if "/" in check["endpoint"] else ""
    start_unit = unit_of(start_instance, units) if start_instance else "port"
    end_unit = unit_of(end_instance, units) if end_instance else "port"

    wire = cell = 0.0
    instances = set()
    for previous, point in zip(data, data[1:]):
        step = point["arrival"] - previous["arrival"]
        if point["instance"] and point["instance"] == previous["instance"]:
            cell += step
        else:
            wire += step
        if point["instance"]:
            instances.add(point["instance"])
    levels = max(0, len(instances) - 1)
    return {"class": (start_unit, end_unit, ", ".join(kinds) or "register"),
            "slack": check["slack"] * 1e12, "levels": levels, "wire": wire * 1e12, "cell": cell * 1e12,
            "start": check["startpoint"], "end": check["endpoint"]}


def main():
    parser = argparse.ArgumentParser(description="Group the worst setup paths of clk by start and end unit.")
    parser.add_argument("--design", required=True, help="database or DEF")
    parser.add_argument("--spef", help="extracted parasitics; without them global routes are estimated")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--count", type=int, default=3000, help="worst endpoints read")
    parser.add_argument("--below", type=float, default=50.0, help="slack (ps) that counts an endpoint as near")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--analyze", nargs="+", default=DEFAULT_ANALYZE)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    out = work / "paths.json"
    for stale in (out, Path(f"{out}.units")):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ, PATHS_DESIGN=str(Path(args.design).resolve()), PATHS_OUT=str(out.resolve()),
                       PATHS_COUNT=str(args.count), LAYOUT_SDC=args.sdc,
                       PATHS_SPEF=str(Path(args.spef).resolve()) if args.spef else "")
    log = work / "paths.log"
    with open(log, "w") as stream:
        status = subprocess.run([*args.analyze, "--threads", str(args.threads), str(SCRIPT)], stdout=stream,
                                stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode
    if status != 0 or not out.is_file():
        print(f"path classes: FAIL: the timing session failed (exit {status}), see {log}")
        return 1
    checks = [check for check in json.loads(out.read_text())["checks"] if check.get("target_clock") == "clk"]
    checks = sorted(checks, key=lambda check: check["slack"])[:args.count]
    if not checks:
        print("path classes: FAIL: no path in the report")
        return 1
    units = read_units(f"{out}.units")

    groups = defaultdict(list)
    for check in checks:
        path = classify(check, units)
        groups[path["class"]].append(path)

    print(f"path classes: {args.design}, {len(checks)} worst clk endpoints, "
          f"{'extracted' if args.spef else 'global-route'} wires")
    print(f"  {'start':11} {'end':11} {'kind':22} {'ends':>5} {'<' + format(args.below, 'g') + ' ps':>7} "
          f"{'worst ps':>9} {'levels':>6} {'cell ps':>8} {'wire ps':>8}  worst endpoint")
    for key, paths in sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1])):
        worst = min(paths, key=lambda path: path["slack"])
        near = sum(1 for path in paths if path["slack"] < args.below)
        print(f"  {key[0]:11} {key[1]:11} {key[2]:22} {len(paths):5d} {near:7d} {worst['slack']:9.1f} "
              f"{worst['levels']:6d} {worst['cell']:8.1f} {worst['wire']:8.1f}  {worst['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
