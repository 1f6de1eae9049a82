#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_pin_order.py  Port order of the RTL, documents and views
# ------------------------------------------------------------------
import argparse
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

SUPPLIES = {"VDD", "VSS"}
DIRECTIONS = {"in": "in", "input": "in", "i": "in",
              "out": "out", "output": "out", "o": "out",
              "inout": "inout", "b": "inout"}


class ViewError(Exception):
    pass


@dataclass
class Port:
    name: str
    direction: str = None
    width: int = None
    bits: list = field(default_factory=list)


@dataclass
class Bit:
    name: str
    index: int = None
    direction: str = None


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# ------------------------------------------------------------------
# Bits to ports
# ------------------------------------------------------------------
# A bus must stand in one run of bits, from its most significant bit
# down to bit 0.
def ports_of_bits(bits, faults):
    ports = []
    seen = set()
    for bit in bits:
        if ports and ports[-1].name == bit.name and bit.index is not None:
            ports[-1].bits.append(bit.index)
            continue
        if bit.name in seen:
            faults.append(f"the bits of {bit.name} are split by other ports")
            continue
        seen.add(bit.name)
        ports.append(Port(bit.name, bit.direction, bits=[] if bit.index is None else [bit.index]))
    for port in ports:
        if port.bits:
            port.width = len(port.bits)
            if port.bits != list(range(port.width - 1, -1, -1)):
                faults.append(f"the bits of {port.name} run {bit_run(port.bits)}, "
                              f"not from {port.width - 1} down to 0")
        else:
            port.width = 1
    return ports


def bit_run(indexes):
    shown = ", ".join(str(index) for index in indexes[:4])
    return f"{shown}, ..." if len(indexes) > 4 else shown


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------
def table_ports(path, title):
    lines = Path(path).read_text().splitlines()
    start = next((number for number, line in enumerate(lines)
                  if re.match(rf"\s*\.\. list-table::\s*{re.escape(title)}\s*$", line)), None)
    if start is None:
        raise ViewError(f"{path} has no list-table titled {title}")

    rows = []
    for line in lines[start + 1:]:
        if line.strip() and not line[0].isspace():
            break
        row = re.match(r"\s*\* - ?(.*)$", line)
        cell = re.match(r"\s+- ?(.*)$", line)
        if row:
            rows.append([row.group(1)])
        elif cell and rows:
            rows[-1].append(cell.group(1))
        elif rows and line.strip():
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2:
        raise ViewError(f"the table {title} of {path} has no rows")

    header = [cell.strip().lower() for cell in rows[0]]
    port_column = next((column for column, name in enumerate(header) if name in ("port", "ports")), None)
    if port_column is None:
        raise ViewError(f"the table {title} of {path} has no Port column")
    direction_column = header.index("dir") if "dir" in header else None
    width_column = header.index("width") if "width" in header else None

    ports = []
    for row in rows[1:]:
        names = re.findall(r"``(\w+)(?:\[(\d+):(\d+)\])?``", row[port_column])
        directions = [None] * len(names)
        widths = [None] * len(names)
        if direction_column is not None:
            directions = [DIRECTIONS[word.strip().lower()] for word in row[direction_column].split(",")]
            if len(directions) == 1:
                directions = directions * len(names)
        if width_column is not None:
            widths = [int(word) for word in re.findall(r"\d+", row[width_column])]
            if len(widths) == 1:
                widths = widths * len(names)
        if len(directions) != len(names) or len(widths) != len(names):
            raise ViewError(f"the table {title} of {path} has a row whose columns do not match: {row[port_column]}")
        for (name, high, low), direction, width in zip(names, directions, widths):
            if high:
                width = int(high) - int(low) + 1
            ports.append(Port(name, direction, width))
    return ports


def verilog_ports(path, top, faults):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\((.*?)\)\s*;", text, re.S)
    if not module:
        raise ViewError(f"{path} has no module {top}")
    header = module.group(2)

    # Port declarations in the header, as in the RTL
    declared = re.findall(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header)
    if declared:
        return [verilog_port(direction, high, low, name, faults) for direction, high, low, name in declared]

    # Names in the header and declarations in the body, as in a netlist
    names = [name.strip() for name in header.split(",") if name.strip()]
    body = text[module.end():text.find("endmodule", module.end())]
    declarations = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        declarations[name] = (direction, high, low)
    ports = []
    for name in names:
        if name not in declarations:
            faults.append(f"{name} is in the port list but not declared")
            ports.append(Port(name))
            continue
        direction, high, low = declarations[name]
        ports.append(verilog_port(direction, high, low, name, faults))
    return ports


