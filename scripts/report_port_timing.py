#!/usr/bin/env python3
"""Port timing of a block's timing models, by port group and corner.

Reads the Liberty models that the hand-off views hold and prints, for each
group of ports and each model, the worst setup and hold requirement of
the inputs and the range of clock-to-output delays of the outputs, each
as the first entry of its table (least transition and load), relative to
the clock edge at the block's clock pin.

    report_port_timing.py --groups GROUPS.json SS=slow.lib TT=typ.lib FF=fast.lib

GROUPS.json lists the groups in order as objects with "name", "ports"
(shell patterns of port names, a bus bit being NAME[N]) and "figures"
(any of "setup", "hold" and "output"; a port is in the first group that
matches it). A port with an arc in no group, a figure of a group that no
arc gives, or text that the reader does not understand stops the report
with exit 1. Setup and hold give the largest first entry of the group's arcs,
outputs the least and largest.
"""

import argparse
import fnmatch
import json
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    pos = 0
    end = len(text.rstrip())
    while pos < end:
        match = TOKEN.match(text, pos)
        if not match or match.end() == pos:
            raise LibertyError(f"unreadable text at offset {pos}: {text[pos:pos + 40]!r}")
        pos = match.end()
        comment, string, punct, _cont, word = match.groups()
        if comment or _cont:
            continue
        if string is not None:
            yield ("str", string[1:-1])
        elif punct is not None:
            yield ("p", punct)
        else:
            yield ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def parse(text):
    """Returns the library group of a Liberty file."""
    toks = list(tokens(text))
    pos = 0

    def take():
        nonlocal pos
        if pos >= len(toks):
            raise LibertyError("unexpected end of file")
        pos += 1
        return toks[pos - 1]

    def statement(parent):
        name = take()
        if name[0] == "p":
            raise LibertyError(f"expected a name, got {name[1]!r}")
        sep = take()
        if sep == ("p", ":"):
            values = []
            tok = take()
            while tok != ("p", ";"):
                if tok[0] == "p":
                    raise LibertyError(f"unexpected {tok[1]!r} in attribute {name[1]}")
                values.append(tok[1])
                tok = take()
            parent.attrs[name[1]] = " ".join(values)
            return
        if sep != ("p", "("):
            raise LibertyError(f"expected ':' or '(' after {name[1]!r}, got {sep[1]!r}")
        args = []
        tok = take()
        while tok != ("p", ")"):
            if tok != ("p", ","):
                args.append(tok[1])
            tok = take()
        tok = take()
        if tok == ("p", ";"):
            parent.attrs[name[1]] = args
            return
        if tok != ("p", "{"):
            raise LibertyError(f"expected '{{' or ';' after {name[1]}(...), got {tok[1]!r}")
        group = Group(name[1], args)
        while pos < len(toks) and toks[pos] != ("p", "}"):
            statement(group)
        take()
        parent.groups.append(group)

    root = Group("root", [])
    while pos < len(toks):
        statement(root)
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise LibertyError("the file holds no single library group")
    return root.groups[0]


def first_value(group):
    values = group.attrs.get("values")
    if not isinstance(values, list) or not values:
        raise LibertyError(f"table {group.kind} has no values")
    return float(values[0].split(",")[0])


def pin_arcs(library):
    """Returns (port, timing_type, related_pin, [first values]) of each arc."""
    arcs = []

    def add(pin, port):
        for timing in (g for g in pin.groups if g.kind == "timing"):
            ttype = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin", "")
            values = [first_value(t) for t in timing.groups
                      if t.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not values:
                raise LibertyError(f"arc {ttype} of {port} has no table")
            arcs.append((port, ttype, related, values))

    def walk(group):
        for child in group.groups:
            if child.kind == "cell":
                walk(child)
            elif child.kind == "pin":
                add(child, child.args[0])
            elif child.kind == "bus":
                add(child, child.args[0] + "[*]")
                for pin in (g for g in child.groups if g.kind == "pin"):
                    add(pin, pin.args[0])

    walk(library)
    return arcs


FIGURES = {
    "setup": lambda ttype: ttype.startswith("setup"),
    "hold": lambda ttype: ttype.startswith("hold"),
    "output": lambda ttype: ttype in ("rising_edge", "falling_edge"),
}


def report(groups, models):
    """Returns {(group, figure): [text by model]}."""
    for group in groups:
        unknown = [f for f in group["figures"] if f not in FIGURES]
        if unknown:
            raise LibertyError(f"group {group['name']} asks for unknown figures {unknown}")
    table = {(g["name"], f): [] for g in groups for f in g["figures"]}
    for label, path in models:
        with open(path) as handle:
            arcs = pin_arcs(parse(handle.read()))
        values = {key: [] for key in table}
        for port, ttype, _related, firsts in arcs:
            group = next((g for g in groups if any(fnmatch.fnmatchcase(port, p) for p in g["ports"])), None)
            if group is None:
                raise LibertyError(f"{path}: port {port} is in no group")
            for figure in group["figures"]:
                if FIGURES[figure](ttype):
                    values[(group["name"], figure)].extend(firsts)
        for (name, figure), found in values.items():
            if not found:
                raise LibertyError(f"{path}: group {name} has no {figure} arc")
            if figure == "output":
                table[(name, figure)].append(f"{min(found):.1f} to {max(found):.1f}")
            else:
                table[(name, figure)].append(f"{max(found):.1f}")
    return table


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--groups", required=True)
    parser.add_argument("models", nargs="+", help="LABEL=FILE.lib")
    args = parser.parse_args(argv)
    try:
        with open(args.groups) as handle:
            groups = json.load(handle)
        models = []
        for item in args.models:
            label, sep, path = item.partition("=")
            if not sep:
                raise LibertyError(f"model {item!r} is not LABEL=FILE")
            models.append((label, path))
        table = report(groups, models)
    except (OSError, ValueError, LibertyError) as error:
        print(f"port timing: {error}")
        return 1
    print("group | figure | " + " | ".join(label for label, _ in models))
    for (name, figure), texts in table.items():
        print(f"{name} | {figure} | " + " | ".join(texts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
