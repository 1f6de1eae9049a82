#!/usr/bin/env python3
# ------------------------------------------------------------------
# simulate.py  Runs poppy for the project's checks
# ------------------------------------------------------------------
import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

SIMULATOR = "poppy"


def main():
    parser = argparse.ArgumentParser(description="Run a bench in the simulator, in four states.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gate", action="store_true", help="netlist with cell models: specify blocks off")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--saif", help="switching activity of the whole bench, written by the simulator")
    parser.add_argument("--saif-from-ps", type=int)
    parser.add_argument("--stop-ps", type=int, help="end the run at this time, which is not a failure")
    parser.add_argument("files", nargs="+", help="sources, then +plusargs")
    args = parser.parse_args()

    command = [SIMULATOR, "sim", *args.files, "--top", args.top,
               "--threads", str(args.threads), "--seed", str(args.seed)]
    if args.gate:
        command.append("-nospecify")
    if args.saif:
        command += ["--activity", args.saif]
        if args.saif_from_ps is not None:
            command += ["--activity-from", str(args.saif_from_ps)]
    if args.stop_ps is not None:
        command += ["-timeout", str(args.stop_ps)]

    with tempfile.TemporaryDirectory() as scratch:
        status_file = Path(scratch) / "status"
        command += ["--status", str(status_file), "--status-ended"]
        print("simulate:", " ".join(command), file=sys.stderr, flush=True)
        result = subprocess.run(command)
        status = status_file.read_text().split() if status_file.exists() else []

    # A run cut at --stop-ps exits 1 with "timeout" in its status.
    if args.stop_ps is not None and "timeout" in status:
        print(f"simulate: stopped at {args.stop_ps} ps as asked", file=sys.stderr)
        return 0
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
