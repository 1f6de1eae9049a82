#!/usr/bin/env python3
# ------------------------------------------------------------------
# report_ir_map.py  Worst points and drop map of a static IR run
# ------------------------------------------------------------------
import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Solver outputs
# ------------------------------------------------------------------
def csv_rows(path, header, kind):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{kind} file {path} not found")
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        first = next(reader, None)
        if first is None:
            raise CheckError(f"{path}: empty file")
        if [field.strip() for field in first] != header:
            raise CheckError(f"{path}:1: header is not {','.join(header)}")
        for row in reader:
            yield reader.line_num, row


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_voltages(path):
    nodes = {}
    nets = set()
    for line, row in csv_rows(path, VOLTAGE_HEADER, "voltage"):
        if not row:
            continue
        try:
            if len(row) != 6 or not row[0] or not row[2]:
                raise ValueError(row)
            x, y, volts = number(row[3]), number(row[4]), number(row[5])
        except ValueError:
            raise CheckError(f"{path}:{line}: can't parse '{','.join(row)[:80]}'") from None
        nets.add(row[1])
        node = nodes.setdefault((row[2], x, y), [volts, []])
        node[1].append(row[0].replace("\\", ""))
    if not nodes:
        raise CheckError(f"{path}: no voltages")
    if len(nets) > 1:
        raise CheckError(f"{path}: holds more than one net ({', '.join(sorted(nets))})")
    return nets.pop(), [(layer, x, y, volts, names) for (layer, x, y), (volts, names) in nodes.items()]


def read_via_currents(path):
    vias = []
    count = 0
    for line, row in csv_rows(path, CURRENT_HEADER, "current"):
        if not row:
            continue
        try:
            if len(row) != 7 or not row[0] or not row[3]:
                raise ValueError(row)
            x0, y0, x1, y1, amps = (number(row[index]) for index in (1, 2, 4, 5, 6))
        except ValueError:
            raise CheckError(f"{path}:{line}: can't parse '{','.join(row)[:80]}'") from None
        count += 1
        if row[0] != row[3]:
            vias.append((f"{row[0]}-{row[3]}", (x0 + x1) / 2, (y0 + y1) / 2, abs(amps)))
    if count == 0:
        raise CheckError(f"{path}: no currents")
    return vias


# ------------------------------------------------------------------
# Routed DEF: masters, outline and the rails of one net
# ------------------------------------------------------------------
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+(?:\+\s+SHAPE\s+(\S+)\s+)?"
                  r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")
VIA = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+(?:\+\s+SHAPE\s+(\S+)\s+)?"
                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z_]\S*)\s*;?\s*$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")


def read_def(path, net):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"DEF {path} not found")
    design = {"masters": {}, "die": None, "rails": {}, "vias": {}}
    units = None
    section = None
    statement = ""
    current_net = None
    for line_number, line in enumerate(path.open(), 1):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            corners = [int(value) for value in re.findall(r"-?\d+", text)]
            if len(corners) < 4:
                raise CheckError(f"{path}:{line_number}: can't parse '{text[:60]}'")
            design["die"] = corners[:4]
        elif text.startswith("COMPONENTS"):
            section = "components"
        elif text.startswith("SPECIALNETS"):
            section = "special"
        elif text.startswith("END "):
            section = None
        elif section == "components":
            statement += " " + text
            if text.endswith(";"):
                match = COMPONENT.match(statement.strip())
                if not match:
                    raise CheckError(f"{path}:{line_number}: can't parse component '{statement.strip()[:60]}'")
                design["masters"][match.group(1).replace("\\", "")] = match.group(2)
                statement = ""
        elif section == "special":
            if text.startswith("-"):
                current_net = text.split()[1]
            if current_net != net:
                continue
            wire = WIRE.search(text)
            if wire and wire.group(2) == "FOLLOWPIN":
                x0, y0 = int(wire.group(3)), int(wire.group(4))
                x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
                y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
                if y0 == y1:
                    design["rails"].setdefault(y0, []).append((min(x0, x1), max(x0, x1)))
                continue
            via = VIA.search(text)
            if via and via.group(2) != "FOLLOWPIN":
                design["vias"].setdefault(int(via.group(4)), []).append(int(via.group(3)))
    if units is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE or DIEAREA")
    if not design["masters"]:
        raise CheckError(f"{path}: no components")
    design["units"] = units
    for y, segments in design["rails"].items():
        design["rails"][y] = merged(segments)
    return design


def merged(segments):
    result = []
    for start, end in sorted(segments):
        if result and start <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], end))
        else:
            result.append((start, end))
    return result


def rail_at(design, x, y):
    units = design["units"]
    key = round(y * units)
    position = round(x * units)
    for start, end in design["rails"].get(key, []):
        if start <= position <= end:
            ups = sorted({via for via in design["vias"].get(key, []) if start <= via <= end})
            nearest = min((abs(via - position) for via in ups), default=None)
            return {"start": start / units, "end": end / units, "ups": len(ups),
                    "via": None if nearest is None else nearest / units,
                    "edge": min(position - start, end - position) / units}
    return None


