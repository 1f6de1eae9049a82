#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_idle_power.py  Idle power as a share of full load
# ------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import netlist as netlist_reader  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_SIMULATE = [sys.executable, str(ROOT / "tools" / "simulate.py")]
DEFAULT_ANALYZE = [sys.executable, str(ROOT / "tools" / "analyze.py")]
POWER_SCRIPT = ROOT / "scripts" / "activity_power.tcl"

IDLE_LIMIT_PCT = 15.0
REFERENCE_SHARE_PCT = 15.0
RESULT_NAME = "result.json"
CHECK_NAME = "idle power"
CELL_GROUPS = ("Sequential", "Combinational", "Clock")

# Windows by run, with the figures that mark them. The parked window
# follows traffic that leaves the timers armed.
WINDOWS = {"idle": ("idle", "idle_start_ns", "idle_end_ns"),
           "parked": ("idle", "parked_start_ns", "parked_end_ns"),
           "workload": ("workload", "workload_start_ns", "workload_end_ns")}
IDLE_WINDOWS = ("idle", "parked")

# An unknown net hides its toggles from the analysis. In the parked
# window at most this share of the nets may be X for over half the window.
PARKED_UNKNOWN_BOUND_PCT = 0.1


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
def simulate(args, sources, test, log_path, saif=None, window=None):
    command = [*args.simulate, "--top", args.bench_top, "--gate", "--threads", str(args.threads)]
    if saif:
        command += ["--saif", str(saif), "--saif-from-ps", str(window[0]), "--stop-ps", str(window[1])]
    command += [*sources, f"+test={test}"]
    if args.bench_period_ns is not None:
        command.append(f"+period_ns={args.bench_period_ns}")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log_path.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-12:])
        raise CheckError(f"the {test} run on the netlist failed (exit {result.returncode}), "
                         f"see {log_path}\n{tail}")
    return result.stdout


def window_of(output, window, cycles, period_ns):
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)$", output, re.M))
    test, start_name, end_name = WINDOWS[window]
    if start_name not in figures or end_name not in figures:
        raise CheckError(f"the {test} run printed no {start_name} and {end_name}")
    start = float(figures[start_name])
    end = float(figures[end_name])
    if cycles:
        end = min(end, start + cycles * period_ns)
    return int(round(start * 1000)), int(round(end * 1000))


# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------
# The simulator records nets only, and the analysis takes activity on cell
# pins, so each pin is given the activity of its net. The pins go in NET
# blocks of their instances, because OpenROAD's reader skips PORT blocks.
def read_net_activity(path, scope):
    activity = {}
    stack = []
    duration = None
    entry = re.compile(r"^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)")
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(re.findall(r"\d+", line)[0])
            elif line.startswith("(INSTANCE"):
                stack.append(line.split(None, 1)[1].replace("\\", ""))
            elif line.startswith("(NET") or line.startswith("(PORT"):
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(") and [s for s in stack if s] == scope:
                match = entry.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    activity[name] = tuple(int(value) for value in match.groups()[1:])
    if duration is None or not activity:
        raise CheckError(f"{path} holds no activity under {'/'.join(scope)}")
    return duration, activity


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_pin_activity(design, duration, activity, path, scope):
    annotated = 0
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    for name in scope:
        lines.append(f"(INSTANCE {saif_name(name)}")

    def record(pin, values):
        t0, t1, tx, tc = values
        return f"({saif_name(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"

    lines.append("(NET")
    for port in design.inputs + design.outputs:
        if port in activity:
            lines.append(record(port, activity[port]))
    lines.append(")")
    for instance in design.instances.values():
        pins = [(pin, activity[net]) for pin, net in instance.pins.items() if net in activity]
        if not pins:
            continue
        lines.append(f"(INSTANCE {saif_name(instance.name)}")
        lines.append("(NET")
        lines += [record(pin, values) for pin, values in pins]
        lines.append(")")
        lines.append(")")
        annotated += len(pins)
    lines += [")"] * len(scope)
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")
    return annotated


# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
def analyze(args, saif_files, log_path):
    # The windows are analysed side by side, sharing the thread count.
    threads = max(1, args.threads // len(saif_files))
    jobs = {}
    for window, saif in saif_files.items():
        environment = dict(os.environ, POWER_DESIGN=str(Path(args.design).resolve()),
                           POWER_SAIF=str(saif), POWER_SCOPE="/".join([args.bench_top, args.instance]),
                           POWER_SPEF=str(Path(args.spef).resolve()) if args.spef else "",
                           POWER_SDC=str(Path(args.sdc).resolve()) if args.sdc else "")
        command = [*args.analyze, "--threads", str(threads), str(POWER_SCRIPT)]
        log = log_path.with_name(f"{log_path.stem}_{window}.log")
        stream = open(log, "w")
        jobs[window] = (subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, text=True,
                                         env=environment, cwd=ROOT), log, stream)

    results = {}
    for window, (job, log, stream) in jobs.items():
        returncode = job.wait()
        stream.close()
        output = log.read_text()
        groups = {}
        for name, internal, switching, leakage, total in re.findall(
                r"^(\w+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s", output, re.M):
            groups[name] = [float(value) for value in (internal, switching, leakage, total)]
        annotated = re.findall(r"Annotated (\d+) pin activities", output)
        parasitics = re.findall(r"^POWER_PARASITICS (.*)$", output, re.M)
        if returncode != 0 or "Total" not in groups or not annotated:
            tail = "\n".join(output.splitlines()[-12:])
            raise CheckError(f"the power analysis of the {window} window failed (exit {returncode}), "
                             f"see {log}\n{tail}")
        results[window] = {"groups": groups, "annotated": int(annotated[-1]),
                           "parasitics": parasitics[-1] if parasitics else "unknown"}
    return results


def cell_power(groups):
    return [sum(groups[name][column] for name in CELL_GROUPS if name in groups) for column in range(4)]


# ------------------------------------------------------------------
# Result and reference
# ------------------------------------------------------------------
def read_reference(path, own_result):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"reference {path} not found")
    if path.resolve() == own_result.resolve():
        raise CheckError(f"reference {path} is the result file of this run")
    try:
        reference = json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise CheckError(f"reference {path} cannot be read: {error}")
    if not isinstance(reference, dict) or reference.get("check") != CHECK_NAME:
        raise CheckError(f"reference {path} is not a result of the idle-power check")
    windows = reference.get("windows")
    workload = windows.get("workload") if isinstance(windows, dict) else None
    power = workload.get("cells_mw") if isinstance(workload, dict) else None
    if isinstance(power, bool) or not isinstance(power, (int, float)) or power <= 0:
        raise CheckError(f"reference {path} holds no positive workload power (windows.workload.cells_mw)")
    if reference.get("parasitics") not in ("extracted", "estimated"):
        raise CheckError(f"reference {path} does not say how its parasitics were found")
    return reference


def reference_verdict(args, reference, totals, parasitics, estimate):
    full_load = reference["windows"]["workload"]["cells_mw"]
    bound = args.reference_share / 100.0 * full_load
    larger = max(IDLE_WINDOWS, key=totals.get)
    power = totals[larger] * 1e3
    verdict = {"reference": str(args.reference), "reference_netlist": reference.get("netlist"),
               "reference_workload_mw": full_load, "share_pct": args.reference_share, "bound_mw": bound,
               "window": larger, "cells_mw": power, "passed": power <= bound}

    # A placement estimate and extracted parasitics give different power,
    # so only runs of the same kind are compared.
    mismatch = ""
    if reference["parasitics"] != parasitics:
        verdict["passed"] = False
        mismatch = f", reference parasitics {reference['parasitics']} where this run's are {parasitics}"
        verdict["fault"] = mismatch[2:]
    print(f"  larger idle power {power:.4g} mW, {larger} window, against {args.reference_share:g}% of "
          f"full load {full_load:.4g} mW = {bound:.4g} mW (reference {args.reference}{mismatch})"
          f"{' (estimate)' if estimate else ''}: {'PASS' if verdict['passed'] else 'FAIL'}")
    return verdict