def verilog_port(direction, high, low, name, faults):
    width = 1
    if high:
        width = abs(int(high) - int(low)) + 1
        if int(high) < int(low) or int(low) != 0:
            faults.append(f"{name} is declared [{high}:{low}], not from {width - 1} down to 0")
    return Port(name, DIRECTIONS[direction], width)


def lef_ports(path, top, faults):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path} has no MACRO {top}")
    bits = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if name in SUPPLIES or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        base, index = split_bit(name)
        bits.append(Bit(base, index, DIRECTIONS[direction.group(1).lower()] if direction else None))
    return ports_of_bits(bits, faults)


def spef_ports(path, faults):
    bits = []
    with open(path) as spef:
        inside = False
        for line in spef:
            word = line.strip()
            if word == "*PORTS":
                inside = True
                continue
            if not inside:
                if word.startswith("*D_NET"):
                    break
                continue
            if not word or word.startswith("*"):
                break
            name, direction = word.split()[:2]
            base, index = split_bit(name)
            bits.append(Bit(base, index, DIRECTIONS[direction.lower()]))
    if not bits:
        raise ViewError(f"{path} has no *PORTS section")
    return ports_of_bits(bits, faults)


def liberty_ports(path, top, faults):
    text = Path(path).read_text()
    cell = find_liberty_cell(text, top)
    if cell is None:
        raise ViewError(f"{path} has no cell {top}")
    ports = []
    for item in liberty_items(text, *cell):
        if item.kind not in ("pin", "bus"):
            continue
        direction = re.search(r"\bdirection\s*:\s*(\w+)", text[item.start:item.end])
        port = Port(item.name, DIRECTIONS[direction.group(1)] if direction else None, 1)
        if item.kind == "bus":
            bits = [Bit(*split_bit(inner.name)) for inner in liberty_items(text, item.body_start, item.body_end)
                    if inner.kind == "pin"]
            inner_ports = ports_of_bits(bits, faults)
            if len(inner_ports) != 1 or inner_ports[0].name != item.name:
                faults.append(f"the bus {item.name} holds pins of other names")
            port.width = len(bits)
        ports.append(port)
    return ports


# ------------------------------------------------------------------
# Liberty groups
# ------------------------------------------------------------------
@dataclass
class Item:
    kind: str
    name: str
    start: int
    end: int
    body_start: int = None
    body_end: int = None


def find_liberty_cell(text, top):
    for item in liberty_items(text, 0, len(text)):
        if item.kind == "library":
            for inner in liberty_items(text, item.body_start, item.body_end):
                if inner.kind == "cell" and inner.name == top:
                    return inner.body_start, inner.body_end
    return None


# Attributes and groups between start and end, each with the text from the
# end of the one before, so that they can be put back in another order.
def liberty_items(text, start, end):
    items = []
    position = start
    while position < end:
        cursor = skip_space(text, position, end)
        if cursor >= end:
            break
        head = re.compile(r"(\w+)\s*(?:\(\s*\"?([^\")]*)\"?\s*\))?\s*").match(text, cursor, end)
        if not head:
            raise ViewError(f"unexpected Liberty text at offset {cursor}")
        stop = scan_statement(text, head.end(), end)
        if text[stop] == "{":
            close = matching_brace(text, stop, end)
            items.append(Item(head.group(1), head.group(2), position, close + 1, stop + 1, close))
            position = close + 1
        else:
            items.append(Item(head.group(1), head.group(2), position, stop + 1))
            position = stop + 1
    return items


def skip_space(text, position, end):
    while position < end:
        if text[position].isspace() or text[position] == "\\":
            position += 1
        elif text.startswith("/*", position):
            position = text.index("*/", position) + 2
        else:
            break
    return position


def scan_statement(text, position, end):
    depth = 0
    while position < end:
        character = text[position]
        if character == '"':
            position = text.index('"', position + 1)
        elif text.startswith("/*", position):
            position = text.index("*/", position) + 1
        elif character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif depth == 0 and character in ";{":
            return position
        position += 1
    raise ViewError("a Liberty statement is not closed")


