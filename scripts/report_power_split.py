#!/usr/bin/env python3
# ------------------------------------------------------------------
# report_power_split.py  Power by unit and cell class in each window
# ------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import check_idle_power as idle  # noqa: E402
import netlist as netlist_reader  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
INSTANCE_SCRIPT = ROOT / "scripts" / "instance_power.tcl"
HOLD_SCRIPT = ROOT / "scripts" / "report_hold_cells.tcl"

CheckError = idle.CheckError

# ------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------
# The steady window of the workload run, the whole workload run as
# sign-off measures it, and the parked window of the idle run. The first
# idle window is split on request only, since most of its nets stay
# unknown.
WINDOWS = ("workload", "signoff", "parked", "idle")
DEFAULT_WINDOWS = ("workload", "signoff", "parked")
WINDOW_LABELS = {"workload": "steady workload window", "signoff": "whole workload run (sign-off)",
                 "parked": "parked window", "idle": "first idle window"}
WHOLE_RUN_BOUND_NS = 1_000_000

# ------------------------------------------------------------------
# Units and classes
# ------------------------------------------------------------------
UNITS = (
    (r"g_bank\[(\d+)\]\.u_engine\.", "engine {0}"),
    (r"g_bank\[\d+\]\.u_arbiter\.", "arbiters"),
    (r"u_wheel\.", "wheel"),
    (r"u_page_chain\.", "page chain"),
    (r"u_ingress\.", "ingress"),
    (r"u_egress\.", "egress"),
    (r"u_tick\.", "tick counter"),
    (r"u_counters\.", "counters"),
    (r"u_(apb_regs|config_crossing|counter_crossing|apb_reset_sync)\.", "APB registers and crossings"),
    (r"u_(init|core_reset_sync)\.", "init and reset"),
    (r"u_clock_control\.", "clock control"),
)
TOP_UNIT = "top"

CLASSES = ("clock buffers", "RTL gates", "synthesis gates", "gated flops", "ungated flops",
           "hold buffers", "logic")
SHORT_NAMES = {"clock buffers": "clk bufs", "RTL gates": "RTL ICGs", "synthesis gates": "syn ICGs",
               "gated flops": "gated ffs", "ungated flops": "ungated ffs", "hold buffers": "hold bufs",
               "logic": "logic"}
MACROS = "macros"

CLOCK_GATE = re.compile(r"^ICG")
MACRO_MASTER = re.compile(r"^fakeram")
CLOCK_PINS = ("CLK", "clk")

# Hold repair names its buffers hold<N>, and the hold-cell report gives
# each its class.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_LABELS = {"scan": "scan shift paths", "macro": "SRAM macro inputs", "gate": "across clock gates",
               "leaf": "across leaves of one gate", "same": "within one leaf", "port": "ports and resets"}

TOP_GROUPS = 20


@dataclass
class Cell:
    name: str
    master: str
    kind: str
    detail: str
    unit: str = TOP_UNIT
    gate: str = ""
    gates_above: tuple = ()
    level: int = -1


@dataclass
class Gate:
    name: str
    root: str
    output: str
    level: int
    gates_above: tuple
    rtl: bool
    flops: list = field(default_factory=list)


