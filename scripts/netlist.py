# ------------------------------------------------------------------
# netlist.py  Reader of flat gate-level Verilog netlists
# ------------------------------------------------------------------
import re
from dataclasses import dataclass, field

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L",
               "rd_out", "rd_out_a", "rd_out_b"}


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    top: str
    inputs: list
    outputs: list
    instances: dict
    drivers: dict
    loads: dict


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def port_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def is_output_pin(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


# Escaped identifiers end at white space and may hold ';', so statements
# are split only outside them.
def statements(text):
    current = []
    escaped = False
    for char in text:
        if escaped:
            if char.isspace():
                escaped = False
            current.append(char)
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
    rest = "".join(current).strip()
    if rest:
        yield rest


def parse(text, top=None):
    text = strip_comments(text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if not modules:
        raise ValueError("no module in the netlist")
    if top is None:
        if len(modules) != 1:
            raise ValueError(f"several modules in the netlist ({', '.join(modules[:5])}), name the top")
        top = modules[0]

    inputs, outputs = [], []
    instances = {}
    aliases = {}
    in_top = False
    for statement in statements(text):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("endmodule"):
            in_top = False
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        head = statement.split(" ", 1)[0]
        if head == "module":
            in_top = clean_name(statement.split(" ", 2)[1].split("(")[0]) == top
            continue
        if not in_top:
            continue
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement)
            kind, high, low, names = match.groups()
            width = (int(high), int(low)) if high is not None else None
            for name in names.split(","):
                bits = port_bits(clean_name(name), width)
                if kind == "input":
                    inputs += bits
                elif kind == "output":
                    outputs += bits
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)", statement)
            if match:
                aliases[clean_name(match.group(1))] = clean_name(match.group(2))
            continue
        match = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body):
            net = clean_name(net)
            if net:
                pins[pin] = net
        instances[clean_name(name)] = Instance(clean_name(name), clean_name(master), pins)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers, loads = {}, {}
    for port in inputs:
        drivers[port] = ("port", port)
    for port in outputs:
        loads.setdefault(resolve(port), []).append(("port", port))
    for instance in instances.values():
        for pin, net in list(instance.pins.items()):
            net = resolve(net)
            instance.pins[pin] = net
            if is_output_pin(instance.master, pin):
                drivers[net] = (instance.name, pin)
            else:
                loads.setdefault(net, []).append((instance.name, pin))
    return Netlist(top, inputs, outputs, instances, drivers, loads)
