#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_drop_in.py  Outline and pins of two abstracts
# ------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation
from pathlib import Path

EXAMPLES = 5


class LefError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = None
    use: str = None
    shapes: Counter = field(default_factory=Counter)

    @property
    def layers(self):
        return {shape[0] for shape in self.shapes}


@dataclass
class Macro:
    name: str
    size: tuple = None
    origin: tuple = (Decimal(0), Decimal(0))
    pins: dict = field(default_factory=dict)


# ------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"#[^\n]*", " ", text)
        self.path = path
        self.words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0
        self.units = None

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path} ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self, offset=0):
        position = self.position + offset
        return self.words[position] if position < len(self.words) else None

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def number(self, word):
        try:
            value = Decimal(word)
        except InvalidOperation:
            raise LefError(f"{self.path}: {word} is not a number")
        if self.units and (value * self.units) % 1:
            raise LefError(f"{self.path}: {word} is off the grid of {self.units} units per micron")
        return value


def read_lef(path, wanted=None):
    if not Path(path).is_file():
        raise LefError(f"{path} not found")
    tokens = Tokens(path)
    while tokens.peek() is not None:
        word = tokens.next()
        if word == "UNITS":
            read_units(tokens)
        elif word == "PROPERTYDEFINITIONS":
            while not (tokens.peek() == "END" and tokens.peek(1) == word):
                tokens.statement()
            tokens.position += 2
        elif word == "MACRO":
            name = tokens.next()
            macro = read_macro(tokens, name)
            if wanted is None or name == wanted:
                return macro
    raise LefError(f"{path} has no MACRO {wanted}" if wanted else f"{path} has no MACRO")


def read_units(tokens):
    while not (tokens.peek() == "END" and tokens.peek(1) == "UNITS"):
        words = tokens.statement()
        if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
            tokens.units = int(words[2])
    tokens.position += 2


def read_macro(tokens, name):
    macro = Macro(name)
    while not (tokens.peek() == "END" and tokens.peek(1) == name):
        word = tokens.peek()
        if word == "PIN":
            tokens.next()
            pin = read_pin(tokens, tokens.next())
            if pin.name in macro.pins:
                raise LefError(f"{tokens.path}: pin {pin.name} is given twice")
            macro.pins[pin.name] = pin
        elif word in ("OBS", "DENSITY"):
            tokens.next()
            skip_block(tokens)
        else:
            words = tokens.statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{tokens.path}: SIZE of {name} is not WIDTH BY HEIGHT")
                macro.size = (tokens.number(words[1]), tokens.number(words[3]))
            elif words[0] == "ORIGIN" and len(words) == 3:
                macro.origin = (tokens.number(words[1]), tokens.number(words[2]))
    tokens.position += 2
    if macro.size is None:
        raise LefError(f"{tokens.path}: MACRO {name} has no SIZE")
    return macro


def skip_block(tokens):
    while tokens.peek() != "END":
        tokens.statement()
    tokens.next()


def read_pin(tokens, name):
    pin = Pin(name)
    while not (tokens.peek() == "END" and tokens.peek(1) == name):
        if tokens.peek() == "PORT":
            tokens.next()
            read_port(tokens, pin)
            continue
        words = tokens.statement()
        if words[0] == "DIRECTION":
            pin.direction = " ".join(words[1:])
        elif words[0] == "USE":
            pin.use = words[1]
    tokens.position += 2
    return pin