def matching_brace(text, position, end):
    depth = 0
    while position < end:
        character = text[position]
        if character == '"':
            position = text.index('"', position + 1)
        elif text.startswith("/*", position):
            position = text.index("*/", position) + 1
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise ViewError("a Liberty group is not closed")


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------
def compare(reference, ports, faults, partial=False):
    ports = [port for port in ports if port.name not in SUPPLIES]
    expected = reference
    if partial:
        names = {port.name for port in ports}
        expected = [port for port in reference if port.name in names]
        unknown = [port.name for port in ports if port.name not in {known.name for known in reference}]
        for name in unknown:
            faults.append(f"{name} is not in the reference table")
        ports = [port for port in ports if port.name not in unknown]

    found = [port.name for port in ports]
    wanted = [port.name for port in expected]
    if found != wanted:
        position = next((index for index, (one, other) in enumerate(zip(found, wanted)) if one != other),
                        min(len(found), len(wanted)))
        shown = found[position] if position < len(found) else "the end"
        faults.append(f"port {position + 1} is {shown}, where {wanted[position] if position < len(wanted) else 'the end'} "
                      f"belongs ({len(found)} ports, {len(wanted)} expected)")
        missing = sorted(set(wanted) - set(found))
        extra = sorted(set(found) - set(wanted))
        if missing:
            faults.append(f"missing: {', '.join(missing)}")
        if extra:
            faults.append(f"not in the table: {', '.join(extra)}")

    by_name = {port.name: port for port in expected}
    for port in ports:
        want = by_name.get(port.name)
        if want is None:
            continue
        if want.width is not None and port.width is not None and want.width != port.width:
            faults.append(f"{port.name} is {port.width} bits wide, not {want.width}")
        if want.direction and port.direction and want.direction != port.direction:
            faults.append(f"{port.name} is an {port.direction} port, not {want.direction}")


def read_view(path, top, faults):
    suffix = Path(path).suffix.lower()
    if suffix in (".v", ".sv"):
        return verilog_ports(path, top, faults)
    if suffix == ".lef":
        return lef_ports(path, top, faults)
    if suffix == ".lib":
        return liberty_ports(path, top, faults)
    if suffix == ".spef":
        return spef_ports(path, faults)
    raise ViewError(f"{path}: no reader for {suffix or 'a file without suffix'}")


def check(args):
    failed = False
    try:
        reference = table_ports(*args.table[0])
    except (OSError, ViewError) as error:
        print(f"pin order: FAIL: {error}")
        return 1
    print(f"pin order: {len(reference)} ports in table {args.table[0][1]} of {args.table[0][0]}")

    sources = [(f"{path} ({title})", "table", (path, title)) for path, title in args.table[1:]]
    sources += [(path, "view", path) for path in args.views]
    if not sources:
        print("pin order: FAIL: nothing to compare with the table")
        return 1

    for label, kind, source in sources:
        faults = []
        try:
            if kind == "table":
                compare(reference, table_ports(*source), faults, partial=True)
            else:
                compare(reference, read_view(source, args.top, faults), faults)
        except (OSError, ViewError, ValueError, KeyError) as error:
            faults.append(str(error))
        verdict = "FAIL" if faults else "PASS"
        print(f"  {verdict}  {label}")
        for fault in faults:
            print(f"        {fault}")
        failed |= bool(faults)

    print(f"pin order: {'FAIL' if failed else 'PASS'}, {len(sources)} sources against the table")
    return 1 if failed else 0


# ------------------------------------------------------------------
# Reordering
# ------------------------------------------------------------------
# The views are put into the RTL's port order, with each bus from its
# most significant bit down. Supply pins follow the signals.
def bit_order(ports):
    order = []
    for port in ports:
        if port.width == 1:
            order.append(port.name)
        else:
            order += [f"{port.name}[{index}]" for index in range(port.width - 1, -1, -1)]
    return order


def ranked(names, order, label):
    rank = {name: position for position, name in enumerate(order)}
    unknown = [name for name in names if name not in rank and name not in SUPPLIES]
    if unknown:
        raise ViewError(f"{label} has ports that the RTL lacks: {', '.join(unknown[:5])}")
    return sorted(names, key=lambda name: (name in SUPPLIES, rank.get(name, 0), names.index(name)))


def reorder_verilog(path, top, ports):
    text = Path(path).read_text()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;\n", text, re.S)
    if not module:
        raise ViewError(f"{path} has no module {top}")
    names = [name.strip() for name in module.group(1).split(",") if name.strip()]
    order = ranked(names, [port.name for port in ports], path)
    header = f"module {top} (" + ",\n    ".join(order) + ");\n"

    declaration = re.compile(r"[ \t]*(?:input|output|inout)\b[^;\n]*?(\w+)\s*;\n")
    position = module.end()
    lines = {}
    while True:
        match = declaration.match(text, position)
        if not match:
            break
        lines[match.group(1)] = match.group(0)
        position = match.end()
    if sorted(lines) != sorted(names):
        raise ViewError(f"{path}: the declarations after the port list do not match it")
    body = "".join(lines[name] for name in order)
    write_text(path, text[:module.start()] + header + body + text[position:])


def reorder_lef(path, top, ports):
    text = Path(path).read_text()
    blocks = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
    if not blocks:
        raise ViewError(f"{path} has no pins")
    for one, other in zip(blocks, blocks[1:]):
        if text[one.end():other.start()].strip():
            raise ViewError(f"{path}: the pins of {top} are not one run")
    names = [block.group(1) for block in blocks]
    order = ranked(names, bit_order(ports), path)
    by_name = {block.group(1): block.group(0) for block in blocks}
    pins = "".join(by_name[name] for name in order)
    write_text(path, text[:blocks[0].start()] + pins + text[blocks[-1].end():])


