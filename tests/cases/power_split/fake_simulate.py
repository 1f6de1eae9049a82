#!/usr/bin/env python3
# ------------------------------------------------------------------
# fake_simulate.py  Stand-in simulator for the tiny power-split case
# ------------------------------------------------------------------
# FAKE_FAULT=markers leaves out the window markers, and
# FAKE_FAULT=simulation fails the idle run.
import argparse
import os
import sys

# Toggles of each net over the window: a gate that opens in half the
# cycles, a gate below it in a quarter, and a few data nets.
TOGGLES = {"clk": 200, "root_clk": 200, "rtl_clk": 100, "gated_clk": 50, "leaf_clk": 50,
           "en": 4, "enable": 4, "d\\[0\\]": 20, "held": 20, "engine_d": 10, "shared": 6}


def write_saif(path, duration):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", "(INSTANCE tiny_tb", "(INSTANCE dut", "(NET"]
    for net, toggles in TOGGLES.items():
        lines.append(f"({net} (T0 {duration // 2}) (T1 {duration - duration // 2}) (TX 0) (TC {toggles}))")
    lines += [")", ")", ")", ")"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top")
    parser.add_argument("--threads")
    parser.add_argument("--gate", action="store_true")
    parser.add_argument("--saif")
    parser.add_argument("--saif-from-ps", type=int, default=0)
    parser.add_argument("--stop-ps", type=int)
    args, rest = parser.parse_known_args()
    test = next((word.split("=", 1)[1] for word in rest if word.startswith("+test=")), "workload")
    fault = os.environ.get("FAKE_FAULT", "")
    if fault == "simulation" and test == "idle":
        print("$error: the idle run went wrong")
        return 1
    if fault != "markers":
        if test == "idle":
            print("FIGURE parked_start_ns 100.0\nFIGURE parked_end_ns 211.1")
        else:
            print("FIGURE workload_start_ns 50.0\nFIGURE workload_end_ns 161.1")
    if args.saif:
        end = args.stop_ps if args.stop_ps and args.stop_ps < 10**9 else 222200
        write_saif(args.saif, end - args.saif_from_ps)
    print("BENCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
