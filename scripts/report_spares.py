#!/usr/bin/env python3
# ------------------------------------------------------------------
# report_spares.py  Spare-cell clusters on the routed DEF
# ------------------------------------------------------------------
import argparse
import re
import subprocess
import sys
from pathlib import Path

REGISTER_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
TIE_OUTPUTS = {"H", "L"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------
SETTINGS_SCRIPT = r"""
source {%s}
puts "prefix\t$spare_prefix"
puts "distance\t$spare_distance"
puts "ties\t$spare_tie_high\t$spare_tie_low"
puts "lefs\t[join $cell_lefs \t]"
foreach {type master count tie} $spare_mix {
  puts "mix\t$type\t$master\t$count\t$tie"
}
foreach {unit prefixes} $spare_units {
  puts "unit\t$unit\t[join $prefixes \t]"
}
"""


def read_settings(path):
    if not Path(path).is_file():
        raise CheckError(f"settings {path} not found")
    result = subprocess.run(["tclsh"], input=SETTINGS_SCRIPT % path, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings {path}: {result.stderr.strip()}")
    settings = {"mix": {}, "units": {}}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "prefix":
            settings["prefix"] = fields[1]
        elif fields[0] == "distance":
            settings["distance"] = float(fields[1])
        elif fields[0] == "ties":
            settings["ties"] = fields[1:3]
        elif fields[0] == "lefs":
            settings["lefs"] = [field for field in fields[1:] if field]
        elif fields[0] == "mix":
            settings["mix"][fields[1]] = {"master": fields[2], "count": int(fields[3]), "tie": fields[4]}
        elif fields[0] == "unit":
            settings["units"][fields[1]] = [field for field in fields[2:] if field]
    for name in ("prefix", "distance", "ties", "lefs"):
        if name not in settings:
            raise CheckError(f"settings {path} lack spare {name}")
    if not settings["mix"] or not settings["units"]:
        raise CheckError(f"settings {path} lack the spare mix or units")
    return settings


# ------------------------------------------------------------------
# Cell list
# ------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"cell list {path} not found")
        name = None
        pin = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO":
                name = tokens[1]
                masters[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif tokens[0] == "SIZE" and pin is None:
                if len(tokens) < 4:
                    raise CheckError(f"{path}:{number}: can't read {line.strip()}")
                masters[name]["size"] = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "PIN":
                pin = tokens[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif tokens[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin]["direction"] = tokens[1]
            elif tokens[0] == "USE" and pin is not None:
                masters[name]["pins"][pin]["use"] = tokens[1].rstrip(";")
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == pin:
                pin = None
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == name:
                name = None
    return masters


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+.*)?)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET_HEAD = re.compile(r"^-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*$", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return match.group(1), text[:match.start(1)].count("\n") + 1


def statements(body, first_line):
    line = first_line
    for statement in body.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        if statement.strip():
            yield start, " ".join(statement.split())


def read_def(path):
    if not Path(path).is_file():
        raise CheckError(f"DEF {path} not found")
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE")
    scale = float(units.group(1))
    design = {"components": {}, "nets": {}}

    body, first = section(text, "COMPONENTS", path)
    for line, statement in statements(body, first):
        match = COMPONENT.match(statement)
        if not match:
            raise CheckError(f"{path}:{line}: can't parse component '{statement[:60]}'")
        name, master, options = match.groups()
        entry = {"master": master, "status": None, "location": None, "orient": None}
        placement = PLACEMENT.search(options)
        if placement:
            entry["status"] = placement.group(1)
            entry["location"] = (int(placement.group(2)) / scale, int(placement.group(3)) / scale)
            entry["orient"] = placement.group(4)
        elif "UNPLACED" not in options:
            if options.strip():
                raise CheckError(f"{path}:{line}: can't parse the placement of {name}")
        design["components"][name.replace("\\", "")] = entry

    body, first = section(text, "NETS", path)
    for line, statement in statements(body, first):
        head = statement.split(" + ")[0]
        match = NET_HEAD.match(head)
        if not match:
            raise CheckError(f"{path}:{line}: can't parse net '{statement[:60]}'")
        design["nets"][match.group(1)] = [
            (owner.replace("\\", ""), pin) for owner, pin in CONNECTION.findall(match.group(2))]
    return design


# ------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------
def read_used(path, prefix):
    if path is None:
        return set()
    if not Path(path).is_file():
        raise CheckError(f"used list {path} not found")
    used = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        name = line.split("#")[0].strip().replace("\\", "")
        if not name:
            continue
        if not spare_parts(name, prefix):
            raise CheckError(f"{path}:{number}: '{name}' is not a spare name")
        used.add(name)
    return used


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
def centre(entry, masters):
    width, height = masters[entry["master"]]["size"]
    x, y = entry["location"]
    return x + width / 2, y + height / 2


def spare_parts(name, prefix):
    match = re.match(rf"^{re.escape(prefix)}(\d+)_([a-z0-9]+?)(?:_(\d+))?$", name)
    if not match:
        return None
    return int(match.group(1)), match.group(2)


def check(design, reference, masters, settings, used=frozenset()):
    faults = []
    prefix = settings["prefix"]
    tie_high, tie_low = settings["ties"]
    components = design["components"]

    spares = {}
    for name, entry in components.items():
        parts = spare_parts(name, prefix)
        if parts:
            spares[name] = (entry, *parts)
    if not spares:
        raise CheckError(f"no spare cells named {prefix}*")
    for name, (entry, cluster, kind) in spares.items():
        if entry["master"] not in masters:
            raise CheckError(f"{name}: master {entry['master']} is not in the cell list")

    # Placement against the reference
    reference_spares = {name: entry for name, entry in reference["components"].items()
                        if spare_parts(name, prefix)}
    if not reference_spares:
        raise CheckError(f"the reference holds no spare cells named {prefix}*")
    for name, expected in sorted(reference_spares.items()):
        found = components.get(name)
        if found is None:
            faults.append(f"{name}: missing")
        elif found["master"] != expected["master"]:
            faults.append(f"{name}: resized from {expected['master']} to {found['master']}")
        elif (found["location"], found["orient"]) != (expected["location"], expected["orient"]):
            faults.append(f"{name}: moved from {expected['location']} {expected['orient']} "
                          f"to {found['location']} {found['orient']}")
        elif found["status"] != "FIXED":
            faults.append(f"{name}: {found['status']}, not FIXED")
    for name in sorted(set(spares) - set(reference_spares)):
        faults.append(f"{name}: not in the reference")
    for name in sorted(used - set(reference_spares)):
        faults.append(f"{name}: listed as used, not in the reference")

    # Pins by connection
    pin_nets = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_nets[(owner, pin)] = net
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN" or owner not in components:
                continue
            pins = masters.get(components[owner]["master"], {"pins": {}})["pins"]
            if pins.get(pin, {}).get("direction") == "OUTPUT":
                drivers.setdefault(net, []).append(owner)

    tie_owner = {}
    for name, (entry, cluster, kind) in spares.items():
        if kind in ("tiehi", "tielo"):
            tie_owner[name] = cluster

    # A used spare may take any signal, but never the tie of another
    # cluster, whose spares must stay free to be used on their own.
    for name in sorted(used & set(spares)):
        entry, cluster, kind = spares[name]
        for pin, info in masters[entry["master"]]["pins"].items():
            if info["direction"] != "INPUT" or info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_nets.get((name, pin))
            from_port = net is not None and any(owner == "PIN" for owner, _ in design["nets"][net])
            if net is None or not (drivers.get(net) or from_port):
                faults.append(f"{name}/{pin}: input of a used spare floating")
                continue
            foreign = [owner for owner in drivers.get(net, [])
                       if owner in tie_owner and tie_owner[owner] != cluster]
            if foreign:
                faults.append(f"{name}/{pin}: input of a used spare on {net}, the tie of {foreign[0]}")

    for name, (entry, cluster, kind) in sorted(spares.items()):
        if name in used:
            continue
        is_tie = entry["master"] in (tie_high, tie_low)
        for pin, info in masters[entry["master"]]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_nets.get((name, pin))
            if info["direction"] == "INPUT":
                if net is None:
                    faults.append(f"{name}/{pin}: input floating, on no net")
                    continue
                sources = drivers.get(net, [])
                own_ties = {f"{prefix}{cluster}_tiehi", f"{prefix}{cluster}_tielo"}
                if not sources:
                    faults.append(f"{name}/{pin}: input floating, net {net} has no driver")
                elif not set(sources) <= own_ties:
                    faults.append(f"{name}/{pin}: input driven by {', '.join(sources)}, "
                                  f"not by its cluster's tie cells")
            elif info["direction"] == "OUTPUT" and net is not None:
                loads = [(owner, other) for owner, other in design["nets"][net] if (owner, other) != (name, pin)]
                if is_tie:
                    loads = [(owner, other) for owner, other in loads
                             if not (spares.get(owner) and spares[owner][1] == cluster)]
                if loads:
                    owner, other = loads[0]
                    faults.append(f"{name}/{pin}: output drives {len(loads)} load(s), first {owner}/{other}")
    return spares, faults


def cluster_centres(spares, masters):
    boxes = {}
    for name, (entry, cluster, kind) in spares.items():
        if entry["location"] is None:
            continue
        width, height = masters[entry["master"]]["size"]
        x, y = entry["location"]
        box = boxes.setdefault(cluster, [x, y, x + width, y + height])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
    return {cluster: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for cluster, box in boxes.items()}


def unit_distances(design, masters, settings, centres, spares):
    results = {}
    for unit, prefixes in settings["units"].items():
        worst = None
        count = 0
        for name, entry in design["components"].items():
            if name in spares or not REGISTER_MASTER.match(entry["master"]) or entry["location"] is None:
                continue
            if not any(name.startswith(prefix) for prefix in prefixes):
                continue
            count += 1
            x, y = centre(entry, masters)
            nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
            if worst is None or nearest > worst[0]:
                worst = (nearest, name)
        results[unit] = (count, worst)
    return results


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters on the routed DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--reference", required=True, help="DEF written when the spares were placed")
    parser.add_argument("--used", help="spares that the revision uses, one name a line")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="*", help="cell list, by default the settings' cell LEFs")
    parser.add_argument("--clusters", type=int, help="number of clusters that the layout must keep")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        masters = read_lefs(arguments.lef or settings["lefs"])
        design = read_def(arguments.def_path)
        reference = read_def(arguments.reference)
        used = read_used(arguments.used, settings["prefix"])
        spares, faults = check(design, reference, masters, settings, used)
    except CheckError as error:
        print(f"report spares: FAIL, {error}")
        return 1

    by_type = {}
    by_cluster = {}
    for name, (entry, cluster, kind) in spares.items():
        by_type.setdefault(kind, {}).setdefault(entry["master"], 0)
        by_type[kind][entry["master"]] += 1
        by_cluster[cluster] = by_cluster.get(cluster, 0) + 1
    centres = cluster_centres(spares, masters)

    print(f"Spares by type, {len(spares)} cells in {len(by_cluster)} clusters:")
    for kind in sorted(by_type):
        for master, count in sorted(by_type[kind].items()):
            print(f"  {kind:8s} {master:24s} {count:5d}")
    if arguments.used:
        print(f"Used spares, {len(used)} listed in {arguments.used}:")
        for name in sorted(used):
            master = spares[name][0]["master"] if name in spares else "missing"
            print(f"  {name:24s} {master}")
    print("Spares by cluster (centre in um):")
    for cluster in sorted(by_cluster):
        x, y = centres.get(cluster, (float("nan"), float("nan")))
        print(f"  {prefix_name(settings, cluster):10s} {by_cluster[cluster]:3d} cells at {x:8.2f} {y:8.2f}")

    limit = settings["distance"]
    print(f"Largest distance from a unit's register to the nearest cluster, limit {limit:.1f} um:")
    if not centres:
        faults.append("no cluster is placed")
    else:
        for unit, (count, worst) in unit_distances(design, masters, settings, centres, spares).items():
            if worst is None:
                faults.append(f"unit {unit}: no registers found")
                print(f"  {unit:12s} no registers")
                continue
            distance, name = worst
            print(f"  {unit:12s} {count:6d} registers {distance:7.1f} um  {name}")
            if distance > limit + 1e-6:
                faults.append(f"unit {unit}: {name} is {distance:.1f} um from the nearest cluster")

    if arguments.clusters is not None and len(by_cluster) != arguments.clusters:
        faults.append(f"{len(by_cluster)} clusters, not the {arguments.clusters} required")

    for fault in faults:
        print(f"  FAULT {fault}")
    if faults:
        print(f"report spares: FAIL, {len(faults)} faults")
        return 1
    print(f"report spares: PASS, {len(spares)} spare cells in {len(by_cluster)} clusters, {len(used)} used")
    return 0


def prefix_name(settings, cluster):
    return f"{settings['prefix']}{cluster}"


if __name__ == "__main__":
    sys.exit(main())