# Shapes are kept with their layer and mask, corners sorted, so that the
# same rectangle written either way round compares equal. A statement
# that is not read would hide a difference, so it stops the check.
def read_port(tokens, pin):
    layer = None
    while tokens.peek() != "END":
        words = tokens.statement()
        kind = words[0]
        if kind == "LAYER":
            layer = " ".join(words[1:])
            continue
        if kind in ("CLASS", "WIDTH"):
            continue
        mask = ()
        if len(words) > 2 and words[1] == "MASK":
            mask = ("MASK", words[2])
            words = [kind, *words[3:]]
        if kind == "RECT" and len(words) == 5:
            x1, y1, x2, y2 = (tokens.number(word) for word in words[1:])
            shape = ("RECT", *mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif kind == "POLYGON" and len(words) >= 7 and len(words) % 2:
            shape = ("POLYGON", *mask, *(tokens.number(word) for word in words[1:]))
        elif kind == "VIA" and len(words) == 4:
            shape = ("VIA", *mask, tokens.number(words[1]), tokens.number(words[2]), words[3])
        else:
            raise LefError(f"{tokens.path}: pin {pin.name} has a PORT statement this check does not read: "
                           f"{' '.join(words)}")
        if layer is None and kind != "VIA":
            raise LefError(f"{tokens.path}: pin {pin.name} has a {kind} before any LAYER")
        pin.shapes[(layer if kind != "VIA" else "via", *shape)] += 1
    tokens.next()


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------
def shown(values):
    return " ".join(str(value) if not isinstance(value, Decimal) else format(value.normalize(), "f")
                    for value in values)


def listed(items):
    text = ", ".join(items[:EXAMPLES])
    return text + (f" and {len(items) - EXAMPLES} more" if len(items) > EXAMPLES else "")


def outline(size):
    return f"{shown(size[:1])} BY {shown(size[1:])}"


def compare_outline(reference, candidate):
    faults = []
    if reference.size != candidate.size:
        faults.append(f"SIZE {outline(candidate.size)}, reference {outline(reference.size)}")
    if reference.origin != candidate.origin:
        faults.append(f"ORIGIN {shown(candidate.origin)}, reference {shown(reference.origin)}")
    return f"{outline(reference.size)} um", faults


def compare_pins(reference, candidate):
    faults = []
    missing = [name for name in reference.pins if name not in candidate.pins]
    extra = [name for name in candidate.pins if name not in reference.pins]
    if missing:
        faults.append(f"missing: {listed(missing)}")
    if extra:
        faults.append(f"not in the reference: {listed(extra)}")
    changed = []
    for name, pin in reference.pins.items():
        other = candidate.pins.get(name)
        if other and (pin.direction, pin.use) != (other.direction, other.use):
            changed.append(f"{name} {other.direction or '-'} {other.use or '-'}, "
                           f"reference {pin.direction or '-'} {pin.use or '-'}")
    if changed:
        faults.append(f"direction or use: {listed(changed)}")
    return f"{len(reference.pins)} pins", faults


def compare_layers(reference, candidate):
    changed = []
    for name, pin in reference.pins.items():
        other = candidate.pins.get(name)
        if other and pin.layers != other.layers:
            changed.append(f"{name} on {', '.join(sorted(other.layers))}, "
                           f"reference {', '.join(sorted(pin.layers))}")
    faults = [listed(changed)] if changed else []
    layers = sorted(set().union(*(pin.layers for pin in reference.pins.values())))
    return f"pins on {', '.join(layers)}", faults


def compare_shapes(reference, candidate):
    changed = []
    for name, pin in reference.pins.items():
        other = candidate.pins.get(name)
        if other is None or pin.shapes == other.shapes:
            continue
        lost = list((pin.shapes - other.shapes).elements())
        added = list((other.shapes - pin.shapes).elements())
        parts = []
        if lost:
            parts.append(f"lacks {shown(lost[0])}")
        if added:
            parts.append(f"has {shown(added[0])}")
        changed.append(f"{name} {' and '.join(parts)}")
    count = sum(sum(pin.shapes.values()) for pin in reference.pins.values())
    faults = [listed(changed)] if changed else []
    return f"{count} shapes", faults


GROUPS = (("outline", compare_outline), ("pins", compare_pins),
          ("layers", compare_layers), ("shapes", compare_shapes))


def judge(tool, rules, *abstracts):
    failed = False
    for label, compare in rules:
        summary, faults = compare(*abstracts)
        print(f"  {'FAIL' if faults else 'PASS'}  {label:8} {summary}")
        for fault in faults:
            print(f"        {fault}")
        failed |= bool(faults)
    print(f"{tool}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of a candidate abstract "
                                                 "with those of the part it replaces.")
    parser.add_argument("--reference", required=True, help="LEF of the part in place")
    parser.add_argument("--candidate", required=True, help="LEF of the replacement")
    parser.add_argument("--macro", help="macro to compare in both files; the first MACRO of each otherwise")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference, args.macro)
        candidate = read_lef(args.candidate, args.macro)
    except (OSError, UnicodeDecodeError, ValueError, IndexError, LefError) as error:
        print(f"drop-in: FAIL: {error}")
        return 1
    print(f"drop-in: {candidate.name} of {args.candidate} against {reference.name} of {args.reference}")

    return judge("drop-in", GROUPS, reference, candidate)


if __name__ == "__main__":
    sys.exit(main())