# ------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------
def unit_of_name(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return name.split(".", 1)[0] if "." in name else None


# The netlist reader keeps a concatenation on a bus pin, such as the
# macros' data and address pins, as one name. Its bits are made loads and
# driven nets here.
def expand_buses(design):
    for instance in design.instances.values():
        for pin, net in list(instance.pins.items()):
            if not net.startswith("{"):
                continue
            bits = [netlist_reader.clean_name(part) for part in net.strip("{}").split(",")]
            for position, bit in enumerate(bits):
                if not bit or bit[0].isdigit():
                    continue
                name = f"{pin}[{len(bits) - 1 - position}]"
                if netlist_reader.is_output_pin(instance.master, pin):
                    design.drivers[bit] = (instance.name, name)
                else:
                    design.loads.setdefault(bit, []).append((instance.name, name))
                instance.pins[name] = bit
            del instance.pins[pin]


def output_nets(instance):
    return [net for pin, net in instance.pins.items() if netlist_reader.is_output_pin(instance.master, pin)]


def load_instances(design, name):
    return [load for net in output_nets(design.instances[name])
            for load, _ in design.loads.get(net, []) if load != "port"]


# Cells that synthesis or the layout made carry no hierarchy in their
# names. Each takes the unit of the cells that it drives, nearest first,
# and one that drives several units, only ports or nothing goes to top.
def assign_units(design):
    units = {name: unit for name in design.instances if (unit := unit_of_name(name))}
    level = list(units)
    while level:
        drivers = set()
        for name in level:
            instance = design.instances[name]
            for pin, net in instance.pins.items():
                driver = design.drivers.get(net)
                if (not netlist_reader.is_output_pin(instance.master, pin) and driver
                        and driver[0] != "port" and driver[0] not in units):
                    drivers.add(driver[0])
        found = {}
        for name in drivers:
            loads = {units[load] for load in load_instances(design, name) if load in units}
            found[name] = loads.pop() if len(loads) == 1 else TOP_UNIT
        units.update(found)
        level = sorted(drivers)
    return {name: units.get(name, TOP_UNIT) for name in design.instances}


def walk_clock(design, root, cells, gates):
    stack = [(root, 0, ())]
    while stack:
        net, level, above = stack.pop()
        gate = above[-1] if above else ""
        for name, pin in design.loads.get(net, []):
            if name == "port" or name in cells:
                continue
            instance = design.instances[name]
            master = instance.master
            if CLOCK_GATE.match(master) and pin == "CLK":
                rtl = "." in name
                output = instance.pins.get("GCLK", "")
                gates[name] = Gate(name, root, output, level, above, rtl)
                cells[name] = Cell(name, master, "RTL gates" if rtl else "synthesis gates", root,
                                   gate=gate, gates_above=above, level=level)
                stack.append((output, level, above + (name,)))
            elif pin in CLOCK_PINS:
                if MACRO_MASTER.match(master):
                    kind, detail = MACROS, master
                elif gate:
                    kind = "gated flops"
                    detail = "under an RTL gate" if gates[gate].rtl else "under a synthesis gate"
                    gates[gate].flops.append(name)
                else:
                    kind, detail = "ungated flops", f"on {root}"
                cells[name] = Cell(name, master, kind, detail, gate=gate, gates_above=above, level=level)
            elif not any(clock in instance.pins for clock in CLOCK_PINS):
                cells[name] = Cell(name, master, "clock buffers", f"level {level}", gate=gate,
                                   gates_above=above, level=level)
                stack += [(output, level + 1, above) for output in output_nets(instance)]


def classify(design, hold_classes, roots):
    cells, gates = {}, {}
    for root in roots:
        if root not in design.inputs:
            raise CheckError(f"clock {root} is no input of the netlist")
        walk_clock(design, root, cells, gates)
    for name, instance in design.instances.items():
        if name in cells:
            continue
        master = instance.master
        if MACRO_MASTER.match(master):
            cells[name] = Cell(name, master, MACROS, master)
        elif HOLD_NAME.match(name):
            if name not in hold_classes:
                raise CheckError(f"hold buffer {name} has no class in the hold-cell report")
            cells[name] = Cell(name, master, "hold buffers", HOLD_LABELS[hold_classes[name]])
        elif any(clock in instance.pins for clock in CLOCK_PINS):
            cells[name] = Cell(name, master, "logic", "flops with a tied clock")
        elif not instance.pins:
            cells[name] = Cell(name, master, "logic", "fill, decap and tap cells")
        else:
            cells[name] = Cell(name, master, "logic", "data path")
    for name, unit in assign_units(design).items():
        cells[name].unit = unit
    return cells, gates


def read_hold_classes(text):
    classes = {}
    for line in text.splitlines():
        if not line.startswith("HOLD_CELL"):
            continue
        fields = line.split()
        if len(fields) < 3 or fields[2] not in HOLD_LABELS:
            raise CheckError(f"unreadable line of the hold-cell report: {line.strip()}")
        classes[fields[1]] = fields[2]
    totals = re.findall(r"^HOLD_TOTAL (\d+) ", text, re.M)
    if not totals:
        raise CheckError("the hold-cell report printed no HOLD_TOTAL line")
    if int(totals[-1]) != len(classes):
        raise CheckError(f"the hold-cell report counts {totals[-1]} buffers but lists {len(classes)}")
    return classes


def hold_classes(args, design, work):
    if not any(HOLD_NAME.match(name) for name in design.instances):
        return {}
    environment = dict(os.environ, HOLD_DESIGN=str(Path(args.design).resolve()), HOLD_LIST="1")
    command = [*args.analyze, "--threads", str(args.threads), str(HOLD_SCRIPT)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment, cwd=ROOT)
    log = work / "hold_cells.log"
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"the hold-cell report failed (exit {result.returncode}), see {log}")
    return read_hold_classes(result.stdout)


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
def with_threads(args, threads):
    return argparse.Namespace(**dict(vars(args), threads=max(1, threads)))


