#!/usr/bin/env python3
# ------------------------------------------------------------------
# equiv.py  Equivalence job for eqcheck against the RTL
# ------------------------------------------------------------------
"""Prove a gate netlist equal to the RTL with eqcheck.

The reference is written by 'gatesyn ref'. Output ports that only the
netlist drives (scan outputs) are removed from both designs, and the
inputs that scan adds are held by constants. eqcheck refuses inputs
in its working folder and paths through a symbolic link, so the job
runs in the real folder with its inputs one folder below.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200, help="wall seconds")
    return parser.parse_args()


def drop_output_ports(text, top, ports):
    """Turn the named outputs of the top into plain wires."""
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv: the netlist has no port {' '.join(missing)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration for {port}")
    return text


def main():
    arguments = parse_arguments()
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Candidate
    with open(arguments.netlist) as source:
        netlist = source.read()
    if arguments.remove_port:
        netlist = drop_output_ports(netlist, arguments.top, arguments.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    # Reference
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(arguments.threads)]
    for library in arguments.lib:
        command += ["--lib", library]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += [os.path.abspath(path) for path in arguments.rtl]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "ref.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout)
        sys.exit(f"equiv: the reference was not written (exit {result.returncode})")

    # An x in the reference lets any value pass only where the findings
    # show that the RTL leaves a value open.
    with open(os.path.join(inputs, "ref.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    open_values = kinds & {"x", "undriven", "full_case", "parallel_case"}

    hints = []
    for number, folder in enumerate(arguments.hints):
        if os.path.isdir(folder):
            copy = os.path.join(inputs, f"hints{number}")
            shutil.copytree(folder, copy)
            hints.append(os.path.relpath(copy, work))

    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    holds = dict(item.split("=", 1) for item in arguments.hold)
    boxes = "in/ref.v.boxes"
    job = [
        f"input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {listed(arguments.lib)}",
        f"mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        f"coarse_cells: true",
        f"clock: {listed(arguments.clock)}",
        f"report_json: 'report.json'",
        f"log_file: 'eqcheck.log'",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
    ]
    if len(arguments.clock) > 1:
        job.append("control_rule: off")
    if holds:
        job.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in holds.items()) + "}")
    if hints:
        job.append(f"hints: {listed(hints)}")
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    outcome = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"equiv: {outcome} (exit {result.returncode}); job and log in {work}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
