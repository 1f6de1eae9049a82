#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_four_state.py  Four-state reset run of the block
# ------------------------------------------------------------------
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_SIMULATE = [sys.executable, str(ROOT / "tools" / "simulate.py")]
DEFAULT_BENCH = ROOT / "tests" / "four_state_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Control outputs stay known after both resets.")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL, or macro models beside --netlist")
    parser.add_argument("--netlist", help="gate-level netlist, run with the kit's cell models")
    parser.add_argument("--bench", default=str(DEFAULT_BENCH))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulate", nargs="+", default=DEFAULT_SIMULATE)
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    label = args.netlist or "RTL"
    files = [args.bench, *args.sources]
    gate = []
    try:
        for path in files + ([args.netlist] if args.netlist else []):
            if not Path(path).is_file():
                raise FileNotFoundError(f"{path} not found")

        # Kit cells instantiated in the RTL (clock gates) need models too.
        models = cell_models.models_for_sources(args.sources + ([args.netlist] if args.netlist else []), work)
        if models:
            files.append(str(models))
            gate = ["--gate"]
        if args.netlist:
            files.append(args.netlist)
    except (OSError, ValueError) as error:
        print(f"four state: FAIL: {error}")
        return 1

    command = [*args.simulate, "--top", "four_state_tb", "--threads", str(args.threads), *gate, *files]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log_path = work / "simulation.log"
    log_path.write_text(result.stdout)

    for line in result.stdout.splitlines():
        if re.match(r"^(CHECK|INIT|UNKNOWN) ", line):
            print(f"  {line}")
    verdicts = re.findall(r"^FOUR STATE (PASS|FAIL)$", result.stdout, re.M)
    elapsed = time.time() - started
    if result.returncode != 0 or not verdicts:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        print(f"four state: FAIL: the run on {label} did not finish (exit {result.returncode}), "
              f"see {log_path}\n{tail}")
        return 1
    print(f"four state: {label}: {verdicts[-1]} in {elapsed:.0f} s, log in {log_path}")
    return 0 if verdicts[-1] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
