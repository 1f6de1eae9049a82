#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_slot_pins.py  Pins of a narrower derivative against the part
# ------------------------------------------------------------------
import argparse
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_drop_in import LefError, judge, listed, read_lef, shown  # noqa: E402

EDGES = ("west", "east", "south", "north")
GRID = Decimal("0.001")


# ------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------
def split(shape):
    layer, kind, *rest = shape
    mask = tuple(rest[:2]) if rest[:1] == ["MASK"] else ()
    return layer, kind, mask, rest[len(mask):]


def bounds(shape):
    _, kind, _, values = split(shape)
    if kind == "VIA":
        values = values[:2] * 2
    xs, ys = values[0::2], values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def moved(shape, dx, dy):
    layer, kind, mask, values = split(shape)
    count = 2 if kind == "VIA" else len(values)
    values = [value + (dx if index % 2 == 0 else dy) if index < count else value
              for index, value in enumerate(values)]
    return (layer, kind, *mask, *values)


def form(shape):
    x1, y1, _, _ = bounds(shape)
    return moved(shape, -x1, -y1)


def form_text(shape):
    layer, kind, mask, values = split(shape)
    if kind == "RECT":
        return f"{shown((layer, *mask))} {shown(values[2:3])} BY {shown(values[3:4])}"
    return shown(shape)


def row(shape):
    _, y1, _, y2 = bounds(shape)
    return form(shape), y1, y2


def row_text(entry):
    shape, y1, y2 = entry
    return f"{form_text(shape)} at y {shown((y1,))} to {shown((y2,))}"


# Supply straps run across the core, so only their layer and height count
def strap(shape):
    layer, _, mask, _ = split(shape)
    _, y1, _, y2 = bounds(shape)
    return (layer, *mask), y1, y2


def strap_text(entry):
    layer, y1, y2 = entry
    return f"{shown(layer)} strap at y {shown((y1,))} to {shown((y2,))}"


def tally(function, shapes):
    counts = Counter()
    for shape, count in shapes.items():
        counts[function(shape)] += count
    return counts


def difference(expected, found, text=shown):
    lost = list((expected - found).elements())
    added = list((found - expected).elements())
    parts = []
    if lost:
        parts.append(f"lacks {text(lost[0])}")
    if added:
        parts.append(f"has {text(added[0])}")
    return " and ".join(parts)


# ------------------------------------------------------------------
# Abstract in die coordinates
# ------------------------------------------------------------------
class Abstract:
    def __init__(self, macro):
        self.name = macro.name
        self.width, self.height = macro.size
        self.shapes = {name: tally(lambda shape: moved(shape, *macro.origin), pin.shapes)
                       for name, pin in macro.pins.items()}
        self.edges = {name: self.touched(shapes) for name, shapes in self.shapes.items()}

    def touched(self, shapes):
        found = set()
        for shape in shapes:
            x1, y1, x2, y2 = bounds(shape)
            if x1 <= 0:
                found.add("west")
            if x2 >= self.width:
                found.add("east")
            if y1 <= 0:
                found.add("south")
            if y2 >= self.height:
                found.add("north")
        return found

    def on(self, edge):
        return [name for name, found in self.edges.items() if edge in found]

    def west_to_east(self, names):
        return sorted(names, key=lambda name: (min(bounds(shape)[0] for shape in self.shapes[name]), name))


def sides(found):
    return " and ".join(edge for edge in EDGES if edge in found) or "inside"


def layers(shapes):
    return sorted({shape[0] for shape in shapes})


# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------
def compare_names(part, compact, options):
    faults = []
    if not part.shapes:
        faults.append("the part has no pins")
    missing = [name for name in part.shapes if name not in compact.shapes]
    extra = [name for name in compact.shapes if name not in part.shapes]
    if missing:
        faults.append(f"missing: {listed(missing)}")
    if extra:
        faults.append(f"not in the part: {listed(extra)}")

    relayered, resized = [], []
    for name, shapes in part.shapes.items():
        other = compact.shapes.get(name)
        if other is None:
            continue
        if layers(shapes) != layers(other):
            relayered.append(f"{name} on {', '.join(layers(other))}, part {', '.join(layers(shapes))}")
            continue
        if part.edges[name]:
            expected, found = tally(form, shapes), tally(form, other)
            text = form_text
        else:
            expected, found = tally(strap, shapes), tally(strap, other)
            text = strap_text
        if expected != found:
            resized.append(f"{name} {difference(expected, found, text)}")
    if relayered:
        faults.append(f"layers: {listed(relayered)}")
    if resized:
        faults.append(f"shape sizes: {listed(resized)}")
    count = sum(sum(shapes.values()) for shapes in part.shapes.values())
    return f"{len(part.shapes)} pins, {count} shapes", faults


