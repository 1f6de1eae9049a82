#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_ack_commit.py  ACK commit latency and walk-slot holds
# ------------------------------------------------------------------
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

COMMIT_BOUND = 6
TIGHT_BOUND = COMMIT_BOUND - 1
BANKS = 4
HALVES = 2
MIX_SUFFIXES = ["", "_2to1", "_saturation"]
PROBES = "tb/probes/quirpon_rts_probes.sv"

COMMIT_LINE = re.compile(r"^ACK commit: bank (\d+) half (\d+) conn (\d+) accepted on edge (\d+), "
                         r"written on edge (\d+), (\d+) cycles$", re.M)
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\S+)$", re.M)
BOUND_ERROR = re.compile(r"committed after (\d+) cycles, above the bound of (\d+)")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Log readers
# ------------------------------------------------------------------
def passed(log):
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b", log, re.M)
    return bool(verdicts) and verdicts[-1] == "PASS" and "FAIL" not in verdicts


def read_commits(log):
    cases = {}
    for bank, half, conn, accepted, written, cycles in COMMIT_LINE.findall(log):
        key = (int(bank), int(half))
        if int(written) - int(accepted) + 1 != int(cycles):
            raise CheckError(f"conn {conn}: edges {accepted} to {written} do not give {cycles} cycles")
        cases[key] = max(cases.get(key, 0), int(cycles))
    missing = [f"bank {bank} half {half}" for bank in range(BANKS) for half in range(HALVES)
               if (bank, half) not in cases]
    if missing:
        raise CheckError("no lone ACK measured for " + ", ".join(missing))
    figures = dict(FIGURE_LINE.findall(log))
    if "ack_commit_cycles" not in figures:
        raise CheckError("the run printed no ack_commit_cycles figure")
    if int(figures["ack_commit_cycles"]) != max(cases.values()):
        raise CheckError(f"ack_commit_cycles {figures['ack_commit_cycles']} is not the largest case "
                         f"({max(cases.values())})")
    return cases


def judge_commits(log, bound):
    cases = read_commits(log)
    slow = {key: cycles for key, cycles in cases.items() if cycles > bound}
    if slow:
        listed = ", ".join(f"bank {bank} half {half} {cycles}" for (bank, half), cycles in sorted(slow.items()))
        raise CheckError(f"above {bound} cycles: {listed}")
    if not passed(log):
        raise CheckError("the run did not end with BENCH PASS")
    return cases


def judge_tight_run(log, bound):
    errors = [int(cycles) for cycles, limit in BOUND_ERROR.findall(log) if int(limit) == bound]
    if passed(log) or not errors:
        raise CheckError(f"the run with a bound of {bound} cycles did not fail")
    return len(errors)


def read_holds(log):
    figures = dict(FIGURE_LINE.findall(log))
    rows = []
    for suffix in MIX_SUFFIXES:
        names = [f"events_per_cycle{suffix}", f"walk_hold_mean_cycles{suffix}",
                 f"walk_hold_p99_cycles{suffix}", f"link_accesses_per_cycle{suffix}"]
        absent = [name for name in names if name not in figures]
        if absent:
            raise CheckError("the workload run printed no " + ", ".join(absent))
        rows.append([suffix or "_1to1"] + [float(figures[name]) for name in names])
    if not passed(log):
        raise CheckError("the workload run did not end with BENCH PASS")
    return rows


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
def sources(design, work):
    files = design["bench"]["files"] + design["files"] + [PROBES]
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"{path} not found")

    # Kit cells instantiated in the RTL (clock gates) need models.
    models = cell_models.models_for_sources(design["files"], work)
    if models:
        files.append(str(models))
    return files


def simulate(simulator, design, files, work, name, plusargs, threads):
    period = design["clocks"][0]["period_ns"]
    log_path = work / f"{name}.log"
    command = [*simulator, "--top", design["bench"]["top"], "--threads", str(threads), "--gate",
               *files, *plusargs, f"+period_ns={period}"]
    with open(log_path, "w") as log_file:
        subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, timeout=1800)
    return log_path.read_text()


def main():
    parser = argparse.ArgumentParser(description="ACK commit latency per bank and record half, "
                                                 "and walk-slot holds per mix, from probed bench runs.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulate", nargs="+", required=True, help="command that runs a bench")
    parser.add_argument("--logs", nargs=3, metavar=("REGISTERS", "TIGHT", "WORKLOAD"),
                        help="judge these logs instead of running the simulator")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        if args.logs:
            registers, tight, workload = (Path(path).read_text() for path in args.logs)
        else:
            design = json.loads(Path(args.design).read_text())
            files = sources(design, work)
            registers = simulate(args.simulate, design, files, work, "registers", ["+test=registers"],
                                 args.threads)
            tight = simulate(args.simulate, design, files, work, "registers_tight",
                             ["+test=registers", f"+ack_commit_bound={TIGHT_BOUND}"], args.threads)
            workload = simulate(args.simulate, design, files, work, "workload", ["+test=workload"],
                                args.threads)
        cases = judge_commits(registers, COMMIT_BOUND)
        failures = judge_tight_run(tight, TIGHT_BOUND)
        holds = read_holds(workload)
    except (OSError, KeyError, ValueError, subprocess.TimeoutExpired, CheckError) as error:
        print(f"ack commit: FAIL: {error}")
        return 1

    print("ack commit: cycles from the ACK handshake to the record write, idle block")
    print("  bank  half 0  half 1")
    for bank in range(BANKS):
        print(f"  {bank:>4}  {cases[(bank, 0)]:>6}  {cases[(bank, 1)]:>6}")
    print(f"ack commit: largest {max(cases.values())} cycles, bound {COMMIT_BOUND}; "
          f"a bound of {TIGHT_BOUND} failed {failures} cases as it must")
    print("walk slots:  mix          events/cycle  hold mean  hold p99  link accesses/cycle")
    for suffix, rate, mean, p99, links in holds:
        print(f"             {suffix[1:]:<12} {rate:>12.3f}  {mean:>9.1f}  {p99:>8.0f}  {links:>19.3f}")
    print("ack commit: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