def write_result(path, args, windows, verdicts, parasitics, period):
    result = {"check": CHECK_NAME, "netlist": str(args.netlist), "design": str(args.design),
              "parasitics": parasitics, "period_ns": period, "windows": windows, "verdicts": verdicts,
              "passed": all(verdict["passed"] for verdict in verdicts.values())}
    temporary = path.with_name(path.name + ".partial")
    temporary.write_text(json.dumps(result, indent=2) + "\n")
    os.replace(temporary, path)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def run(args):
    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # A result left by an earlier run must never serve as another
    # revision's reference after this run fails.
    result_path = work / RESULT_NAME
    reference = read_reference(args.reference, result_path) if args.reference else None
    result_path.unlink(missing_ok=True)

    period = args.period_ns
    if args.bench_period_ns is not None:
        if args.bench_period_ns <= 0:
            raise CheckError(f"bench period {args.bench_period_ns} ns is not positive")
        period = args.bench_period_ns
        print(f"  bench clock period {period:g} ns (+period_ns={args.bench_period_ns})")

    for path in [args.netlist, args.design, *args.bench] + ([args.spef] if args.spef else []):
        if not Path(path).is_file():
            raise CheckError(f"{path} not found")
    text = Path(args.netlist).read_text()
    design = netlist_reader.parse(text, args.top)
    models, missing = cell_models.write_models(work / "models", cell_models.netlist_masters(text))
    if missing:
        raise CheckError(f"no cell model for {', '.join(sorted(missing)[:8])}")
    sources = [*args.bench, str(models), args.netlist]
    scope = [args.bench_top, args.instance]

    markers = {}
    for test in dict.fromkeys(name for name, _, _ in WINDOWS.values()):
        markers[test] = simulate(args, sources, test, work / f"{test}_markers.log")

    saif_files = {}
    unknown_share = {}
    spans = {}
    for window, (test, _, _) in WINDOWS.items():
        begun = time.time()
        start, end = window_of(markers[test], window, args.window_cycles, period)
        raw = work / f"{window}_nets.saif"
        simulate(args, sources, test, work / f"{window}_activity.log", raw, (start, end))
        duration, activity = read_net_activity(raw, scope)
        saif_files[window] = work / f"{window}_pins.saif"
        pins = write_pin_activity(design, duration, activity, saif_files[window], scope)
        unknown = sorted(name for name, values in activity.items() if values[2] > 0.5 * duration)
        (work / f"{window}_unknown_nets.txt").write_text("".join(f"{name}\n" for name in unknown))
        unknown_share[window] = 100.0 * len(unknown) / len(activity)
        spans[window] = (start, end)
        print(f"  {window:8}  window {start / 1000:.1f} to {end / 1000:.1f} ns "
              f"({(end - start) / 1000 / period:.0f} cycles), {len(activity)} nets, "
              f"{len(unknown)} ({unknown_share[window]:.1f}%) unknown over half the window, {pins} pins, "
              f"simulated in {time.time() - begun:.0f} s")

    begun = time.time()
    results = analyze(args, saif_files, work / "power")
    estimate = args.spef is None
    label = "ESTIMATE: placed netlist, parasitics estimated from placement" if estimate \
        else "routed netlist with extracted parasitics"
    print(f"  power at the typical corner, {label}, analysed in {time.time() - begun:.0f} s")
    print(f"  {'window (mW)':11}  {'internal':>9}  {'switching':>9}  {'leakage':>9}  {'cells':>9}  "
          f"{'clock':>9}  {'macros':>9}  {'pins':>7}")
    totals = {}
    for window, result in results.items():
        groups = result["groups"]
        internal, switching, leakage, total = cell_power(groups)
        totals[window] = total
        print(f"  {window:11}  {internal * 1e3:>9.4g}  {switching * 1e3:>9.4g}  {leakage * 1e3:>9.4g}  "
              f"{total * 1e3:>9.4g}  {groups.get('Clock', [0] * 4)[3] * 1e3:>9.4g}  "
              f"{groups.get('Macro', [0] * 4)[3] * 1e3:>9.4g}  {result['annotated']:>7}")
    if totals["workload"] <= 0:
        raise CheckError("the workload run gives no standard-cell power")

    ratios = {}
    for window in IDLE_WINDOWS:
        ratios[window] = 100.0 * totals[window] / totals["workload"]
        print(f"  {window} {totals[window] * 1e3:.3f} mW over full load {totals['workload'] * 1e3:.3f} mW "
              f"= {ratios[window]:.1f}%, {unknown_share[window]:.1f}% of nets unknown")
    larger = max(ratios, key=ratios.get)
    power_passed = ratios[larger] <= args.limit
    print(f"  larger idle figure {ratios[larger]:.1f}% of full load, {larger} window (limit {args.limit:g}%)"
          f"{' (estimate)' if estimate else ''}: {'PASS' if power_passed else 'FAIL'}")
    known_passed = unknown_share["parked"] <= args.unknown_bound
    print(f"  parked window {unknown_share['parked']:.1f}% of nets unknown over half the window "
          f"(bound {args.unknown_bound:g}%): {'PASS' if known_passed else 'FAIL'}")

    parasitics = "estimated" if estimate else "extracted"
    verdicts = {"share": {"window": larger, "share_pct": ratios[larger], "limit_pct": args.limit,
                          "passed": power_passed},
                "parked_unknown": {"unknown_pct": unknown_share["parked"], "bound_pct": args.unknown_bound,
                                   "passed": known_passed}}
    if reference is not None:
        verdicts["reference"] = reference_verdict(args, reference, totals, parasitics, estimate)
    if args.bound_mw is not None:
        for window in IDLE_WINDOWS:
            power = totals[window] * 1e3
            verdicts[f"bound_{window}"] = {"cells_mw": power, "bound_mw": args.bound_mw,
                                           "passed": power <= args.bound_mw}
            print(f"  {window} {power:.4g} mW against the bound of {args.bound_mw:g} mW"
                  f"{' (estimate)' if estimate else ''}: {'PASS' if power <= args.bound_mw else 'FAIL'}")

    windows = {}
    for window, (start, end) in spans.items():
        windows[window] = {"cells_mw": totals[window] * 1e3,
                           "share_pct": 100.0 * totals[window] / totals["workload"],
                           "unknown_pct": unknown_share[window], "period_ns": period,
                           "start_ns": start / 1000, "end_ns": end / 1000,
                           "cycles": round((end - start) / 1000 / period)}
    write_result(result_path, args, windows, verdicts, parasitics, period)
    print(f"  total time {time.time() - started:.0f} s")
    return all(verdict["passed"] for verdict in verdicts.values())


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of both idle windows over the workload run.")
    parser.add_argument("--netlist", required=True, help="netlist that is simulated")
    parser.add_argument("--design", required=True, help="DEF or database of the same netlist")
    parser.add_argument("--spef", help="extracted parasitics; without them they are estimated")
    parser.add_argument("--sdc", help="constraints in place of the layout's")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench and macro models")
    parser.add_argument("--bench-top", default="quirpon_rts_tb")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--top")
    parser.add_argument("--period-ns", type=float, default=1.111,
                        help="clock period of the bench's default clock, for cycle counts")
    parser.add_argument("--bench-period-ns", type=float,
                        help="run every simulation at this clock period (+period_ns) and count cycles with it")
    parser.add_argument("--window-cycles", type=int, help="shorten each measured window to this many cycles")
    parser.add_argument("--limit", type=float, default=IDLE_LIMIT_PCT)
    parser.add_argument("--unknown-bound", type=float, default=PARKED_UNKNOWN_BOUND_PCT,
                        help="largest share of nets unknown over half the parked window, in percent")
    parser.add_argument("--reference", help="result.json of another revision from this check")
    parser.add_argument("--reference-share", type=float, default=REFERENCE_SHARE_PCT,
                        help="largest idle power as a share of the reference's workload power, in percent")
    parser.add_argument("--bound-mw", type=float,
                        help="largest standard-cell power of each idle window, in mW")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulate", nargs="+", default=DEFAULT_SIMULATE)
    parser.add_argument("--analyze", nargs="+", default=DEFAULT_ANALYZE)
    args = parser.parse_args()
    print(f"idle power: {args.netlist}")
    try:
        passed = run(args)
    except (CheckError, ValueError, OSError) as error:
        print(f"idle power: FAIL: {error}")
        return 1
    print(f"idle power: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
