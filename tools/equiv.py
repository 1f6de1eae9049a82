#!/usr/bin/env python3
# ------------------------------------------------------------------
# equiv.py  Equivalence job for eqcheck against the RTL
# ------------------------------------------------------------------
"""Prove a gate netlist equal to the RTL with eqcheck.

The reference is written by 'gatesyn ref'. Output ports that only the
netlist drives (scan outputs) are removed from both designs, and the
inputs that scan adds are held by constants. eqcheck refuses inputs
in its working folder and paths through a symbolic link, so the job
runs in the real folder with its inputs one folder below.

With --cone the job is narrowed to one instance. Its registers and the
gates that feed them are cut out of the netlist, and the golden is the
RTL module of that instance alone, held in a wrapper of the same name.

With --keep the whole top is cut at its registers in both designs. The
registers that no pattern names are taken out of the netlist and of the
reference, and each becomes an input of the same name in both, so the
job compares only the next state of the kept registers, which drive the
outputs. --tie forces one gate input in a copy of the netlist, to show
that a job can tell such a fault apart.
"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist as netlist_reader  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200, help="wall seconds")
    parser.add_argument("--cone", nargs=2, metavar=("INSTANCE", "MODULE"),
                        help="compare one instance of the netlist with its RTL module alone")
    parser.add_argument("--cut", nargs="*", default=[], help="REGISTER=PORT, ~PORT for the complement")
    parser.add_argument("--keep", nargs="+", metavar="PATTERN",
                        help="cut the whole top at every register that no pattern names (* matches any text)")
    parser.add_argument("--tie", metavar="REGISTER:PARTNER=VALUE",
                        help="tie the input that REGISTER drives, through buffers and inverters, on the first "
                             "gate that also reads a register whose name starts with PARTNER")
    arguments = parser.parse_args()
    if arguments.keep and arguments.cone:
        parser.error("--keep and --cone exclude each other")
    return arguments


def drop_output_ports(text, top, ports):
    """Turn the named outputs of the top into plain wires."""
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv: the netlist has no port {' '.join(missing)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration for {port}")
    return text


# ------------------------------------------------------------------
# Cone of one instance
# ------------------------------------------------------------------
SEQUENTIAL_GROUPS = re.compile(r"^\s*(ff|latch|memory|statetable|clock_gating_integrated_cell)\b", re.M)
REGISTER_GROUPS = re.compile(r"^\s*(ff|latch)\b", re.M)
CLOCK_GATE = re.compile(r"^\s*clock_gating_integrated_cell\b", re.M)


def sequential_cells(libraries, registers_only=False):
    """Names of the library cells that hold state, or of the flops and latches alone."""
    cells = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as source:
            text = source.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            if registers_only:
                holds_state = REGISTER_GROUPS.search(text, start, end) and not CLOCK_GATE.search(text, start, end)
            else:
                holds_state = SEQUENTIAL_GROUPS.search(text, start, end)
            if holds_state:
                cells.add(name)
    return cells


def bits(name):
    """Expand 'a[3:0]' to its bits, high first; 'a' stays one bit."""
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def parse_cuts(cuts):
    """Map each register bit to its port bit and whether it is inverted."""
    mapping = {}
    for cut in cuts:
        register, _, port = cut.partition("=")
        inverted = port.startswith("~")
        port = port.lstrip("~")
        registers, ports = bits(register.strip()), bits(port.strip())
        if not port or len(registers) != len(ports):
            sys.exit(f"equiv: the cut {cut} does not pair its bits")
        for register_bit, port_bit in zip(registers, ports):
            mapping[register_bit] = (port_bit, inverted)
    return mapping


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def port_declarations(port_bits):
    """Group port bits into buses: name -> (high, low), or None for one bit."""
    buses = {}
    for port_bit in port_bits:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port_bit)
        if match:
            bus = buses.setdefault(match.group(1), [])
            if bus is None:
                sys.exit(f"equiv: port {match.group(1)} is used both as a bus and as one bit")
            bus.append(int(match.group(2)))
        elif port_bit in buses:
            sys.exit(f"equiv: port {port_bit} is used both as a bus and as one bit")
        else:
            buses[port_bit] = None
    return {name: (max(bus), min(bus)) if bus else None for name, bus in buses.items()}


def cut_cone(text, top, instance, module, wrapper, cuts, holds, clocks, sequential):
    """Netlist of the registers of one instance and every gate before them.

    A register outside the instance ends the cone. Its output becomes the
    port that --cut names, and any other end (a scan input, a port that is
    neither a clock nor held) becomes an input of its own, which the check
    leaves free. Held ports are tied, and each register of the instance
    that --cut names drives an output.
    """
    design = netlist_reader.parse(text, top)
    prefix = instance + "."

    def register_bit(cell):
        return cell.name.split("$", 1)[0]

    def is_input(cell, pin):
        return not netlist_reader.is_output_pin(cell.master, pin)

    kept = [cell for cell in design.instances.values()
            if cell.name.startswith(prefix) and cell.master in sequential]
    if not kept:
        sys.exit(f"equiv: the netlist has no register in {instance}")

    # Walk back from the registers' inputs
    gates, assigns, free, clock_ports, tied, used_cuts = [], {}, [], set(), set(), set()
    pending = [net for cell in kept for pin, net in cell.pins.items() if is_input(cell, pin)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            sys.exit(f"equiv: net {net} in the cone of {instance} has no driver")
        name, pin = driver
        if name == "port":
            if pin in holds:
                assigns[net] = f"1'b{holds[pin]}"
                tied.add(pin)
            elif pin in clocks:
                clock_ports.add(pin)
            else:
                free.append(net)
            continue
        cell = design.instances[name]
        if cell.master not in sequential:
            gates.append(cell)
            pending += [input_net for input_pin, input_net in cell.pins.items() if is_input(cell, input_pin)]
        elif not cell.name.startswith(prefix):
            bit = register_bit(cell)
            if bit not in cuts:
                free.append(net)
                continue
            if pin not in ("Q", "QN"):
                sys.exit(f"equiv: the cut register {cell.name} is read on its pin {pin}")
            port_bit, inverted = cuts[bit]
            assigns[net] = ("~" if inverted != (pin == "QN") else "") + port_bit
            used_cuts.add(bit)

    # Outputs from the registers of the instance
    outputs = []
    for cell in kept:
        bit = register_bit(cell)
        if bit not in cuts:
            continue
        pin = "QN" if "QN" in cell.pins else "Q"
        if pin not in cell.pins:
            sys.exit(f"equiv: register {cell.name} has no output that the cut can take")
        port_bit, inverted = cuts[bit]
        outputs.append((port_bit, ("~" if inverted != (pin == "QN") else "") + escaped(cell.pins[pin])))
        used_cuts.add(bit)
    unused = sorted(set(cuts) - used_cuts)
    if unused:
        sys.exit(f"equiv: the cone of {instance} reads no register {' '.join(unused[:8])}")

    input_bits = sorted({value.lstrip("~") for value in assigns.values() if not value.startswith("1'b")})
    input_bits += sorted(clock_ports)
    inputs = port_declarations(input_bits)
    output_ports = port_declarations([port_bit for port_bit, _ in outputs])
    internal = {net for cell in kept + gates for net in cell.pins.values()} - set(free) - set(clock_ports)
    clash = (set(free) | internal) & (set(inputs) | set(output_ports))
    if clash:
        sys.exit(f"equiv: net {' '.join(sorted(clash))} of the cone has the name of a port")

    # Candidate
    def width(bus):
        return f"[{bus[0]}:{bus[1]}] " if bus else ""

    ports = list(inputs) + list(output_ports) + sorted(free)
    lines = [f"module {wrapper} ({', '.join(escaped(port) for port in ports)});"]
    lines += [f"  input {width(bus)}{name};" for name, bus in inputs.items()]
    lines += [f"  output {width(bus)}{name};" for name, bus in output_ports.items()]
    lines += [f"  input {escaped(net)};" for net in sorted(free)]
    lines += [f"  wire {escaped(net)};" for net in sorted(internal)]
    lines += [f"  assign {escaped(net)} = {value};" for net, value in sorted(assigns.items())]
    for cell in kept + sorted(gates, key=lambda cell: cell.name):
        connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in cell.pins.items())
        lines.append(f"  {cell.master} {escaped(cell.name)} ({connections});")
    lines += [f"  assign {port_bit} = {value};" for port_bit, value in outputs]
    lines.append("endmodule")

    # The golden holds the module under the instance's own name, so that
    # its registers are named as in the netlist. Free inputs go unread.
    golden_ports = [f"  input  logic {width(bus)}{name}" for name, bus in inputs.items()]
    golden_ports += [f"  output logic {width(bus)}{name}" for name, bus in output_ports.items()]
    golden_ports += [f"  input  logic {escaped(net)}" for net in sorted(free)]
    golden = [f"module {wrapper} (", ",\n".join(golden_ports), ");",
              f"  {module} {escaped(instance)} (.*);", "endmodule"]

    tied = " ".join(f"{port}={holds[port]}" for port in sorted(tied)) or "none"
    summary = (f"cone of {instance}: {len(kept)} registers, {len(gates)} gates, {len(input_bits)} inputs, "
               f"{len(outputs)} outputs, {len(free)} free inputs, tied {tied}")
    return "\n".join(lines) + "\n", "\n".join(golden) + "\n", sorted(clock_ports), summary


# ------------------------------------------------------------------
# Top cut at its registers
# ------------------------------------------------------------------
REFERENCE_REGISTER = re.compile(r"\\\$(\w*dff\w*)\s+#\((.*?)\)\s*(\S+)\s*\((.*?)\);", re.S)
INSTANCE = re.compile(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)")
BUFFERS = ("BUF", "INV", "HB")


def name_matcher(patterns):
    expressions = [re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")
                   for pattern in patterns]
    return lambda name: any(expression.match(name) for expression in expressions)


def register_port(prefix, word):
    return prefix + re.sub(r"\W", "_", word).strip("_")


def width_text(width):
    return f"[{width[0]}:{width[1]}] " if width else ""


def reference_registers(text):
    """Registers of the reference as (start, end, word, range)."""
    ranges = {}
    for match in re.finditer(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
        ranges[netlist_reader.clean_name(match.group(3))] = (
            (int(match.group(1)), int(match.group(2))) if match.group(1) else None)
    registers = []
    for match in REFERENCE_REGISTER.finditer(text):
        output = re.fullmatch(r"(?s).*\.Q\(\s*(\\\S+|\w+)\s*\)\s*", match.group(4))
        if not output:
            sys.exit(f"equiv: register {match.group(3)} of the reference has no plain output net")
        word = netlist_reader.clean_name(output.group(1))
        if word not in ranges:
            sys.exit(f"equiv: the reference does not declare {word}")
        registers.append((match.start(), match.end(), word, ranges[word]))
    if not registers:
        sys.exit("equiv: the reference has no register")
    return registers


def replace_ports(text, top, inputs, outputs, assigns):
    """Drop the outputs of the top and add new ports, given as (name, range), and assigns."""
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit("equiv: the cut needs a file with the top alone")
    header = re.search(r"module\s+%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found")
    declared = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;[ \t]*\n?", re.M)
    dropped = {netlist_reader.clean_name(match.group(1)) for match in declared.finditer(text)}
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if netlist_reader.clean_name(name) not in dropped]
    ports = kept + [name for name, _ in inputs + outputs]
    declarations = [f"  input {width_text(width)}{name};" for name, width in inputs]
    declarations += [f"  output {width_text(width)}{name};" for name, width in outputs]

    # An output that the file also declares as a wire loses its line
    def as_wire(match):
        name = re.escape(match.group(1))
        if re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % name, text, re.M):
            return ""
        return match.group(0).replace("output", "wire", 1)

    body = declared.sub(as_wire, text[header.end():])
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):header.end()] + "\n" \
        + "\n".join(declarations) + body
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(f"  assign {target} = {value};" for target, value in assigns) + "\n" + text[end:]


def cut_top(netlist, reference, top, keep, flops):
    """Cut the netlist and the reference at every register that keep does not name.

    Each kept register bit that the netlist holds drives an output of its
    own in both designs. A kept bit that synthesis removed stays inside
    the reference unseen, and a cut flop of the netlist with no register
    in the reference reads an input that the reference leaves unread.
    """
    registers = reference_registers(reference)

    # Bits of the reference's registers, named as the netlist names them
    bit_ports, cut_words = {}, []
    for _, _, word, width in registers:
        kept = keep(word)
        port = register_port("keep_" if kept else "cut_", word)
        if not kept:
            cut_words.append((port, width, word))
        for bit in netlist_reader.port_bits(word, width):
            index = re.search(r"\[(\d+)\]$", bit).group(1) if width else None
            if kept:
                bit_ports[bit] = (True, f"{port}_{index}" if width else port,
                                  f"{escaped(word)}[{index}]" if width else escaped(word))
            else:
                bit_ports[bit] = (False, f"{port}[{index}]" if width else port, None)
    names = [port for kept, port, _ in bit_ports.values() if kept] + [port for port, _, _ in cut_words]
    if len(set(names)) != len(names):
        sys.exit("equiv: two registers of the reference give one port name")

    # Netlist: cut registers go, kept ones drive the outputs
    text = netlist_reader.strip_comments(netlist)
    pieces, assigns, driven, free, unpaired, cut_cells = [], [], {}, {}, [], 0
    for statement in netlist_reader.statements(text):
        match = INSTANCE.match(" ".join(statement.split()))
        if not match or netlist_reader.clean_name(match.group(1)) not in flops:
            pieces.append(statement)
            continue
        name = netlist_reader.clean_name(match.group(2))
        base = name.split("$", 1)[0]
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3)) if net.strip()}
        nets = {pin: net + " " * net.startswith("\\") for pin, net in pins.items()}
        kept, port_bit, _ = bit_ports.get(base, (keep(base), None, None))
        if kept:
            pieces.append(statement)
            if port_bit is None:
                unpaired.append(base)
            elif port_bit not in driven and ("Q" in nets or "QN" in nets):
                driven[port_bit] = nets["Q"] if "Q" in nets else "~" + nets["QN"]
            continue
        if port_bit is None:
            port_bit = register_port("free_", base)
            free[port_bit] = base
        cut_cells += 1
        assigns += [(nets[pin], inverted + port_bit) for pin, inverted in (("Q", ""), ("QN", "~")) if pin in nets]

    kept_bits = [(bit, port, value) for bit, (kept, port, value) in bit_ports.items() if kept]
    missing = [bit for bit, port, _ in kept_bits if port not in driven]
    kept_outputs = [(port, None) for _, port, _ in kept_bits if port in driven]
    cut_inputs = [(port, width) for port, width, _ in cut_words] + [(port, None) for port in sorted(free)]
    assigns += sorted(driven.items())
    body = "".join(piece + ("\n" if piece.startswith("endmodule") else " ;\n") for piece in pieces)
    netlist = replace_ports(body, top, cut_inputs, kept_outputs, assigns)

    # Reference: the same cut
    pieces, position = [], 0
    for start, end, word, _ in registers:
        if not keep(word):
            pieces.append(reference[position:start])
            position = end
    pieces.append(reference[position:])
    reference_assigns = [(escaped(word), port) for port, _, word in cut_words]
    reference_assigns += [(port, value) for _, port, value in kept_bits if port in driven]
    reference = replace_ports("".join(pieces), top, cut_inputs, kept_outputs, reference_assigns)

    summary = (f"top cut at its registers: {len(bit_ports)} register bits in the RTL, {len(kept_bits)} kept, "
               f"{len(kept_outputs)} of them compared; {cut_cells} flops of the netlist cut, {len(free)} of them "
               f"with no register in the RTL")
    for label, listed in (("kept bits of the RTL have no flop in the netlist", missing),
                          ("cut flops of the netlist have no register in the RTL", sorted(free.values())),
                          ("kept flops of the netlist have no register in the RTL", sorted(set(unpaired)))):
        if listed:
            summary += f"\nequiv: {len(listed)} {label}, such as {' '.join(listed[:6])}"
    return netlist, reference, summary


def tie_input(netlist, top, tie, flops):
    """Tie one gate input of a copy of the netlist, found from the registers that the gate reads."""
    match = re.fullmatch(r"(.+?):(.+)=([01])", tie)
    if not match:
        sys.exit(f"equiv: the tie {tie} is not REGISTER:PARTNER=VALUE")
    register, partner, value = match.groups()
    design = netlist_reader.parse(netlist, top)

    def reach(names):
        nets = [net for cell in design.instances.values() if cell.master in flops
                and names(cell.name.split("$", 1)[0]) for pin, net in cell.pins.items() if pin in ("Q", "QN")]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in design.loads.get(net, []):
                cell = design.instances.get(name)
                if cell and cell.master.startswith(BUFFERS):
                    nets += [out for out_pin, out in cell.pins.items()
                             if netlist_reader.is_output_pin(cell.master, out_pin)]
        return seen

    own = reach(lambda base: base == register)
    if not own:
        sys.exit(f"equiv: the netlist has no flop {register}")
    others = reach(lambda base: base.startswith(partner))
    choices = []
    for net in own:
        for name, pin in design.loads.get(net, []):
            cell = design.instances.get(name)
            if cell is None or cell.master.startswith(BUFFERS) or cell.master in flops:
                continue
            if any(other in others for other_pin, other in cell.pins.items() if other_pin != pin
                   and not netlist_reader.is_output_pin(cell.master, other_pin)):
                choices.append((name, pin, cell.master))
    if not choices:
        sys.exit(f"equiv: no gate reads both {register} and a register of {partner}")
    name, pin, master = sorted(choices)[0]
    statement = re.compile(r"(^\s*\S+\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(escaped(name)), re.M | re.S)
    found = statement.search(netlist)
    if not found:
        sys.exit(f"equiv: instance {name} not found in the netlist text")
    pins, count = re.subn(r"\.%s\s*\(\s*(?:\\\S+\s*|[^()]*?)\s*\)" % pin, f".{pin}(1'b{value})", found.group(2))
    if count != 1:
        sys.exit(f"equiv: pin {pin} of {name} not found")
    print(f"equiv: pin {pin} of {name} ({master}) tied to {value}; the gate reads {register} "
          f"and a register of {partner}, {len(choices)} such gates in all")
    return netlist[:found.start(2)] + pins + netlist[found.end(2):]


def main():
    arguments = parse_arguments()
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    holds = dict(item.split("=", 1) for item in arguments.hold)
    top, clocks, sources = arguments.top, arguments.clock, [os.path.abspath(path) for path in arguments.rtl]

    # Candidate
    with open(arguments.netlist) as source:
        netlist = source.read()
    flops = sequential_cells(arguments.lib, registers_only=True) if arguments.keep or arguments.tie else set()
    if arguments.tie:
        netlist = tie_input(netlist, arguments.top, arguments.tie, flops)
    if arguments.cone:
        instance, module = arguments.cone
        top = re.sub(r"\W", "_", f"{arguments.top}_{instance}_cone")
        netlist, wrapper, clocks, summary = cut_cone(netlist, arguments.top, instance, module, top,
                                                     parse_cuts(arguments.cut), holds, arguments.clock,
                                                     sequential_cells(arguments.lib))
        print(f"equiv: {summary}")
        holds = {}
        sources.append(os.path.join(inputs, "cone.sv"))
        with open(sources[-1], "w") as target:
            target.write(wrapper)
    elif arguments.remove_port and not arguments.keep:
        netlist = drop_output_ports(netlist, arguments.top, arguments.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    # Reference
    command = ["gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(arguments.threads)]
    for library in arguments.lib:
        command += ["--lib", library]
    for port in [] if arguments.cone else arguments.remove_port:
        command += ["--remove-port", port]
    command += sources
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "ref.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout)
        sys.exit(f"equiv: the reference was not written (exit {result.returncode})")

    # Both designs are cut once the reference names the registers
    if arguments.keep:
        with open(os.path.join(inputs, "ref.v")) as source:
            reference = source.read()
        netlist, reference, summary = cut_top(netlist, reference, top, name_matcher(arguments.keep), flops)
        print(f"equiv: {summary}")
        for name, design in (("net.v", netlist), ("ref.v", reference)):
            with open(os.path.join(inputs, name), "w") as target:
                target.write(design)

    # An x in the reference lets any value pass only where the findings
    # show that the RTL leaves a value open.
    with open(os.path.join(inputs, "ref.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    open_values = kinds & {"x", "undriven", "full_case", "parallel_case"}

    # Hints of the whole design name ports that a cone lacks.
    hints = []
    for number, folder in enumerate([] if arguments.cone or arguments.keep else arguments.hints):
        if os.path.isdir(folder):
            copy = os.path.join(inputs, f"hints{number}")
            shutil.copytree(folder, copy)
            hints.append(os.path.relpath(copy, work))

    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    boxes = "in/ref.v.boxes"
    job = [
        f"input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {listed(arguments.lib)}",
        f"mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        f"coarse_cells: true",
        f"clock: {listed(clocks)}",
        f"report_json: 'report.json'",
        f"log_file: 'eqcheck.log'",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
    ]
    if len(clocks) > 1:
        job.append("control_rule: off")
    if holds:
        job.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in holds.items()) + "}")
    if hints:
        job.append(f"hints: {listed(hints)}")
    if arguments.cone or arguments.keep:
        job.append("trace_vcd: 'difference.vcd'")
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    outcome = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"equiv: {outcome} (exit {result.returncode}); job and log in {work}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    # A job that cannot be set up must not pass for a difference, which
    # the checker reports as exit 1, so the script's own errors and crashes
    # end with 6.
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, file=sys.stderr)
            sys.exit(6)
        raise
    except Exception:
        traceback.print_exc()
        sys.exit(6)