def compare_west(part, compact, options):
    names = part.on("west")
    changed = [f"{name} {difference(part.shapes[name], compact.shapes[name])}"
               for name in names if name in compact.shapes and part.shapes[name] != compact.shapes[name]]
    return f"{len(names)} pins", [listed(changed)] if changed else []


def compare_east(part, compact, options):
    names = part.on("east")
    shift = compact.width - part.width
    changed = []
    for name in names:
        if name not in compact.shapes:
            continue
        expected = tally(lambda shape: moved(shape, shift, 0), part.shapes[name])
        if expected != compact.shapes[name]:
            changed.append(f"{name} {difference(expected, compact.shapes[name])}")
    return f"{len(names)} pins, shifted {shown((shift,))} um", [listed(changed)] if changed else []


def compare_south(part, compact, options):
    names = part.on("south")
    faults = []
    kept = set(names) & set(compact.on("south"))
    order = [name for name in part.west_to_east(names) if name in kept]
    other_order = [name for name in compact.west_to_east(compact.on("south")) if name in kept]
    if order != other_order:
        swapped = [f"{index + 1} {found} (part {expected})"
                   for index, (expected, found) in enumerate(zip(order, other_order)) if expected != found]
        faults.append(f"places from the west: {listed(swapped)}")

    changed = []
    for name in names:
        if name not in compact.shapes:
            continue
        expected, found = tally(row, part.shapes[name]), tally(row, compact.shapes[name])
        if expected != found:
            changed.append(f"{name} {difference(expected, found, row_text)}")
    if changed:
        faults.append(f"shapes: {listed(changed)}")
    return f"{len(names)} pins", faults


def compare_outline(part, compact, options):
    faults = []
    if abs(compact.height - part.height) >= GRID:
        faults.append(f"height {shown((compact.height,))}, part {shown((part.height,))}")
    if not options.width_min <= compact.width <= options.width_max:
        faults.append(f"width {shown((compact.width,))}, outside "
                      f"{shown((options.width_min,))} to {shown((options.width_max,))}")
    return (f"{shown((compact.width,))} BY {shown((compact.height,))} um, "
            f"part {shown((part.width,))} BY {shown((part.height,))}"), faults


def compare_edges(part, compact, options):
    faults = []
    north = compact.on("north")
    if north and not part.on("north"):
        faults.append(f"on the north edge, which the part leaves empty: {listed(north)}")
    changed = [f"{name} {sides(compact.edges[name])}, part {sides(part.edges[name])}"
               for name in part.edges if name in compact.edges and part.edges[name] != compact.edges[name]]
    if changed:
        faults.append(f"edge: {listed(changed)}")
    counts = ", ".join(f"{edge} {len(part.on(edge))}" for edge in EDGES)
    return counts, faults


RULES = (("names", compare_names), ("west", compare_west), ("east", compare_east),
         ("south", compare_south), ("outline", compare_outline), ("edges", compare_edges))


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a narrower derivative's abstract "
                                                 "with those of the part.")
    parser.add_argument("--reference", required=True, help="LEF of the part")
    parser.add_argument("--candidate", required=True, help="LEF of the narrower derivative")
    parser.add_argument("--width-min", type=Decimal, default=Decimal("151.60"), help="least die width (um)")
    parser.add_argument("--width-max", type=Decimal, default=Decimal("151.77"), help="greatest die width (um)")
    options = parser.parse_args()

    try:
        part = Abstract(read_lef(options.reference))
        compact = Abstract(read_lef(options.candidate))
    except (OSError, UnicodeDecodeError, ValueError, IndexError, LefError) as error:
        print(f"slot-pins: FAIL: {error}")
        return 2
    print(f"slot-pins: {compact.name} of {options.candidate} against {part.name} of {options.reference}")

    return judge("slot-pins", RULES, part, compact, options)


if __name__ == "__main__":
    sys.exit(main())