def reorder_liberty(path, top, ports):
    text = Path(path).read_text()
    cell = find_liberty_cell(text, top)
    if cell is None:
        raise ViewError(f"{path} has no cell {top}")
    names = [port.name for port in ports]
    widths = {port.name: port.width for port in ports}
    pieces = []
    position = cell[0]
    items = liberty_items(text, *cell)
    slots = [item for item in items if item.kind in ("pin", "bus")]
    order = ranked([item.name for item in slots], names, path)
    by_name = {item.name: item for item in slots}
    for slot, name in zip(slots, order):
        item = by_name[name]
        pieces.append(text[position:slot.start])
        if item.kind == "bus":
            inner = [pin for pin in liberty_items(text, item.body_start, item.body_end) if pin.kind == "pin"]
            bits = [f"{name}[{index}]" for index in range(widths[name] - 1, -1, -1)]
            pieces.append(reordered_slots(text, item, inner, ranked([pin.name for pin in inner], bits, path)))
        else:
            pieces.append(text[item.start:item.end])
        position = slot.end
    write_text(path, text[:cell[0]] + "".join(pieces) + text[position:])


def reordered_slots(text, group, slots, order):
    by_name = {slot.name: slot for slot in slots}
    pieces = [text[group.start:slots[0].start]] if slots else [text[group.start:group.end]]
    for number, (slot, name) in enumerate(zip(slots, order)):
        pieces.append(text[by_name[name].start:by_name[name].end])
        following = slots[number + 1].start if number + 1 < len(slots) else group.end
        pieces.append(text[slot.end:following])
    return "".join(pieces)


def reorder_spef(path, ports):
    temporary = f"{path}.reorder"
    with open(path) as source, open(temporary, "w") as target:
        for line in source:
            target.write(line)
            if line.strip() == "*PORTS":
                break
        else:
            raise ViewError(f"{path} has no *PORTS section")
        entries = []
        for line in source:
            if not line.strip() or line.startswith("*"):
                break
            entries.append(line)
        else:
            line = ""
        by_name = {entry.split()[0]: entry for entry in entries}
        order = ranked(list(by_name), bit_order(ports), path)
        target.writelines(by_name[name] for name in order)
        target.write(line)
        for line in source:
            target.write(line)
    os.replace(temporary, path)


def write_text(path, text):
    temporary = f"{path}.reorder"
    Path(temporary).write_text(text)
    os.replace(temporary, path)


def reorder(args):
    faults = []
    try:
        ports = verilog_ports(args.rtl, args.top, faults)
    except (OSError, ViewError) as error:
        faults.append(str(error))
    if faults:
        print(f"pin order: FAIL: the RTL gives no port order: {'; '.join(faults)}")
        return 1
    status = 0
    for path in args.views:
        suffix = Path(path).suffix.lower()
        try:
            if suffix == ".v":
                reorder_verilog(path, args.top, ports)
            elif suffix == ".lef":
                reorder_lef(path, args.top, ports)
            elif suffix == ".lib":
                reorder_liberty(path, args.top, ports)
            elif suffix == ".spef":
                reorder_spef(path, ports)
            else:
                raise ViewError(f"{path}: no reorder for {suffix or 'a file without suffix'}")
            print(f"pin order: {path} put into the order of {args.rtl}")
        except (OSError, ViewError, ValueError) as error:
            print(f"pin order: FAIL: {error}")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description="Compare or set the port order of the block's views.")
    parser.add_argument("--top", default="quirpon_rts", help="module, macro and cell name of the block")
    commands = parser.add_subparsers(dest="command", required=True)

    compare_parser = commands.add_parser("check", help="compare views and tables with a reference table")
    compare_parser.add_argument("--table", nargs=2, action="append", required=True, metavar=("FILE", "TITLE"),
                                help="list-table of ports; the first is the reference, the others may "
                                     "hold a part of its ports")
    compare_parser.add_argument("views", nargs="*", help="RTL, netlists (.v, .sv), LEF, Liberty and SPEF files")

    reorder_parser = commands.add_parser("reorder", help="put views into the port order of the RTL top")
    reorder_parser.add_argument("--rtl", required=True, help="file that holds the RTL top module")
    reorder_parser.add_argument("views", nargs="+", help="netlists (.v), LEF, Liberty and SPEF files")

    args = parser.parse_args()
    return check(args) if args.command == "check" else reorder(args)


if __name__ == "__main__":
    sys.exit(main())