def in_parallel(jobs):
    with ThreadPoolExecutor(max_workers=max(1, len(jobs))) as pool:
        futures = {name: pool.submit(job) for name, job in jobs.items()}
        return {name: future.result() for name, future in futures.items()}


# The whole workload run gives the bench's markers and, where sign-off's
# window is asked for, its activity too. It must end by itself.
def simulate_windows(args, sources, work, windows):
    tests = {idle.WINDOWS[window][0] for window in windows if window != "signoff"}
    if "signoff" in windows:
        tests.add("workload")
    share = with_threads(args, args.threads // len(tests))
    whole_saif = work / "signoff_nets.saif"
    first = {}
    for test in sorted(tests):
        whole = test == "workload" and "signoff" in windows
        first[test] = (lambda test=test, whole=whole: idle.simulate(
            share, sources, test, work / f"{test}_markers.log", whole_saif if whole else None,
            (0, args.whole_run_bound_ns * 1000)))
    markers = in_parallel(first)
    if "signoff" in windows and ("BENCH PASS" not in markers["workload"] or "stopped at" in markers["workload"]):
        raise CheckError(f"the workload run did not end with BENCH PASS within {args.whole_run_bound_ns} ns, "
                         f"see {work / 'workload_markers.log'}")

    spans, raws, second = {}, {}, {}
    share = with_threads(args, args.threads // max(1, len(set(windows) - {"signoff"})))
    for window in windows:
        if window == "signoff":
            raws[window] = whole_saif
            continue
        test = idle.WINDOWS[window][0]
        spans[window] = idle.window_of(markers[test], window, None, None)
        raws[window] = work / f"{window}_nets.saif"
        second[window] = (lambda window=window, test=test: idle.simulate(
            share, sources, test, work / f"{window}_activity.log", raws[window], spans[window]))
    in_parallel(second)

    activities = {}
    for window in windows:
        duration, activity = idle.read_net_activity(raws[window], [args.bench_top, args.instance])
        spans.setdefault(window, (0, duration))
        activities[window] = (duration, activity)
    return spans, activities


# ------------------------------------------------------------------
# Power of each instance
# ------------------------------------------------------------------
REPORT_HEADER = re.compile(r"^\s*(Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power"
                           r"\s+\(Watts\)|-+)?\s*$")
REPORT_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def read_instance_power(path, expected):
    power = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if REPORT_HEADER.match(line):
            continue
        match = REPORT_ROW.match(line)
        try:
            values = [float(value) for value in match.groups()[:4]]
        except (AttributeError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed line of the instance report: {line.strip()[:100]}")
        power[match.group(5).replace("\\", "")] = values
    if len(power) != expected:
        raise CheckError(f"{path} lists {len(power)} instances where the analysis had {expected}")
    return power


def analyze_windows(args, pin_saifs, work):
    # The idle check's analysis runner reads its script from its module.
    # Pointing it at the instance report keeps both reports in one run.
    idle.POWER_SCRIPT = INSTANCE_SCRIPT
    os.environ["POWER_PROPAGATED"] = "1" if args.propagated_clocks else "0"
    results = idle.analyze(args, pin_saifs, work / "power")
    for window, result in results.items():
        log = work / f"power_{window}.log"
        listed = re.findall(r"^POWER_INSTANCES (\d+) (\S+)$", log.read_text(), re.M)
        if not listed:
            raise CheckError(f"the analysis of the {window} window wrote no instance report, see {log}")
        count, path = listed[-1]
        result["power"] = read_instance_power(path, int(count))
    return results


def close(first, second):
    return abs(first - second) <= 1e-5 * max(abs(first), abs(second), 1e-9)


# Fill, decap and tap cells are in the layout but not in the netlist.
def add_physical(cells, power):
    for name in power.keys() - cells.keys():
        cells[name] = Cell(name, "", "logic", "fill, decap and tap cells")


def check_totals(window, cells, power, groups):
    missing = sorted(set(cells) - set(power))
    if missing:
        raise CheckError(f"the {window} report has no power for {len(missing)} netlist instances, "
                         f"such as {', '.join(missing[:3])}")
    total = sum(values[3] for values in power.values())
    macros = sum(power[name][3] for name, cell in cells.items() if cell.kind == MACROS)
    reported_total = groups["Total"][3]
    reported_macros = groups.get("Macro", [0.0] * 4)[3]
    matched = close(total, reported_total) and close(macros, reported_macros)
    print(f"  {window}: instances {1e3 * (total - macros):.4f} mW in cells and {1e3 * macros:.4f} mW in macros, "
          f"analysis groups {1e3 * (reported_total - reported_macros):.4f} and {1e3 * reported_macros:.4f} mW: "
          f"{'match' if matched else 'MISMATCH'}")
    if not matched:
        raise CheckError(f"the instances of the {window} window do not add up to the analysis's groups")


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
def open_shares(gates, activity):
    shares = {}
    for name, gate in gates.items():
        if gate.output not in activity or gate.root not in activity:
            raise CheckError(f"no activity for the output of clock gate {name} or for {gate.root}")
        clock = activity[gate.root][3]
        if clock == 0:
            raise CheckError(f"clock {gate.root} does not toggle in the window")
        shares[name] = activity[gate.output][3] / clock
    return shares


def table(title, headers, rows):
    widths = [max(len(str(row[column])) for row in [headers, *rows]) for column in range(len(headers))]
    lines = [title]
    for row in [headers, *rows]:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  " + "  ".join(cells))
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.4f}"


def unit_order(units):
    labels = [label for _, label in UNITS]
    known = {label.format(index): position for position, label in enumerate(labels) for index in range(16)}
    return sorted(units, key=lambda unit: (unit == TOP_UNIT, known.get(unit, len(labels)), unit))


def add(total, values):
    for column, value in enumerate(values):
        total[column] += value


def sums(cells, power, key):
    totals = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = defaultdict(int)
    for name, cell in cells.items():
        group = key(cell)
        if group is not None:
            add(totals[group], power[name])
            counts[group] += 1
    return totals, counts


def power_rows(totals, counts, order, cell_total=None):
    rows = []
    for group in order:
        values = totals[group]
        row = [group if isinstance(group, str) else ", ".join(group), counts[group], *map(mw, values)]
        if cell_total:
            row.append(f"{100.0 * values[3] / cell_total:.1f}%")
        rows.append(row)
    return rows


def split_report(window, cells, gates, power, shares, top_groups=TOP_GROUPS):
    standard = {name: cell for name, cell in cells.items() if cell.kind != MACROS}
    cell_total = sum(power[name][3] for name in standard)
    text = [f"{WINDOW_LABELS[window]}: standard cells {mw(cell_total)} mW, macros "
            f"{mw(sum(power[name][3] for name, cell in cells.items() if cell.kind == MACROS))} mW\n"]

    # Units by class
    by_unit, _ = sums(cells, power, lambda cell: (cell.unit, cell.kind))
    units = unit_order({cell.unit for cell in cells.values()})
    rows = []
    for unit in units:
        row = [unit, *(mw(by_unit[(unit, kind)][3]) for kind in CLASSES)]
        leakage = sum(by_unit[(unit, kind)][2] for kind in CLASSES)
        cells_power = sum(by_unit[(unit, kind)][3] for kind in CLASSES)
        rows.append([*row, mw(cells_power), mw(leakage), mw(by_unit[(unit, MACROS)][3])])
    column_totals = [sum(by_unit[(unit, kind)][3] for unit in units) for kind in CLASSES]
    rows.append(["total", *map(mw, column_totals), mw(cell_total),
                 mw(sum(power[name][2] for name in standard)),
                 mw(sum(by_unit[(unit, MACROS)][3] for unit in units))])
    text.append(table("Units by class, total power in mW (leakage is part of the class columns)",
                      ["unit", *(SHORT_NAMES[kind] for kind in CLASSES), "cells", "leakage", "macros"], rows))

    # Classes in detail
    by_detail, counts = sums(cells, power, lambda cell: (cell.kind, cell.detail))
    order = [group for kind in (*CLASSES, MACROS) for group in sorted(
        (group for group in by_detail if group[0] == kind),
        key=lambda group: (int(group[1].split()[-1]) if group[1].startswith("level") else 0, group[1]))]
    rows = power_rows(by_detail, counts, order, cell_total)
    text.append(table("Classes (mW; share of the standard cells)",
                      ["class", "cells", "internal", "switching", "leakage", "total", "share"], rows))

    # Clock gates of the RTL and all that they clock
    rows = []
    for name, gate in sorted(gates.items()):
        if not gate.rtl:
            continue
        below = [other for other, cell in standard.items() if name in cell.gates_above]
        flops = [other for other in below if cells[other].kind == "gated flops"]
        rows.append([name, cells[name].unit, f"{100.0 * shares[name]:.1f}%", len(below), len(flops),
                     mw(sum(power[other][3] for other in below) + power[name][3])])
    if rows:
        text.append(table("RTL clock gates with the cells below them (mW, macros left out)",
                          ["gate", "unit", "open", "cells", "flops", "power"], rows))

    # Gated-flop groups by their nearest gate
    branches = defaultdict(float)
    for name, cell in cells.items():
        if cell.kind == "clock buffers" and cell.gate:
            branches[cell.gate] += power[name][3]
    groups = []
    for name, gate in gates.items():
        if not gate.flops:
            continue
        flop_power = sum(power[flop][3] for flop in gate.flops)
        branch = power[name][3] + branches[name]
        parent = gate.gates_above[-1] if gate.gates_above else ""
        groups.append((flop_power + branch, [
            name, cells[name].unit, "RTL" if gate.rtl else "synthesis", len(gate.flops),
            f"{100.0 * shares[name]:.1f}%", f"{100.0 * shares[parent]:.1f}%" if parent else "--",
            mw(branch), mw(flop_power), mw(flop_power + branch)]))
    groups.sort(key=lambda group: -group[0])
    text.append(table(f"Largest gated-flop groups, {min(top_groups, len(groups))} of {len(groups)} "
                      f"(mW; branch is the gate and the buffers below it)",
                      ["gate", "unit", "kind", "flops", "open", "parent open", "branch", "flops", "total"],
                      [row for _, row in groups[:top_groups]]))

    # Ungated flops and data-path logic by unit
    for kind, detail, title in (("ungated flops", None, "Ungated flops by unit (mW)"),
                                ("logic", "data path", "Data-path logic by unit (mW)")):
        totals, counts = sums(cells, power, lambda cell: cell.unit if cell.kind == kind and
                              (detail is None or cell.detail == detail) else None)
        rows = power_rows(totals, counts, unit_order(totals))
        text.append(table(title, ["unit", "cells", "internal", "switching", "leakage", "total"], rows))
    return "\n".join(text)


def write_instances(path, cells, power):
    lines = ["instance\tmaster\tunit\tclass\tdetail\tgate\tlevel\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"]
    for name, values in sorted(power.items()):
        cell = cells[name]
        fields = [name, cell.master, cell.unit, cell.kind, cell.detail, cell.gate, str(cell.level)]
        lines.append("\t".join([*fields, *(f"{value * 1e3:.9g}" for value in values)]))
    Path(path).write_text("\n".join(lines) + "\n")


def write_gates(path, cells, gates, shares):
    lines = ["gate\tkind\tunit\troot\tparent\tlevel\tflops\topen_share"]
    for name, gate in sorted(gates.items()):
        lines.append("\t".join([name, "RTL" if gate.rtl else "synthesis", cells[name].unit, gate.root,
                                gate.gates_above[-1] if gate.gates_above else "", str(gate.level),
                                str(len(gate.flops)), f"{shares[name]:.6f}"]))
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def run(args):
    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    windows = list(dict.fromkeys(args.windows))
    for path in [args.netlist, args.design, *args.bench] + ([args.spef] if args.spef else []):
        if not Path(path).is_file():
            raise CheckError(f"{path} not found")

    text = Path(args.netlist).read_text()
    design = netlist_reader.parse(text, args.top)
    models, missing = cell_models.write_models(work / "models", cell_models.netlist_masters(text))
    if missing:
        raise CheckError(f"no cell model for {', '.join(sorted(missing)[:8])}")
    # The activity goes on the pins as the idle check puts it, so the
    # buses are expanded on a second copy, for the classes alone.
    connected = netlist_reader.parse(text, args.top)
    expand_buses(connected)
    cells, gates = classify(connected, hold_classes(args, design, work), args.clocks)
    print(f"  {len(cells)} instances, {len(gates)} clock gates, "
          f"{sum(cell.kind == 'hold buffers' for cell in cells.values())} hold buffers")

    begun = time.time()
    sources = [*args.bench, str(models), args.netlist]
    spans, activities = simulate_windows(args, sources, work, windows)
    pin_saifs = {}
    for window in windows:
        duration, activity = activities[window]
        pin_saifs[window] = work / f"{window}_pins.saif"
        pins = idle.write_pin_activity(design, duration, activity, pin_saifs[window],
                                       [args.bench_top, args.instance])
        start, end = spans[window]
        if args.clocks[0] not in activity:
            raise CheckError(f"the {window} window holds no activity of {args.clocks[0]}")
        unknown = sum(values[2] > 0.5 * duration for values in activity.values())
        print(f"  {window:8}  window {start / 1000:.1f} to {end / 1000:.1f} ns "
              f"({activity[args.clocks[0]][3] / 2:.0f} {args.clocks[0]} cycles), {len(activity)} nets, "
              f"{100.0 * unknown / len(activity):.1f}% unknown over half the window, {pins} pins")
    print(f"  simulated in {time.time() - begun:.0f} s")

    begun = time.time()
    results = analyze_windows(args, pin_saifs, work)
    clocks = "propagated" if args.propagated_clocks else "ideal"
    print(f"  power at the typical corner, {clocks} clocks, parasitics {results[windows[0]]['parasitics']}, "
          f"analysed in {time.time() - begun:.0f} s")
    reports = []
    for window in windows:
        power = results[window]["power"]
        add_physical(cells, power)
        check_totals(window, cells, power, results[window]["groups"])
        shares = open_shares(gates, activities[window][1])
        write_instances(work / f"{window}_instances.tsv", cells, power)
        write_gates(work / f"{window}_gates.tsv", cells, gates, shares)
        reports.append(split_report(window, cells, gates, power, shares, args.top_groups))
    report = "\n".join(reports)
    (work / "report.txt").write_text(report)
    print()
    print(report)
    print(f"  total time {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Power of each instance by unit and class, in each window.")
    parser.add_argument("--netlist", required=True, help="netlist that is simulated")
    parser.add_argument("--design", required=True, help="DEF or database of the same netlist")
    parser.add_argument("--spef", help="extracted parasitics; without them they are estimated")
    parser.add_argument("--sdc", help="constraints in place of the layout's")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench and macro models")
    parser.add_argument("--bench-top", default="quirpon_rts_tb")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--top")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"], help="clock input ports")
    parser.add_argument("--windows", nargs="+", choices=WINDOWS, default=list(DEFAULT_WINDOWS))
    parser.add_argument("--bench-period-ns", type=float, help="run every simulation at this clock period")
    parser.add_argument("--whole-run-bound-ns", type=int, default=WHOLE_RUN_BOUND_NS,
                        help="the workload run must end by itself before this time")
    parser.add_argument("--propagated-clocks", action="store_true",
                        help="time the clock pins on the built tree rather than on ideal clocks")
    parser.add_argument("--top-groups", type=int, default=TOP_GROUPS)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulate", nargs="+", default=idle.DEFAULT_SIMULATE)
    parser.add_argument("--analyze", nargs="+", default=idle.DEFAULT_ANALYZE)
    args = parser.parse_args()
    print(f"power split: {args.netlist}")
    try:
        run(args)
    except (CheckError, ValueError, OSError) as error:
        print(f"power split: FAIL: {error}")
        return 1
    print("power split: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
