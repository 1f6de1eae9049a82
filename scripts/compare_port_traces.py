#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_port_traces.py  Cycle compare of two revisions at the ports
# ------------------------------------------------------------------
import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_SIMULATE = [sys.executable, str(ROOT / "tools" / "simulate.py")]
PROBE = ROOT / "tb" / "probes" / "quirpon_rts_port_trace.sv"
PROBE_BENCH = "quirpon_rts_tb"

SIDES = ("reference", "candidate")
DOMAINS = ("clk", "pclk")
APB_PORTS = ("prdata", "pready", "pslverr")
RUN_TIMEOUT_S = 3600

VALUE = re.compile(r"^[01xz]+$")
OUTPUT_PORT = re.compile(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:signed\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Designs
# ------------------------------------------------------------------
def load_design(path):
    try:
        design = json.loads(Path(path).read_text())
        files = list(design["files"])
        bench_files = list(design["bench"]["files"])
        bench_top = design["bench"]["top"]
        plusargs = list(design["bench"]["plusargs"])
        period = design["clocks"][0]["period_ns"]
        top = design["top"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise CheckError(f"cannot read {path}: {error}")

    absent = [name for name in bench_files + files if not Path(name).is_file()]
    if absent:
        raise CheckError(f"{path} names files that do not exist: {', '.join(absent[:4])}")
    if bench_top != PROBE_BENCH:
        raise CheckError(f"{path}: the probe binds into {PROBE_BENCH}, the bench top is {bench_top}")
    if not plusargs:
        raise CheckError(f"{path} lists no bench tests")
    return {"path": str(path), "top": top, "files": files, "bench_files": bench_files,
            "bench_top": bench_top, "plusargs": plusargs, "period": period}


def output_ports(design):
    header = re.compile(r"^\s*module\s+" + re.escape(design["top"]) + r"\b")
    for name in design["files"]:
        lines = Path(name).read_text().splitlines()
        starts = [index for index, line in enumerate(lines) if header.match(line)]
        if not starts:
            continue
        ports = []
        for line in lines[starts[0]:]:
            if re.match(r"^\s*\);", line):
                break
            match = OUTPUT_PORT.match(line)
            if match:
                width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
                ports.append((match.group(3), width))
        if not ports:
            raise CheckError(f"no output ports found in module {design['top']} of {name}")
        return ports
    raise CheckError(f"module {design['top']} not found in the sources of {design['path']}")


def same_bench(reference, candidate):
    if reference["plusargs"] != candidate["plusargs"]:
        raise CheckError("the two designs list different bench tests")
    if len(reference["bench_files"]) != len(candidate["bench_files"]):
        raise CheckError("the two designs list different bench files")
    for ours, theirs in zip(reference["bench_files"], candidate["bench_files"]):
        if hashlib.sha256(Path(ours).read_bytes()).digest() != hashlib.sha256(Path(theirs).read_bytes()).digest():
            raise CheckError(f"the candidate's bench file {theirs} differs from the reference's {ours}")


def test_name(plusargs):
    words = [word.lstrip("+").replace("test=", "", 1).replace("=", "") for word in plusargs.split()]
    return "_".join(words)


def select_tests(design, wanted):
    tests = {test_name(plusargs): plusargs.split() for plusargs in design["plusargs"]}
    if not wanted:
        return tests
    unknown = [name for name in wanted if name not in tests]
    if unknown:
        raise CheckError(f"no bench test {', '.join(unknown)}; the tests are {', '.join(tests)}")
    return {name: tests[name] for name in wanted}


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
def sources(design, folder):
    files = design["bench_files"] + design["files"] + [str(PROBE)]
    gate = []

    # Kit cells instantiated in the RTL (clock gates) need models
    models = cell_models.models_for_sources(design["files"], folder)
    if models:
        files.append(str(models))
        gate = ["--gate"]
    return gate, files


def run_test(simulator, design, gate, files, folder, name, plusargs):
    log_path = folder / f"{name}.log"
    trace_path = folder / f"{name}.trace"
    exit_path = folder / f"{name}.exit"
    for stale in (log_path, trace_path, exit_path):
        stale.unlink(missing_ok=True)

    command = [*simulator, "--top", design["bench_top"], "--threads", "1", *gate, *files, *plusargs,
               f"+period_ns={design['period']}", f"+port_trace={trace_path}"]
    started = time.time()
    with open(log_path, "w") as log_file:
        try:
            status = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    exit_path.write_text(f"{status} {time.time() - started:.1f}\n")


# ------------------------------------------------------------------
# Logs and traces
# ------------------------------------------------------------------
def run_faults(folder, name):
    log_path = folder / f"{name}.log"
    exit_path = folder / f"{name}.exit"
    if not exit_path.is_file() or not log_path.is_file():
        return [f"no run of {name} in {folder}"]
    faults = []
    status = exit_path.read_text().split()
    if not status or status[0] != "0":
        faults.append(f"the run ended with exit {status[0] if status else 'unknown'}")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b", log_path.read_text(errors="replace"), re.M)
    if not verdicts:
        faults.append("the bench printed no verdict")
    elif "FAIL" in verdicts:
        faults.append("BENCH FAIL")
    return faults


def read_trace(path, ports):
    expected = {"clk": ports, "pclk": [port for port in ports if port[0] in APB_PORTS]}
    if not path.is_file():
        raise CheckError(f"no trace {path}")
    lines = path.read_text(errors="replace").splitlines()
    if not lines:
        raise CheckError(f"empty trace {path}")

    domains = {}
    edges = None
    for number, line in enumerate(lines, 1):
        where = f"{path.name} line {number}"
        words = line.split()
        if edges is not None:
            raise CheckError(f"{where}: text after the END line")

        if words[:1] == ["PORTS"] and len(words) >= 3 and words[1] in DOMAINS:
            if words[1] in domains:
                raise CheckError(f"{where}: second port list of {words[1]}")
            listed = []
            for word in words[2:]:
                name, _, width = word.partition(":")
                if not width.isdigit():
                    raise CheckError(f"{where}: cannot read '{line}'")
                listed.append((name, int(width)))
            if listed != expected[words[1]]:
                raise CheckError(f"{where}: the trace of {words[1]} holds {listed}, the block's outputs are "
                                 f"{expected[words[1]]}")
            domains[words[1]] = {"ports": listed, "changes": []}

        elif words[:1] and words[0] in domains:
            domain = domains[words[0]]
            try:
                cycle = int(words[1])
                stamp = float(words[2])
            except (IndexError, ValueError):
                raise CheckError(f"{where}: cannot read '{line}'")
            values = tuple(words[3:])
            widths = [width for _, width in domain["ports"]]
            if len(values) != len(widths) or any(not VALUE.match(value) or len(value) != width
                                                 for value, width in zip(values, widths)):
                raise CheckError(f"{where}: cannot read '{line}'")
            changes = domain["changes"]
            if (not changes and cycle != 1) or (changes and cycle <= changes[-1][0]):
                raise CheckError(f"{where}: cycle {cycle} out of order")
            changes.append((cycle, stamp, values))

        elif words[:1] == ["END"] and len(words) == 5 and words[1::2] == list(DOMAINS) \
                and all(word.isdigit() for word in words[2::2]):
            edges = {"clk": int(words[2]), "pclk": int(words[4])}

        else:
            raise CheckError(f"{where}: cannot read '{line}'")

    if edges is None:
        raise CheckError(f"{path.name} has no END line, so the run stopped early")
    for name in DOMAINS:
        if name not in domains or not domains[name]["changes"] or edges[name] < domains[name]["changes"][-1][0]:
            raise CheckError(f"{path.name} holds no complete trace of {name}")
        domains[name]["edges"] = edges[name]
    return domains


# ------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------
# Each trace holds a line where a value changed, so both are constant
# between the union of their change points. A stretch that differs
# counts every cycle in it.
def compare_domain(reference, candidate):
    names = [name for name, _ in reference["ports"]]
    last = min(reference["edges"], candidate["edges"])
    points = sorted({change[0] for change in reference["changes"] + candidate["changes"] if change[0] <= last})
    by_port = dict.fromkeys(names, 0)
    differing = 0
    first = None
    index = {"reference": 0, "candidate": 0}
    current = {}
    stamps = {}
    for position, start in enumerate(points):
        for side, trace in (("reference", reference), ("candidate", candidate)):
            changes = trace["changes"]
            while index[side] < len(changes) and changes[index[side]][0] <= start:
                current[side] = changes[index[side]][2]
                if changes[index[side]][0] == start:
                    stamps[start] = changes[index[side]][1]
                index[side] += 1
        stop = points[position + 1] - 1 if position + 1 < len(points) else last
        if current["reference"] == current["candidate"]:
            continue
        length = stop - start + 1
        differing += length
        ports = [k for k, name in enumerate(names) if current["reference"][k] != current["candidate"][k]]
        for k in ports:
            by_port[names[k]] += length
        if first is None:
            first = {"cycle": start, "time": stamps[start],
                     "ports": [(names[k], current["reference"][k], current["candidate"][k]) for k in ports]}
    return {"cycles": last, "differing": differing, "by_port": {name: count for name, count in by_port.items()
                                                                if count}, "first": first}


def judge_test(work, name, ports):
    faults = []
    traces = {}
    for side in SIDES:
        for fault in run_faults(work / side, name):
            faults.append(f"{side}: {fault}")
        try:
            traces[side] = read_trace(work / side / f"{name}.trace", ports)
        except (OSError, CheckError) as error:
            faults.append(f"{side}: {error}")
    if len(traces) < len(SIDES):
        return faults, None

    results = {}
    for domain in DOMAINS:
        reference, candidate = traces["reference"][domain], traces["candidate"][domain]
        if reference["edges"] != candidate["edges"]:
            faults.append(f"{domain} traces of unequal length: reference {reference['edges']} edges, "
                          f"candidate {candidate['edges']}")
        results[domain] = compare_domain(reference, candidate)
        if results[domain]["differing"]:
            faults.append(f"{results[domain]['differing']} {domain} cycles differ")
    return faults, results


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def report(name, faults, results):
    if results is None:
        print(f"  {name:<14} {'-':>11} {'-':>11} {'-':>11}  not compared")
    else:
        differing = sum(results[domain]["differing"] for domain in DOMAINS)
        verdict = "same" if not faults else "FAIL"
        print(f"  {name:<14} {results['clk']['cycles']:>11} {results['pclk']['cycles']:>11} "
              f"{differing:>11}  {verdict}")
    for fault in faults:
        print(f"      {fault}")
    for domain in DOMAINS:
        if results is None or results[domain]["first"] is None:
            continue
        first = results[domain]["first"]
        for port, ours, theirs in first["ports"]:
            print(f"      first mismatch: {name}, {domain} cycle {first['cycle']} at {first['time']:.3f} ns, "
                  f"{port} reference {ours} candidate {theirs}")
        counts = ", ".join(f"{port} {count}" for port, count in results[domain]["by_port"].items())
        print(f"      mismatching {domain} cycles by port: {counts}")


def main():
    parser = argparse.ArgumentParser(description="Simulate every bench test on two RTL revisions and compare "
                                                 "their output ports cycle by cycle.")
    parser.add_argument("--reference", required=True, help="design.json of the reference revision")
    parser.add_argument("--candidate", required=True, help="design.json of the candidate revision")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4, help="simulations side by side, one thread each")
    parser.add_argument("--tests", nargs="+", help="bench tests by name (stress_seed2 for +test=stress +seed=2)")
    parser.add_argument("--simulate", nargs="+", default=DEFAULT_SIMULATE, help="command that runs a bench")
    parser.add_argument("--judge", action="store_true", help="judge the logs and traces already in --work")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    try:
        if not PROBE.is_file():
            raise CheckError(f"{PROBE} not found")
        if args.threads < 1:
            raise CheckError("--threads must be 1 or more")
        designs = {"reference": load_design(args.reference), "candidate": load_design(args.candidate)}
        same_bench(designs["reference"], designs["candidate"])
        ports = output_ports(designs["reference"])
        if output_ports(designs["candidate"]) != ports:
            raise CheckError("the two revisions have different output ports")
        tests = select_tests(designs["reference"], args.tests)

        if not args.judge:
            jobs = []
            for side in SIDES:
                folder = work / side
                folder.mkdir(parents=True, exist_ok=True)
                gate, files = sources(designs[side], folder)
                jobs += [(designs[side], gate, files, folder, name, plusargs) for name, plusargs in tests.items()]
            with ThreadPoolExecutor(max_workers=args.threads) as pool:
                for job in [pool.submit(run_test, args.simulate, *job) for job in jobs]:
                    job.result()
    except (OSError, CheckError) as error:
        print(f"port traces: FAIL: {error}")
        return 1

    print(f"port traces: reference {designs['reference']['path']}")
    print(f"port traces: candidate {designs['candidate']['path']}")
    print(f"  {'test':<14} {'clk cycles':>11} {'pclk cycles':>11} {'differing':>11}  result")
    failed = []
    compared = 0
    for name in tests:
        faults, results = judge_test(work, name, ports)
        report(name, faults, results)
        if results:
            compared += sum(results[domain]["cycles"] for domain in DOMAINS)
        if faults:
            failed.append(name)

    print(f"port traces: {len(tests)} tests, {compared} cycles compared in {time.time() - started:.0f} s, "
          f"logs and traces in {work}")
    if failed:
        print(f"port traces: FAIL: {', '.join(failed)}")
        return 1
    print("port traces: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
