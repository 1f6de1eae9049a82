#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan checks on the placed DEF
# ------------------------------------------------------------------
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SETTING_NAMES = [
    "tech_lef", "cell_lefs", "macro_lefs", "core_width", "core_height", "core_margin_x", "core_margin_y",
    "utilization_target", "utilization_band",
    "macro_halo_x", "macro_halo_y", "signal_layers", "pin_edges",
    "scan_chains_clk", "scan_chain_pclk", "scan_balance",
]
ALLOWED_ORIENTS = {"N", "FN", "S", "FS"}
CLOCK_OF_CHAIN = "clk"
CLOCK_OF_LAST_CHAIN = "pclk"
CLOCK_GATE_MASTER = "ICG*"
CLOCK_GATE_TEST_PIN = "SE"
SCAN_MODE_PORT = "scan_mode"
SCAN_OUT_GATE_MASTER = re.compile(r"^AND2x")
REPEATER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER_PREFIXES = {"INV", "CKINV"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
def read_settings(path):
    names = " ".join(SETTING_NAMES)
    script = f"source {{{path}}}\n" + (
        "foreach name {%s} {puts \"$name\\t[string map {\\n { }} [set $name]]\"}\n" % names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTING_NAMES if name not in settings]
    if missing:
        raise CheckError(f"settings {path} lack {', '.join(missing)}")
    return settings


def tcl_list(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text)


def words(text):
    return [braced or plain for braced, plain in tcl_list(text)]


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in Path(path).read_text().splitlines():
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "SITE" and name is None and len(tokens) == 2:
                site = tokens[1]
            elif site is not None:
                if tokens[0] == "SIZE":
                    sites[site] = (float(tokens[1]), float(tokens[3]))
                elif tokens[0] == "END":
                    site = None
            elif tokens[0] == "MACRO":
                name = tokens[1]
                masters[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif tokens[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(tokens[1:]).rstrip(" ;")
            elif tokens[0] == "SIZE":
                masters[name]["size"] = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "PIN":
                pin = tokens[1]
            elif tokens[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = tokens[1]
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == pin:
                pin = None
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == name:
                name = None
    return masters, sites


def def_statements(section):
    return [statement.split() for statement in section.split(";") if statement.strip()]


def read_def(path, sites):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        if row.group(1) not in sites:
            raise CheckError(f"{path}: site {row.group(1)} has no LEF")
        width, height = sites[row.group(1)]
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design["rows"].append((x / scale, y / scale,
                               (x + (count_x - 1) * step_x) / scale + width,
                               (y + (count_y - 1) * step_y) / scale + height))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else None

    components = section("COMPONENTS")
    pins = section("PINS")
    nets = section("NETS")
    if components is None or pins is None or nets is None:
        raise CheckError(f"{path}: COMPONENTS, PINS or NETS missing")

    for tokens in def_statements(components):
        if tokens[0] != "-":
            raise CheckError(f"{path}: component statement {' '.join(tokens[:4])}")
        entry = {"master": tokens[2], "location": None, "orient": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                entry["location"] = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
                entry["orient"] = tokens[index + 5]
        design["components"][tokens[1]] = entry

    for tokens in def_statements(pins):
        if tokens[0] != "-":
            raise CheckError(f"{path}: pin statement {' '.join(tokens[:4])}")
        entry = {"net": None, "direction": None, "layer": None, "location": None}
        for index, token in enumerate(tokens):
            if token == "NET":
                entry["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                entry["direction"] = tokens[index + 1]
            elif token == "LAYER":
                entry["layer"] = tokens[index + 1]
            elif token in ("PLACED", "FIXED"):
                entry["location"] = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
        design["pins"][tokens[1]] = entry

    for statement in nets.split(";"):
        if not statement.strip():
            continue
        head = statement.split("+")[0]
        tokens = head.split()
        if tokens[0] != "-":
            raise CheckError(f"{path}: net statement {' '.join(tokens[:4])}")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][tokens[1]] = connections
    return design


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------
def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def overlaps(first, second, tolerance=1e-6):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def footprint(entry, size):
    x, y = entry["location"]
    width, height = size
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"NOTE  {name:<14} {detail}")


def fixed_outline(settings):
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    width = float(settings["core_width"])
    height = float(settings["core_height"])
    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    return die, core


def same_box(first, second, tolerance=0.0005):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def box_text(box):
    return f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})"


# The outline is fixed at RTL freeze, so the placed die and the rows must
# match the settings exactly.
def check_outline(report, design, settings):
    die, core = fixed_outline(settings)
    rows = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    faults = []
    if not same_box(design["die"], die):
        faults.append(f"die {box_text(design['die'])} is not the fixed {box_text(die)}")
    if not same_box(rows, core):
        faults.append(f"rows span {box_text(rows)}, not the fixed core {box_text(core)}")
    report.item(not faults, "outline",
                f"die {die[2]:.3f} x {die[3]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um"
                + (f"; {faults[0]}" if faults else ""))


def check_utilization(report, design, masters, settings, routed):
    core = fixed_outline(settings)[1]
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    cell_area = tap_area = macro_area = 0.0
    keepouts = []
    for name, entry in design["components"].items():
        master = masters[entry["master"]]
        width, height = master["size"]
        kind = master["class"]
        if kind.startswith("BLOCK"):
            macro_area += width * height
            box = footprint(entry, master["size"])
            keepouts.append(clip((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y), core))
        elif kind == "CORE":
            cell_area += width * height
        else:
            tap_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - union_area(keepouts)
    utilization = cell_area / free_area
    low, high = (float(value) for value in words(settings["utilization_band"]))
    detail = (f"{100 * utilization:.1f}% of {free_area:.0f} um2 of the fixed core free of macros and halos "
              f"(target {100 * float(settings['utilization_target']):.0f}%, accepted "
              f"{100 * low:.0f}-{100 * high:.0f}%); cells, taps and macros over the core "
              f"{100 * (cell_area + tap_area + macro_area) / core_area:.1f}%")

    # The band holds for the placed design. The clock tree, hold repair
    # and an ECO add cells after it, so a routed DEF only reports.
    if routed:
        report.note("utilization", detail + "; routed, so the band is not applied")
    else:
        report.item(low <= utilization <= high, "utilization", detail)
    return core, keepouts


# Cell area in each channel between the macro columns, over the columns'
# height. Reported only: the free-core band and the global routes judge.
def report_channels(report, design, masters, core, keepouts):
    bottom = min(box[1] for box in keepouts)
    top = max(box[3] for box in keepouts)
    edges = sorted((box[0], box[2]) for box in keepouts)
    gaps = []
    left = core[0]
    for x1, x2 in edges:
        if x1 - left > 1.0:
            gaps.append((left, x1))
        left = max(left, x2)
    if core[2] - left > 1.0:
        gaps.append((left, core[2]))
    areas = [0.0] * len(gaps)
    for entry in design["components"].values():
        master = masters[entry["master"]]
        if master["class"] != "CORE" or entry["location"] is None:
            continue
        x, y = entry["location"]
        if not bottom <= y < top:
            continue
        for index, (x1, x2) in enumerate(gaps):
            if x1 <= x < x2:
                areas[index] += master["size"][0] * master["size"][1]
    shares = [f"{x2 - x1:.2f} um at {100 * area / ((x2 - x1) * (top - bottom)):.1f}%"
              for (x1, x2), area in zip(gaps, areas)]
    report.note("channels", "cells over the channels west to east: " + ", ".join(shares))


def check_keepouts(report, design, masters, keepouts):
    intruders = []
    for name, entry in design["components"].items():
        master = masters[entry["master"]]
        if master["class"].startswith("BLOCK") or entry["location"] is None:
            continue
        box = footprint(entry, master["size"])
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.item(not intruders, "keep-outs",
                f"{len(intruders)} standard cells inside macro halos" +
                (f", first {intruders[0]}" if intruders else ""))


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, settings):
    rules = []
    entries = words(settings["pin_edges"])
    for side, patterns in zip(entries[0::2], entries[1::2]):
        rules.extend((pattern, side) for pattern in patterns.split())
    wrong = []
    for name, entry in design["pins"].items():
        if entry["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        expected = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if entry["location"] is None:
            wrong.append(f"{name} unplaced")
        elif expected is None:
            wrong.append(f"{name} has no edge rule")
        elif pin_side(entry["location"], design["die"]) != expected:
            wrong.append(f"{name} on the {pin_side(entry['location'], design['die'])} edge, not {expected}")
    report.item(not wrong, "pin sides",
                f"{len(design['pins'])} pins, {len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))


# Each core chain keeps its two pins below its eighth of the core width
def check_scan_pins(report, design, settings):
    core = fixed_outline(settings)[1]
    chains = int(settings["scan_chains_clk"])
    eighth = (core[2] - core[0]) / chains
    wrong = []
    for chain in range(chains):
        low, high = core[0] + chain * eighth, core[0] + (chain + 1) * eighth
        for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            entry = design["pins"].get(name)
            if entry is None or entry["location"] is None:
                wrong.append(f"{name} missing or unplaced")
            elif not low <= entry["location"][0] <= high:
                wrong.append(f"{name} at x {entry['location'][0]:.3f}, outside {low:.3f} to {high:.3f}")
    report.item(not wrong, "scan pins",
                f"{2 * chains} pins below the eighths of the core, {len(wrong)} outside"
                + (f", first {wrong[0]}" if wrong else ""))


def check_orientations(report, design, masters):
    macros = {name: entry["orient"] for name, entry in design["components"].items()
              if masters[entry["master"]]["class"].startswith("BLOCK")}
    wrong = [f"{name} {orient}" for name, orient in macros.items() if orient not in ALLOWED_ORIENTS]
    report.item(bool(macros) and not wrong, "orientations",
                f"{len(macros)} macros, {len(wrong)} not N, FN, S or FS" + (f", first {wrong[0]}" if wrong else ""))


def build_connectivity(design, masters):
    loads = {}
    drivers = {}
    pins_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            pins_of.setdefault(owner, {})[pin] = net
            master = masters[design["components"][owner]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    return loads, drivers, pins_of


def repeater_parity(owner, design, masters):
    if owner == "PIN":
        return None
    name = design["components"][owner]["master"]
    directions = masters[name]["pins"]
    inputs = [pin for pin, direction in directions.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
    match = REPEATER_MASTER.match(name)
    if match is None or len(inputs) != 1 or len(outputs) != 1:
        return None
    return 1 if match.group(1) in INVERTER_PREFIXES else 0


# The layout gates each scan output with scan_mode, which is high in shift.
def scan_out_gate(owner, pin, design, masters, pins_of, drivers):
    if drivers is None or owner == "PIN" or pin != "A":
        return False
    if not SCAN_OUT_GATE_MASTER.match(design["components"][owner]["master"]):
        return False
    enable = pins_of[owner].get("B")
    return enable is not None and source_of(enable, drivers, pins_of, design, masters) == (("PIN", SCAN_MODE_PORT), 0)


def repeater_pin(owner, design, masters, pins_of, direction):
    directions = masters[design["components"][owner]["master"]]["pins"]
    pin = next(pin for pin, kind in directions.items() if kind == direction)
    return pins_of[owner].get(pin)


# Repair and port buffering put buffers and inverter pairs into nets, so
# loads and drivers are followed through them with their parity.
def reached_loads(net, loads, design, masters, pins_of, drivers=None):
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current is None or (current, parity) in seen:
            continue
        seen.add((current, parity))
        for owner, pin in loads.get(current, []):
            inverts = repeater_parity(owner, design, masters)
            if inverts is None and scan_out_gate(owner, pin, design, masters, pins_of, drivers):
                inverts = 0
            if inverts is None:
                reached.append((owner, pin, parity))
            else:
                pending.append((repeater_pin(owner, design, masters, pins_of, "OUTPUT"), parity ^ inverts))
    return reached


def source_of(net, drivers, pins_of, design, masters):
    parity = 0
    for _ in range(64):
        driver = drivers.get(net)
        inverts = None if driver is None else repeater_parity(driver[0], design, masters)
        if inverts is None:
            return driver, parity
        parity ^= inverts
        net = repeater_pin(driver[0], design, masters, pins_of, "INPUT")
    return None, parity


def clock_root(net, drivers, pins_of, design, masters):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        owner, pin = driver
        if owner == "PIN":
            return pin
        pins = pins_of[owner]
        if "CLK" in pins:
            net = pins["CLK"]
            continue
        directions = masters[design["components"][owner]["master"]]["pins"]
        inputs = [name for name in pins if directions.get(name) == "INPUT"]
        if len(inputs) != 1:
            return None
        net = pins[inputs[0]]
    return None


def is_flop(pins):
    return "CLK" in pins and "D" in pins


def check_chains(report, design, masters, settings):
    loads, drivers, pins_of = build_connectivity(design, masters)
    core_chains = int(settings["scan_chains_clk"])
    last_chain = int(settings["scan_chain_pclk"])
    lengths = {}
    faults = []
    for chain in range(last_chain + 1):
        source = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        sink = f"scan_out[{chain}]"
        if source is None or sink not in design["pins"]:
            faults.append(f"chain {chain} has no scan ports")
            continue
        expected = CLOCK_OF_LAST_CHAIN if chain == last_chain else CLOCK_OF_CHAIN
        net = source
        flops = []
        broken = False
        while ("PIN", sink, 0) not in (reached := reached_loads(net, loads, design, masters, pins_of, drivers)):
            following = [owner for owner, pin, parity in reached if pin == "SI" and parity == 0]
            if len(following) != 1 or following[0] in flops:
                faults.append(f"chain {chain} breaks after {len(flops)} flops")
                broken = True
                break
            flops.append(following[0])
            net = pins_of[following[0]].get("QN")
        if broken:
            continue
        roots = {clock_root(pins_of[flop]["CLK"], drivers, pins_of, design, masters) for flop in flops}
        if roots != {expected}:
            faults.append(f"chain {chain} is clocked by {sorted(map(str, roots))}, not {expected}")
        last = flops[-1] if flops else None
        data = source_of(pins_of[last].get("D"), drivers, pins_of, design, masters)[0] if last else None
        if data and data[0] != "PIN" and is_flop(pins_of[data[0]]):
            root = clock_root(pins_of[data[0]]["CLK"], drivers, pins_of, design, masters)
            if root != expected:
                faults.append(f"chain {chain} ends on {last}, the first stage of a synchronizer")
        lengths[chain] = len(flops)
    core = [lengths[chain] for chain in range(core_chains) if chain in lengths]
    balance = (max(core) - min(core)) / max(core) if core and max(core) else 1.0
    if len(core) == core_chains and balance > float(settings["scan_balance"]):
        faults.append(f"clk chains differ by {100 * balance:.1f}%")
    detail = f"{len(lengths)} chains of {', '.join(str(lengths[chain]) for chain in sorted(lengths))} flops"
    report.item(not faults and len(lengths) == last_chain + 1, "scan chains",
                detail + (f"; {faults[0]}" if faults else ""))


def check_clock_gates(report, design, masters):
    _, drivers, pins_of = build_connectivity(design, masters)
    gates = [name for name, entry in design["components"].items()
             if fnmatch.fnmatchcase(entry["master"], CLOCK_GATE_MASTER)]
    wrong = []
    for gate in sorted(gates):
        net = pins_of.get(gate, {}).get(CLOCK_GATE_TEST_PIN)
        if net is None:
            wrong.append(f"{gate} has no {CLOCK_GATE_TEST_PIN}")
            continue
        if source_of(net, drivers, pins_of, design, masters) != (("PIN", SCAN_MODE_PORT), 0):
            wrong.append(f"{gate} {CLOCK_GATE_TEST_PIN} on {net}")
    report.item(bool(gates) and not wrong, "clock gates",
                f"{len(gates)} gates, {len(wrong)} with {CLOCK_GATE_TEST_PIN} not driven by {SCAN_MODE_PORT}"
                + (f", first {wrong[0]}" if wrong else ""))


def check_layers(report, design, settings, limits_path):
    limits = tomllib.loads(Path(limits_path).read_text())
    top = limits["routing"]["top_layer"]
    bottom, _, highest = settings["signal_layers"].partition("-")
    number = lambda layer: int(layer.lstrip("M"))
    high_pins = [name for name, entry in design["pins"].items()
                 if entry["layer"] and entry["net"] not in ("VDD", "VSS")
                 and entry["layer"].startswith("M") and number(entry["layer"]) > number(top)]
    passed = highest == top and number(bottom) >= 1 and not high_pins
    report.item(passed, "layers",
                f"signals on {settings['signal_layers']}, the specification's top layer {top}, "
                f"{len(high_pins)} signal pins above it")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks on a placed DEF")
    parser.add_argument("--def", dest="def_file", default="build/layout/4_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/quirpon_rts.limits.toml")
    parser.add_argument("--routed", action="store_true", help="a routed DEF: utilization is reported only")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        lefs = [settings["tech_lef"]] + words(settings["cell_lefs"]) + words(settings["macro_lefs"])
        masters, sites = read_lefs(lefs)
        design = read_def(arguments.def_file, sites)
        unknown = {entry["master"] for entry in design["components"].values()} - set(masters)
        if unknown:
            raise CheckError(f"masters without a LEF: {', '.join(sorted(unknown))}")
        if not design["rows"]:
            raise CheckError("no rows in the DEF")
        check_outline(report, design, settings)
        core, keepouts = check_utilization(report, design, masters, settings, arguments.routed)
        report_channels(report, design, masters, core, keepouts)
        check_keepouts(report, design, masters, keepouts)
        check_pins(report, design, settings)
        check_scan_pins(report, design, settings)
        check_orientations(report, design, masters)
        check_chains(report, design, masters, settings)
        check_clock_gates(report, design, masters)
        check_layers(report, design, settings, arguments.limits)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  input          {type(error).__name__}: {error}")
        return 2
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