# ------------------------------------------------------------------
# Worst points and maps
# ------------------------------------------------------------------
def worst_points(nodes, count, separation):
    chosen = []
    for node in sorted(nodes, key=lambda item: -item[3]):
        if all(math.hypot(node[1] - other[1], node[2] - other[2]) >= separation for other in chosen):
            chosen.append(node)
            if len(chosen) == count:
                break
    return chosen


def binned(nodes, size, width, height):
    columns = max(1, math.ceil(width / size))
    rows = max(1, math.ceil(height / size))
    grid = [[None] * columns for _ in range(rows)]
    for _, x, y, drop, _ in nodes:
        column = min(columns - 1, max(0, int(x // size)))
        row = min(rows - 1, max(0, int(y // size)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


def print_map(grid, size):
    columns = len(grid[0])
    print(f"Worst drop per {size:g} um bin in mV, north at the top:")
    print("  y um  |" + "".join(f"{column * size:6.0f}" for column in range(columns)))
    for row in range(len(grid) - 1, -1, -1):
        cells = "".join("     ." if value is None else f"{value * 1e3:6.2f}" for value in grid[row])
        print(f"{row * size:7.0f} |{cells}")


RAMP = [(0.0, (40, 30, 110)), (0.25, (30, 110, 210)), (0.5, (50, 190, 160)),
        (0.75, (245, 215, 50)), (1.0, (200, 30, 25))]


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return RAMP[-1][1]


def widened(grid, reach):
    rows = len(grid)
    columns = len(grid[0])
    shown = [list(line) for line in grid]
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            if value is None:
                continue
            around = [grid[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                      for c in range(max(0, column - 1), min(columns, column + 2)) if (r, c) != (row, column)]
            if any(other is not None for other in around):
                continue
            for r in range(max(0, row - reach), min(rows, row + reach + 1)):
                for c in range(max(0, column - reach), min(columns, column + reach + 1)):
                    if shown[r][c] is None or shown[r][c] < value:
                        shown[r][c] = value
    return shown


def write_png(path, grid, scale, top, mark):
    # A lone node, such as the one node of a macro, is drawn as a square
    # five bins wide, or it would be lost in the picture.
    grid = widened(grid, 2)
    rows = len(grid)
    columns = len(grid[0])
    bar = 6
    width = (columns + bar) * scale
    height = rows * scale
    lines = []
    for row in range(rows - 1, -1, -1):
        pixels = bytearray()
        for column in range(columns):
            value = grid[row][column]
            pixels += bytes((215, 215, 215) if value is None else colour(value / top)) * scale
        pixels += bytes((255, 255, 255)) * (2 * scale)
        pixels += bytes(colour(row / max(1, rows - 1))) * ((bar - 2) * scale)
        lines.extend([pixels] * scale)
    # Worst point as a black cross
    if mark:
        column, row = mark
        centre_x = column * scale + scale // 2
        centre_y = (rows - 1 - row) * scale + scale // 2
        for offset in range(-3 * scale, 3 * scale + 1):
            for x, y in ((centre_x + offset, centre_y), (centre_x, centre_y + offset)):
                if 0 <= x < columns * scale and 0 <= y < height:
                    line = bytearray(lines[y])
                    line[3 * x:3 * x + 3] = b"\x00\x00\x00"
                    lines[y] = line
    raw = b"".join(b"\x00" + bytes(line) for line in lines)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    try:
        Path(path).write_bytes(png)
    except OSError as error:
        raise CheckError(f"can't write {path}: {error.strerror}") from None


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Worst points and drop map of a static IR run")
    parser.add_argument("--voltage", required=True, help="voltage CSV of one net")
    parser.add_argument("--current", help="current CSV of the same net")
    parser.add_argument("--def", dest="def_path", help="routed DEF, for masters, outline and rails")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--rail", choices=("power", "ground"),
                        help="kind of net, by default taken from its voltages")
    parser.add_argument("--worst", type=int, default=8, help="worst points to list")
    parser.add_argument("--separation", type=float, default=3.0,
                        help="least distance between listed points (um)")
    parser.add_argument("--via-pair", default="M2-M3", help="layers of the vias from the rails up")
    parser.add_argument("--radius", type=float, default=5.0, help="reach for via currents (um)")
    parser.add_argument("--bin", type=float, default=10.0, help="bin of the printed map (um)")
    parser.add_argument("--limit", type=float, help="largest drop allowed (% of supply)")
    parser.add_argument("--png", help="picture of the drop to write")
    parser.add_argument("--png-bin", type=float, default=1.0, help="bin of the picture (um)")
    parser.add_argument("--png-scale", type=int, default=3, help="pixels a bin")
    parser.add_argument("--png-top", type=float, help="drop at the top of the colour scale (mV)")
    arguments = parser.parse_args()

    try:
        if arguments.supply <= 0 or arguments.bin <= 0 or arguments.png_bin <= 0:
            raise CheckError("supply and bins must be positive")
        if arguments.worst < 1 or arguments.png_scale < 1:
            raise CheckError("--worst and --png-scale take 1 or more")
        net, voltages = read_voltages(arguments.voltage)
        mean = sum(node[3] for node in voltages) / len(voltages)
        rail = arguments.rail or ("ground" if mean < arguments.supply / 2 else "power")
        if rail == "power":
            nodes = [(layer, x, y, arguments.supply - volts, names) for layer, x, y, volts, names in voltages]
        else:
            nodes = [(layer, x, y, volts, names) for layer, x, y, volts, names in voltages]
        vias = read_via_currents(arguments.current) if arguments.current else None
        design = read_def(arguments.def_path, net) if arguments.def_path else None
    except CheckError as error:
        print(f"report ir map: FAIL, {error}")
        return 1

    worst = max(nodes, key=lambda node: node[3])
    average = sum(node[3] for node in nodes) / len(nodes)
    percent = 100 * worst[3] / arguments.supply
    print(f"IR map of net {net}, {rail} rail, supply {arguments.supply:.3f} V, {len(nodes)} nodes "
          f"from {arguments.voltage}")
    print(f"Worst drop {worst[3] * 1e3:.2f} mV ({percent:.2f}%), mean of the nodes {average * 1e3:.2f} mV")

    if vias:
        by_pair = {}
        for pair, _, _, amps in vias:
            by_pair.setdefault(pair, []).append(amps)
        print("Vias by layer pair: count, mean and largest current (uA):")
        for pair, values in sorted(by_pair.items()):
            print(f"  {pair:8s} {len(values):8d} {sum(values) / len(values) * 1e6:9.2f} {max(values) * 1e6:9.2f}")

    print(f"Worst points, at least {arguments.separation:g} um apart:")
    for layer, x, y, drop, names in worst_points(nodes, arguments.worst, arguments.separation):
        cells = ", ".join(f"{name} ({design['masters'].get(name, '?')})" if design else name for name in names[:3])
        if len(names) > 3:
            cells += f" and {len(names) - 3} more"
        print(f"  {drop * 1e3:6.2f} mV {100 * drop / arguments.supply:5.2f}%  ({x:9.3f}, {y:9.3f}) {layer}  {cells}")
        if design:
            found = rail_at(design, x, y)
            if found is None:
                print("           not on a rail of the net")
            elif found["via"] is None:
                print(f"           rail {found['start']:.3f} to {found['end']:.3f} um with no via up")
            else:
                vias_up = f"{found['ups']} via{'' if found['ups'] == 1 else 's'} up"
                print(f"           rail {found['start']:.3f} to {found['end']:.3f} um, {vias_up}, "
                      f"nearest {found['via']:.2f} um away, rail end {found['edge']:.2f} um away")
        if vias:
            near = [via for via in vias if via[0] == arguments.via_pair
                    and math.hypot(via[1] - x, via[2] - y) <= arguments.radius]
            if near:
                _, via_x, via_y, amps = max(near, key=lambda via: via[3])
                print(f"           largest {arguments.via_pair} current within {arguments.radius:g} um: "
                      f"{amps * 1e6:.1f} uA at ({via_x:.3f}, {via_y:.3f})")
            else:
                print(f"           no {arguments.via_pair} via within {arguments.radius:g} um")

    if design:
        units = design["units"]
        width, height = design["die"][2] / units, design["die"][3] / units
    else:
        width = max(node[1] for node in nodes) + 1e-6
        height = max(node[2] for node in nodes) + 1e-6
    print_map(binned(nodes, arguments.bin, width, height), arguments.bin)

    if arguments.png:
        grid = binned(nodes, arguments.png_bin, width, height)
        top = arguments.png_top / 1e3 if arguments.png_top else worst[3]
        mark = (int(worst[1] // arguments.png_bin), int(worst[2] // arguments.png_bin))
        try:
            write_png(arguments.png, grid, arguments.png_scale, max(top, 1e-9), mark)
        except CheckError as error:
            print(f"report ir map: FAIL, {error}")
            return 1
        print(f"Picture {arguments.png}: {len(grid[0])} x {len(grid)} bins of {arguments.png_bin:g} um, "
              f"colour from 0 to {top * 1e3:.2f} mV, grey where no node lies, lone nodes as squares")

    if arguments.limit is not None and percent > arguments.limit:
        print(f"report ir map: FAIL, worst drop {percent:.2f}% above {arguments.limit:g}%")
        return 1
    print(f"report ir map: PASS, worst {net} drop {worst[3] * 1e3:.2f} mV ({percent:.2f}%) "
          f"at ({worst[1]:.3f}, {worst[2]:.3f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
