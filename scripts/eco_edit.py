#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_edit.py  Routed-database edit through a logical view
# ------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402

CELL_NAME = re.compile(r"^([A-Za-z0-9]*?)x(?:\d+p\d+|\d+|p\d+)f?_ASAP7_75t_(?:R|L|SL)$")
STATE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")


def function_of(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


# Synthesis writes names such as clockgate$_1 unescaped, which the
# netlist reader takes for the end of a name, so they are escaped first.
def escape_dollar_names(text):
    def escaped(match):
        token = match.group(0)
        if token.startswith("\\") or "$" not in token:
            return token
        return "\\" + token + " "
    return re.sub(r"\\\S+|[A-Za-z_][\w$]*", escaped, text)


class Design:
    def __init__(self, path):
        text = escape_dollar_names(Path(path).read_text())
        netlist = netlist_reader.parse(text)
        self.escaped = set(re.findall(r"\\(\S+)", netlist_reader.strip_comments(text)))
        self.ports = set(netlist.inputs) | set(netlist.outputs)
        self.outputs = set(netlist.outputs)
        self.instances = netlist.instances
        self.port_loads = {net: [load for load in loads if load[0] == "port"]
                           for net, loads in netlist.loads.items()}
        self.port_nets = {load[1]: net for net, loads in self.port_loads.items() for load in loads}
        self.split_buses()

    # Macro buses come as concatenations, most significant bit first
    def split_buses(self):
        for instance in self.instances.values():
            pins = {}
            for pin, net in instance.pins.items():
                if not net.startswith("{"):
                    pins[pin] = net
                    continue
                bits = [netlist_reader.clean_name(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            instance.pins = pins
        self.drivers = {port: ("port", port) for port in self.ports - self.outputs}
        self.loads = {net: list(loads) for net, loads in self.port_loads.items() if loads}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if self.is_output(instance, pin):
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    @staticmethod
    def is_output(instance, pin):
        return netlist_reader.is_output_pin(instance.master, pin.split("[")[0])

    def inputs(self, instance):
        return {pin: net for pin, net in instance.pins.items() if not self.is_output(instance, pin)}

    def database_name(self, name):
        if name in self.escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    # First net back through buffers
    def root(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return net
            instance = self.instances[driver[0]]
            if not BUFFER.match(function_of(instance.master)):
                return net
            net = instance.pins.get("A", net)
        return net


# ------------------------------------------------------------------
# Logical view of the routed netlist
# ------------------------------------------------------------------
# The routed netlist as synthesis would have written it: scan flops
# back to plain flops, clock and test pins on the roots of their buffer
# trees, scan outputs tied low, no physical cells. Every gate keeps its
# routed name, so an edit of this view names the routed database. Spare
# cells and their ties are left out, so the edit can neither sweep nor
# reuse them. Spares that a metal-only change has put to use carry
# function, so a later revision keeps them in its view.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
SCAN_FLOP = re.compile(r"^SDF([HL])x(\d)_ASAP7_75t_(R|L|SL)$")


def write_view(routed, synthesized, text, path, used_spares=frozenset()):
    def named(net):
        return "\\" + net + " " if net in routed.escaped else net

    scan_out_drivers = {}
    for port in sorted(routed.outputs):
        driver = routed.drivers.get(routed.port_nets.get(port))
        if port.startswith("scan_out") and driver and driver[0] != "port":
            scan_out_drivers[driver[0]] = port

    statements = []
    declared = False
    for statement in netlist_reader.statements(escape_dollar_names(text)):
        flat = " ".join(statement.split())
        match = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", flat)
        name = netlist_reader.clean_name(match.group(2)) if match else None
        instance = routed.instances.get(name)
        if instance is None or instance.master != netlist_reader.clean_name(match.group(1)):
            if flat.startswith("wire") and not declared:
                statements += [f"wire view_scan_out_{index}" for index in range(len(scan_out_drivers))]
                statements += ["wire view_test_low", "TIELOx1_ASAP7_75t_R view_test_tie (.L(view_test_low))"]
                declared = True
            statements.append(statement)
            continue
        master = instance.master
        if PHYSICAL.match(master) or (SPARE.match(name) and name not in used_spares):
            continue

        # Scan outputs tied low
        if name in scan_out_drivers:
            port = scan_out_drivers[name]
            index = sorted(scan_out_drivers.values()).index(port)
            statements.append(f"TIELOx1_ASAP7_75t_R view_scan_out_tie_{index} (.L(view_scan_out_{index}))")
            statements.append(f"BUFx2_ASAP7_75t_R view_scan_out_buffer_{index} "
                              f"(.A(view_scan_out_{index}), .Y({named(routed.port_nets[port])}))")
            continue

        # Plain flops on the clock roots
        pins = dict(instance.pins)
        scan = SCAN_FLOP.match(master)
        if scan:
            edge, drive, flavor = scan.groups()
            master = f"DFF{edge}QNx{min(int(drive), 3)}_ASAP7_75t_{flavor}"
            pins.pop("SE", None)
            pins.pop("SI", None)
        if STATE.match(master) and not master.startswith("fakeram"):
            for pin in ("CLK", "SE"):
                if pin in pins:
                    pins[pin] = routed.root(pins[pin])

        # Clock gates' test pins as synthesis left them, tied low unless on a port
        if master.startswith("ICG") and "SE" in pins:
            source = synthesized.instances.get(name)
            source = source.pins.get("SE") if source else None
            pins["SE"] = source if source in synthesized.ports else "view_test_low"
        if any("[" in pin for pin in pins):
            statements.append(statement)
            continue
        connections = ", ".join(f".{pin}({named(net)})" for pin, net in sorted(pins.items()))
        statements.append(f"{master} {named(name)} ({connections})")

    lines = [statement if statement.startswith("endmodule") else statement + " ;" for statement in statements]
    Path(path).write_text("\n".join(lines) + "\n")


class Transfer:
    def __init__(self, view, edited, routed):
        self.view = view
        self.edited = edited
        self.routed = routed
        self.new_nets = {}
        self.new_cells = []
        self.new_flops = []
        self.rewires = []
        self.redriven = {}
        self.left = []
        self.problems = []

    # Nets of the edited view as the routed database names them. A net
    # that the edit gave another driver keeps its name and its loads, and
    # its old driver is taken off.
    def net(self, name):
        if name in self.new_nets:
            return self.new_nets[name]
        driver = self.view.drivers.get(name)
        if driver is not None:
            if name not in self.routed.drivers:
                self.problems.append(f"net {name} of the view is not in the routed netlist")
            if driver[0] == "port":
                return name
            if self.edited.drivers.get(name) != driver or driver[0] in self.replaced:
                self.redriven[name] = driver
            return name
        routed_name = name if name.startswith("eco_") else "eco_" + name
        while routed_name in self.routed.drivers or routed_name in self.routed.loads:
            routed_name = "eco_" + routed_name
        self.new_nets[name] = routed_name
        return routed_name

    def reference_flop(self, name):
        unit = name.rsplit(".", 1)[0] + "."
        choices = sorted(other for other in self.routed.instances
                         if other.startswith(unit) and self.routed.instances[other].master.startswith("SDF"))
        preferred = [other for other in choices if ".ack_turn" in other]
        if not choices:
            self.problems.append(f"no scan flop of {unit} for the clock and chain of {name}")
            return name
        return (preferred or choices)[0]

    def run(self):
        view, edited = self.view, self.edited
        staying = set(view.instances) & set(edited.instances)

        # A name that the edit gave to another function, or whose outputs
        # it moved, is a new cell beside the old one.
        self.replaced = set()
        for name in staying:
            before, after = view.instances[name], edited.instances[name]
            outputs_before = {pin: net for pin, net in before.pins.items() if view.is_output(before, pin)}
            outputs_after = {pin: net for pin, net in after.pins.items() if edited.is_output(after, pin)}
            if function_of(before.master) != function_of(after.master) or outputs_before != outputs_after:
                self.replaced.add(name)
        added = sorted((set(edited.instances) - set(view.instances)) | self.replaced)

        for name in added:
            cell = edited.instances[name]
            new_name = name + "_eco" if name in self.replaced else name
            while new_name in self.routed.instances:
                new_name = "eco_" + new_name
            if STATE.match(cell.master):
                if not cell.master.startswith("DFF") or set(cell.pins) != {"CLK", "D", "QN"}:
                    self.problems.append(f"new state cell {name} is a {cell.master}")
                    continue
                self.new_flops.append({"name": new_name, "master": cell.master, "D": self.net(cell.pins["D"]),
                                       "outputs": {"QN": self.net(cell.pins["QN"])},
                                       "reference": self.reference_flop(name)})
                continue
            connections = {pin: self.net(net) for pin, net in cell.pins.items()}
            self.new_cells.append((new_name, cell.master, connections))

        # Clock and test pins of flops, clock gates and macros stay as
        # routed, since the view had put them on their roots.
        for name in sorted(staying - self.replaced):
            cell = view.instances[name]
            before = cell.pins
            after = edited.instances[name].pins
            for pin in sorted(set(before) | set(after)):
                if before.get(pin) == after.get(pin):
                    continue
                if STATE.match(cell.master) and pin in ("CLK", "SE", "clk"):
                    self.left.append((name, pin))
                    continue
                if pin not in after or name not in self.routed.instances:
                    self.problems.append(f"{name}/{pin} cannot be moved in the routed database")
                    continue
                self.rewires.append((name, pin, self.net(after[pin])))

        for port in sorted(edited.outputs):
            before = view.drivers.get(view.port_nets.get(port))
            after = edited.drivers.get(edited.port_nets.get(port))
            if before != after and not port.startswith("scan_out"):
                self.problems.append(f"output port {port} changes its driver")


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------
def braced(text):
    return "{" + text + "}"


def write_script(transfer, path, sources):
    routed = transfer.routed
    new = set(transfer.new_nets.values())

    def net_name(net):
        return net if net in new else routed.database_name(net)

    def cell_name(name):
        return name.replace("[", "\\[").replace("]", "\\]") if "[" in name else name

    lines = [
        "# Generated by scripts/eco_edit.py from the files below; edits made here are lost.",
        f"# Logical view     {sources['view']}",
        f"# Edited view      {sources['edited']}",
        f"# Routed netlist   {sources['routed']}",
        "",
        f"set eco_new_nets {{{' '.join(sorted(new))}}}",
        "",
        "set eco_new_cells {",
    ]
    for name, master, connections in transfer.new_cells:
        pins = " ".join(f"{pin} {braced(net_name(net))}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{braced(cell_name(name))} {master} {{{pins}}}}}")
    lines += ["}", "", "set eco_new_flops {"]
    for flop in transfer.new_flops:
        outputs = " ".join(f"{pin} {braced(net_name(net))}" for pin, net in sorted(flop["outputs"].items()))
        lines.append(f"  {{{braced(cell_name(flop['name']))} {flop['master']} "
                     f"{braced(net_name(flop['D']))} {{{outputs}}} "
                     f"{braced(routed.database_name(flop['reference']))}}}")
    lines += ["}", "", "set eco_rewires {"]
    for name, pin, net in transfer.rewires:
        lines.append(f"  {{{braced(routed.database_name(name))} {pin} {braced(net_name(net))}}}")
    lines += ["}", "", "set eco_redriven {"]
    for name, (cell, pin) in sorted(transfer.redriven.items()):
        lines.append(f"  {{{braced(net_name(name))} {braced(routed.database_name(cell))} {pin}}}")
    lines += ["}", ""]
    Path(path).write_text("\n".join(lines))


def read_used_spares(path):
    names = []
    for line in Path(path).read_text().splitlines():
        name = line.split("#")[0].strip().replace("\\", "")
        if not name:
            continue
        if not SPARE.match(name):
            sys.exit(f"eco_edit: {path} names {name}, which is not a spare cell")
        names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Netlist edit of the ECO for the routed database")
    commands = parser.add_subparsers(dest="command", required=True)
    view = commands.add_parser("view", help="write the logical view of the routed netlist")
    view.add_argument("--routed", required=True, help="netlist of the routed base database")
    view.add_argument("--synthesized", required=True, help="synthesized netlist, for the clock gates' test pins")
    view.add_argument("--out", required=True)
    view.add_argument("--used-spares", help="list of spare cells in use, kept in the view")
    edit = commands.add_parser("edit", help="write the database edit from the edited view")
    edit.add_argument("--view", required=True, help="logical view of the routed netlist")
    edit.add_argument("--edited", required=True, help="the view, edited to the functions of the ECO netlist")
    edit.add_argument("--routed", required=True, help="netlist of the routed base database")
    edit.add_argument("--max-cells", type=int, default=500, help="most new cells and flops")
    edit.add_argument("--out", required=True, help="Tcl file of the edit")
    edit.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.command == "view":
        used = frozenset(read_used_spares(args.used_spares)) if args.used_spares else frozenset()
        write_view(Design(args.routed), Design(args.synthesized), Path(args.routed).read_text(), args.out, used)
        return

    transfer = Transfer(Design(args.view), Design(args.edited), Design(args.routed))
    transfer.run()
    if transfer.problems:
        for problem in transfer.problems[:40]:
            print(f"eco_edit: {problem}")
        sys.exit(f"eco_edit: {len(transfer.problems)} points of the edit have no place in the routed database")
    added = len(transfer.new_cells) + len(transfer.new_flops)
    if added > args.max_cells:
        sys.exit(f"eco_edit: {added} new cells, over the limit of {args.max_cells}")
    write_script(transfer, args.out, {"view": args.view, "edited": args.edited, "routed": args.routed})

    masters = Counter(function_of(master) for _, master, _ in transfer.new_cells)
    rows = [
        ("New gates", len(transfer.new_cells)),
        ("New flops", len(transfer.new_flops)),
        ("Gate inputs moved", len(transfer.rewires)),
        ("Nets given another driver", len(transfer.redriven)),
        ("Clock and test pins kept", len(transfer.left)),
    ]
    with open(args.report, "w") as report:
        for label, value in rows:
            report.write(f"{label:28s} {value:6d}\n")
        report.write("\nNew flops and the flops whose clock and chain they join:\n")
        for flop in transfer.new_flops:
            report.write(f"  {flop['name']:50s} {flop['reference']}\n")
        report.write("\nNew gates by function:\n")
        for function, count in masters.most_common():
            report.write(f"  {function:12s} {count:4d}\n")
    print(Path(args.report).read_text())


if __name__ == "__main__":
    main()
