#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_scan_shift.py  Scan shift simulation through every chain
# ------------------------------------------------------------------
import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import netlist as netlist_reader  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_SIMULATE = [sys.executable, str(ROOT / "tools" / "simulate.py")]

CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]
SHIFT_PERIOD_NS = 10.0
EXTRA_BITS = 64
SCAN_FLOP = re.compile(r"^SDF[HL]x")
SPARE = re.compile(r"^spare_")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUT_GATE = re.compile(r"^AND2x")
HELD_HIGH = ("scan_mode", "scan_en", "rst_n", "presetn")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------
def follow_repeaters(design, net):
    """Scan inputs and scan outputs reached from net through repeaters,
    each with the number of inverters passed."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, inversions))
                continue
            instance = design.instances[name]
            if SCAN_FLOP.match(instance.master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif (REPEATER.match(instance.master) or SCAN_OUT_GATE.match(instance.master)) and pin == "A":
                output = instance.pins.get("Y")
                if output:
                    pending.append((output, inversions + int(bool(INVERTER.match(instance.master)))))
    return found


def trace_chain(design, index):
    start = f"scan_in[{index}]"
    if start not in design.inputs:
        return {"error": f"port {start} is missing"}
    flops = []
    inversions = 0
    net = start
    while True:
        reached = follow_repeaters(design, net)
        if not reached:
            where = flops[-1] if flops else start
            return {"error": f"broken after {where}: no scan input or scan_out is reached",
                    "flops": flops}
        if len(reached) > 1:
            names = ", ".join(name for _, name, _ in reached[:4])
            return {"error": f"forks after {flops[-1] if flops else start} into {names}",
                    "flops": flops}
        kind, name, passed = reached[0]
        inversions += passed
        if kind == "port":
            end = name
            break
        if name in flops:
            return {"error": f"loops back to {name}", "flops": flops}
        flops.append(name)
        inversions += 1
        net = design.instances[name].pins.get("QN")
        if net is None:
            return {"error": f"scan flop {name} has no QN connection", "flops": flops}
    result = {"flops": flops, "inverting": inversions % 2 == 1, "end": end}
    if end != f"scan_out[{index}]":
        result["error"] = f"ends at {end}, not scan_out[{index}]"
    return result


def clock_roots(design, net, memo, depth=0):
    if net in memo:
        return memo[net]
    memo[net] = set()
    driver = design.drivers.get(net)
    roots = set()
    if driver is None:
        roots = {"undriven"}
    elif driver[0] == "port":
        roots = {driver[1]}
    elif depth > 64:
        roots = {"too deep"}
    else:
        instance = design.instances[driver[0]]
        if CLOCK_GATE.match(instance.master):
            sources = [instance.pins.get("CLK")]
        elif REPEATER.match(instance.master):
            sources = [instance.pins.get("A")]
        else:
            sources = [n for p, n in instance.pins.items()
                       if not netlist_reader.is_output_pin(instance.master, p)]
        for source in sources:
            if source:
                roots |= clock_roots(design, source, memo, depth + 1)
    memo[net] = roots
    return roots


def flop_domains(design, flops, memo):
    domains = {}
    for name in flops:
        clock_net = design.instances[name].pins.get("CLK")
        roots = clock_roots(design, clock_net, memo) if clock_net else {"unconnected"}
        key = "+".join(sorted(roots)) or "none"
        domains[key] = domains.get(key, 0) + 1
    return domains


# ------------------------------------------------------------------
# Shift bench
# ------------------------------------------------------------------
def bench_text(design, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    declared = set()
    for port in design.inputs + design.outputs:
        base = port.split("[")[0]
        if base in declared:
            continue
        declared.add(base)
        bits = [p for p in design.inputs + design.outputs if p.split("[")[0] == base]
        width = f"[{len(bits) - 1}:0] " if "[" in port else ""
        lines.append(f"  logic {width}{base};")
        connections.append(f".{base}({base})")
    lines.append(f"  {design.top} dut ({', '.join(connections)});")

    for index, bits in patterns.items():
        text = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam logic [{len(bits) - 1}:0] PATTERN_{index} = {len(bits)}'b{text};")
    for index, bits in patterns.items():
        lines.append(f"  logic [{len(bits) - 1}:0] seen_{index};")

    lines.append("  initial begin")
    for port in design.inputs:
        base = port.split("[")[0]
        value = "1'b1" if base in HELD_HIGH else "1'b0"
        lines.append(f"    {port} = {value};")
    half = SHIFT_PERIOD_NS / 4
    for clock in ("clk", "pclk"):
        members = [index for index in patterns if CHAIN_CLOCKS[index] == clock]
        if not members or clock not in design.inputs:
            continue
        lines.append(f"    for (int n = 0; n < {cycles[clock]}; n++) begin")
        for index in members:
            lines.append(f"      scan_in[{index}] = PATTERN_{index}[n];")
        lines.append(f"      #{half} {clock} = 1'b1;")
        lines.append(f"      #{half};")
        for index in members:
            lines.append(f"      seen_{index}[n] = scan_out[{index}];")
        lines.append(f"      #{half} {clock} = 1'b0;")
        lines.append(f"      #{half};")
        lines.append("    end")
    for index, bits in patterns.items():
        lines.append(f'    $display("SHIFT {index} %b", seen_{index});')
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def shifted_length(seen, pattern, inverting, traced):
    """Chain length that the output shows, trying the traced one first."""
    def matches(length, invert):
        compared = 0
        for offset in range(len(pattern) - length + 1):
            got = seen[length - 1 + offset]
            want = pattern[offset] ^ invert
            if got != str(want):
                return False
            compared += 1
        return compared >= EXTRA_BITS

    if traced is not None and matches(traced, int(inverting)):
        return traced, inverting
    for length in range(1, len(pattern) - EXTRA_BITS + 2):
        for invert in (0, 1):
            if matches(length, invert):
                return length, bool(invert)
    return None, None


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def run(args):
    started = time.time()
    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        raise CheckError(f"netlist {netlist_path} not found")
    text = netlist_path.read_text()
    design = netlist_reader.parse(text, args.top)
    print(f"scan shift: {netlist_path}, top {design.top}, {len(design.instances)} instances")

    failures = []
    chains = {}
    memo = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        chain = trace_chain(design, index)
        chains[index] = chain
        domains = flop_domains(design, chain.get("flops", []), memo)
        chain["domains"] = domains
        if "error" in chain:
            failures.append(f"chain {index}: {chain['error']}")
        if set(domains) - {clock}:
            failures.append(f"chain {index}: flops of {', '.join(sorted(set(domains) - {clock}))} "
                            f"on a {clock} chain ({domains})")

    # Spare flops stay off the chains until a change uses one, so they are
    # counted apart from the design's own.
    scan_flops = {name for name, inst in design.instances.items() if SCAN_FLOP.match(inst.master)}
    spare_flops = {name for name in scan_flops if SPARE.match(name)}
    stitched = set()
    for chain in chains.values():
        stitched.update(chain.get("flops", []))
    unstitched = len(scan_flops - spare_flops - stitched)
    spares_unstitched = len(spare_flops - stitched)

    rng = random.Random(args.seed)
    cycles = {}
    for clock in ("clk", "pclk"):
        lengths = [len(chains[i].get("flops", [])) for i in chains if CHAIN_CLOCKS[i] == clock]
        cycles[clock] = max(lengths + [0]) + EXTRA_BITS
    patterns = {index: [rng.randint(0, 1) for _ in range(cycles[CHAIN_CLOCKS[index]])]
                for index in chains if f"scan_in[{index}]" in design.inputs
                and f"scan_out[{index}]" in design.outputs}

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    models, missing = cell_models.write_models(work / "models", cell_models.netlist_masters(text))
    if missing:
        raise CheckError(f"no cell model for {', '.join(sorted(missing)[:8])}")
    bench = work / "scan_shift_tb.sv"
    bench.write_text(bench_text(design, patterns, cycles))
    command = [*args.simulate, "--top", "scan_shift_tb", "--gate", "--threads", str(args.threads),
               str(bench), str(models), *[str(m) for m in args.models], str(netlist_path)]
    log_path = work / "simulation.log"
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    seen = dict(re.findall(r"^SHIFT (\d+) ([01xzXZ]+)$", result.stdout, re.M))
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise CheckError(f"the shift simulation did not finish (exit {result.returncode}), "
                         f"see {log_path}\n{tail}")

    print(f"{'chain':>5}  {'clock':5}  {'traced':>6}  {'shifted':>7}  {'inverts':7}  domains")
    for index, clock in enumerate(CHAIN_CLOCKS):
        chain = chains[index]
        traced = len(chain["flops"]) if "error" not in chain else None
        shifted, inverting = None, None
        if str(index) in seen:
            text_bits = seen[str(index)][::-1].lower()
            shifted, inverting = shifted_length(text_bits, patterns[index],
                                                chain.get("inverting", False), traced)
        if shifted is None:
            failures.append(f"chain {index}: the pattern does not appear at scan_out[{index}]")
        elif traced is not None and (shifted != traced or inverting != chain["inverting"]):
            failures.append(f"chain {index}: shifts {shifted} stages "
                            f"{'inverted' if inverting else 'true'}, traced {traced} "
                            f"{'inverted' if chain['inverting'] else 'true'}")
        domains = ", ".join(f"{key} {count}" for key, count in sorted(chain["domains"].items()))
        print(f"{index:>5}  {clock:5}  {traced if traced is not None else '-':>6}  "
              f"{shifted if shifted is not None else '-':>7}  "
              f"{('yes' if inverting else 'no') if shifted is not None else '-':7}  {domains or '-'}")

    print(f"scan flops on no chain: {unstitched} of {len(scan_flops - spare_flops)}")
    print(f"spare flops (spare_*) on no chain: {spares_unstitched} of {len(spare_flops)}")
    print(f"simulated {cycles['clk'] + cycles['pclk']} shift cycles at {SHIFT_PERIOD_NS:g} ns "
          f"in {time.time() - started:.0f} s, log in {log_path}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", nargs="+", default=DEFAULT_SIMULATE)
    args = parser.parse_args()
    try:
        failures = run(args)
    except (CheckError, ValueError, OSError) as error:
        print(f"scan shift: FAIL: {error}")
        return 1
    for failure in failures:
        print(f"scan shift: {failure}")
    print(f"scan shift: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
