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
"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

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
    return parser.parse_args()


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


def sequential_cells(libraries):
    """Names of the library cells that hold state."""
    cells = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as source:
            text = source.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            if SEQUENTIAL_GROUPS.search(text, start, end):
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
    elif arguments.remove_port:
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

    # An x in the reference lets any value pass only where the findings
    # show that the RTL leaves a value open.
    with open(os.path.join(inputs, "ref.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    open_values = kinds & {"x", "undriven", "full_case", "parallel_case"}

    # Hints of the whole design name ports that a cone lacks.
    hints = []
    for number, folder in enumerate([] if arguments.cone else arguments.hints):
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
    if arguments.cone:
        job.append("trace_vcd: 'difference.vcd'")
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    outcome = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"equiv: {outcome} (exit {result.returncode}); job and log in {work}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
