#!/usr/bin/env python3
# ------------------------------------------------------------------
# analyze.py  Runs an OpenROAD Tcl script in laypnr
# ------------------------------------------------------------------
import argparse
import subprocess
import sys

ROUTER = "laypnr"


def main():
    parser = argparse.ArgumentParser(description="Run a Tcl script in the router's shell and exit.")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("script")
    args = parser.parse_args()
    command = [ROUTER, "-exit", "-no_splash", "-threads", str(args.threads), args.script]
    print("analyze:", " ".join(command), file=sys.stderr, flush=True)
    return subprocess.run(command).returncode


if __name__ == "__main__":
    sys.exit(main())
