#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py: scan chains traced through a routed netlist
# ----------------------------------------------------------------------------
# Usage: scan_chains.py trace NETLIST TOP CHAINS.svh --models FILE...
#                              [--segments CELL=CHAINS.svh...]
#        scan_chains.py break NETLIST TOP BROKEN.v --models FILE... [--chain N]
#                              [--segments CELL=CHAINS.svh...] [--into-block]
#        scan_chains.py rejoin NETLIST TOP OUT.v --models FILE...
#                              --reference REF.v --cell CELL --pin PIN

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

# ============================================================================
# Netlist reading
# ============================================================================
DIRECTION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?(\[[^\]]*\])?\s*([A-Za-z_]\w*)")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def bus_width(text):
    if not text:
        return None
    msb, lsb = (int(value) for value in text.strip("[]").split(":"))
    return msb, lsb


# Port directions and widths of every module in the model files
def read_ports(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())
        for name, body in MODULE.findall(text):
            ports = {}
            for direction, width, port in DIRECTION.findall(body):
                if port in ("logic", "wire", "reg"):
                    continue
                ports.setdefault(port, (direction, bus_width(width)))
            modules[name] = ports
    return modules


# Net names of a pin connection, least significant bit first
def split_bits(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1])
        return list(reversed(parts))
    if width is None:
        return [expression]
    msb, lsb = width
    return [f"{expression}[{bit}]" for bit in range(lsb, msb + 1)] if expression else []


class Netlist:
    def __init__(self, path, top, models):
        with open(path) as stream:
            self.text = stream.read()
        found = {name: body for name, body in MODULE.findall(self.text)}
        if top not in found:
            sys.exit(f"scan_chains: no module {top} in {path}")
        body = found[top]
        self.ports = {}
        for direction, width, port in DIRECTION.findall(body):
            self.ports.setdefault(port, (direction, bus_width(width)))
        self.cells = {}
        self.drivers = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            if cell not in models:
                sys.exit(f"scan_chains: no model of cell {cell} ({name.strip()})")
            connections = {}
            for pin, expression in PIN.findall(pins):
                direction, width = models[cell].get(pin, (None, None))
                if direction is None:
                    sys.exit(f"scan_chains: {cell} has no pin {pin}")
                for bit, net in enumerate(split_bits(expression, width)):
                    net = net.strip()
                    key = pin if width is None else f"{pin}[{bit + width[1]}]"
                    connections[key] = net
                    if direction == "output":
                        self.drivers[net] = (name, key)
            self.cells[name] = (cell, connections)
        for target, source in ASSIGN.findall(body):
            self.drivers[target] = ("assign", source)


# ============================================================================
# Chain tracing
# ============================================================================
class Tracer:
    def __init__(self, netlist, segments):
        self.netlist = netlist
        self.segments = segments

    def stage_of(self, name, pin):
        cell = self.netlist.cells[name][0]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return (name, None)
        match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if cell in self.segments and match:
            return (name, int(match.group(1)))
        return None

    def input_net(self, stage):
        name, chain = stage
        connections = self.netlist.cells[name][1]
        pin = "SI" if chain is None else f"scan_in[{chain}]"
        return connections.get(pin, "")

    # Returns the stage or scan input reached through buffers and inverters,
    # the inversions on the way, and why the walk stopped short of either.
    def back(self, net):
        inversions = 0
        for _ in range(256):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if match and self.netlist.ports.get("scan_in", ("",))[0] == "input":
                    return ("port", int(match.group(1))), inversions, None
                return None, inversions, f"net '{net}' has no driver"
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            stage = self.stage_of(name, pin)
            if stage:
                return stage, inversions, None
            cell, connections = self.netlist.cells[name]
            if BUFFER.match(cell):
                net = connections["A"]
            elif INVERTER.match(cell):
                net = connections["A"]
                inversions += 1
            else:
                return None, inversions, f"net '{net}' is driven by {cell} {name.strip()}"
        return None, inversions, f"walk from '{net}' does not end"


def trace(netlist, segments, report, spares=None):
    tracer = Tracer(netlist, segments)
    stages = []
    spare_stages = []
    for name, (cell, _) in netlist.cells.items():
        if SCAN_FLOP.match(cell) and spares and spares.match(name):
            spare_stages.append((name, None))
        elif SCAN_FLOP.match(cell):
            stages.append((name, None))
        elif cell in segments:
            stages.extend((name, chain) for chain in range(len(segments[cell])))

    # Predecessor of each stage
    previous = {}
    following = {}
    faults = []
    for stage in stages:
        net = tracer.input_net(stage)
        if not net:
            faults.append(f"{stage_name(stage)}: scan input open")
            continue
        source, inversions, stop = tracer.back(net)
        if source is None:
            faults.append(f"{stage_name(stage)}: scan input not on a chain ({stop})")
            continue
        previous[stage] = (source, inversions)
        if source in following:
            faults.append(f"{stage_name(source)}: feeds both {stage_name(following[source])} "
                          f"and {stage_name(stage)}")
        following[source] = stage

    # Spare registers stay off the chains, with the scan input tied.
    for stage in spare_stages:
        net = tracer.input_net(stage)
        source = tracer.back(net)[0] if net else None
        if source is not None:
            faults.append(f"{stage_name(stage)}: spare register on a chain")
    if spares:
        print(f"scan_chains: {len(spare_stages)} spare registers off the chains")

    direction, width = netlist.ports.get("scan_out", (None, None))
    if direction != "output" or width is None:
        sys.exit("scan_chains: no scan_out bus")
    chains = []
    placed = set()
    for bit in range(width[1], width[0] + 1):
        # Forward from the scan input
        forward = []
        inversions = 0
        stage = ("port", bit)
        while stage in following:
            stage = following[stage]
            forward.append(stage)
            inversions += previous[stage][1] + stage_inversions(stage, netlist, segments)

        # Back from the scan output
        end, tail_inversions, stop = tracer.back(f"scan_out[{bit}]")
        backward = []
        while end is not None and end[0] != "port" and end not in forward:
            backward.append(end)
            end = previous.get(end, (None,))[0]

        stages_in_chain = forward + backward
        length = sum(stage_length(stage, netlist, segments) for stage in stages_in_chain)
        inner = sum(stage_length(stage, netlist, segments) for stage in stages_in_chain
                    if stage[1] is not None)
        placed.update(stages_in_chain)
        if backward or end != (forward[-1] if forward else ("port", bit)):
            last = stage_name(forward[-1]) if forward else "none"
            first = stage_name(backward[-1]) if backward else (stop or "none")
            faults.append(f"chain {bit}: broken, {len(forward)} stages from scan_in (last {last}), "
                          f"{len(backward)} back from scan_out (last {first})")
            inversions = None
        else:
            inversions += tail_inversions
        chains.append((bit, length, inversions, inner))

    orphans = [stage for stage in stages if stage not in placed]
    if orphans:
        faults.append(f"{len(orphans)} scan stages on no chain, first {stage_name(orphans[0])}")

    with open(report, "w") as out:
        out.write("// Written by scan_chains.py from the netlist under test\n")
        out.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        lengths = ", ".join(str(length) for _, length, _, _ in chains)
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        # A broken chain is written with no inversion, so that the
        # simulation still runs and shows the break.
        counts = ", ".join(str(inversions or 0) for _, _, inversions, _ in chains)
        out.write(f"localparam int CHAIN_INVERSIONS [CHAIN_COUNT] = '{{{counts}}};\n")

    print(f"{'chain':>5}  {'flops':>6}  {'own':>6}  {'blocks':>6}  {'inversions':>10}  polarity")
    for bit, length, inversions, inner in chains:
        own = length - inner
        if inversions is None:
            print(f"{bit:>5}  {length:>6}  {own:>6}  {inner:>6}  {'broken':>10}  -")
        else:
            print(f"{bit:>5}  {length:>6}  {own:>6}  {inner:>6}  {inversions:>10}  "
                  f"{'inverted' if inversions % 2 else 'true'}")
    for fault in faults:
        print(f"scan_chains: {fault}")
    return 1 if faults else 0


def stage_name(stage):
    if isinstance(stage, str):
        return stage
    name, chain = stage
    if name == "port":
        return f"scan_in[{chain}]"
    name = name.lstrip("\\").strip()
    return name if chain is None else f"{name}/scan[{chain}]"


def stage_length(stage, netlist, segments):
    name, chain = stage
    return 1 if chain is None else segments[netlist.cells[name][0]][chain][0]


def stage_inversions(stage, netlist, segments):
    name, chain = stage
    return 1 if chain is None else segments[netlist.cells[name][0]][chain][1]


def read_segments(items):
    segments = {}
    for item in items:
        cell, path = item.split("=", 1)
        with open(path) as stream:
            text = stream.read()
        lengths = re.search(r"CHAIN_LENGTH \[CHAIN_COUNT\] = '\{([^}]*)\}", text).group(1)
        inversions = re.search(r"CHAIN_INVERSIONS \[CHAIN_COUNT\] = '\{([^}]*)\}", text).group(1)
        segments[cell] = [(int(length), int(count))
                          for length, count in zip(lengths.split(","), inversions.split(","))]
    return segments


# ============================================================================
# Broken link
# ============================================================================
# The scan input of the middle flop of a chain is left open, or with
# into_block, the bit of the first hardened block's scan input on the chain.
def break_link(netlist, segments, chain, into_block, target):
    tracer = Tracer(netlist, segments)
    stage, _, stop = tracer.back(f"scan_out[{chain}]")
    order = []
    while stage is not None and stage[0] != "port":
        order.append(stage)
        stage, _, stop = tracer.back(tracer.input_net(stage))
    if stage is None:
        sys.exit(f"scan_chains: chain {chain} is already broken ({stop})")
    if into_block:
        blocks = [stage for stage in order if stage[1] is not None]
        if not blocks:
            sys.exit(f"scan_chains: chain {chain} passes through no block")
        victim, bit = blocks[-1]
        connections = netlist.cells[victim][1]
        bits = sorted((int(re.fullmatch(r"scan_in\[(\d+)\]", key).group(1)), net)
                      for key, net in connections.items() if key.startswith("scan_in["))
        nets = ["1'bz" if index == bit else net for index, net in bits]
        replacement = ".scan_in({" + ", ".join(reversed(nets)) + "})"
        text = replace_pin(netlist.text, victim, "scan_in", replacement)
        where = f"scan_in[{bit}] of {stage_name((victim, None))}"
    else:
        flops = [stage for stage in order if stage[1] is None]
        victim = flops[len(flops) // 2][0]
        net = netlist.cells[victim][1]["SI"]
        text = replace_pin(netlist.text, victim, "SI", ".SI()", net)
        where = f"scan input of {stage_name((victim, None))}, flop {len(flops) - len(flops) // 2} of {len(flops)}"
    with open(target, "w") as out:
        out.write(text)
    print(f"scan_chains: chain {chain}: {where}, left open in {target}")


# Text of a netlist with one pin connection of an instance replaced
def replace_pin(text, instance, pin, replacement, net=None):
    match = re.search(r"(?:^|\s)" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S | re.M)
    if match is None:
        sys.exit(f"scan_chains: no instance {instance}")
    value = re.escape(net) if net is not None else r"(?:\{[^}]*\}|\\\S+|[^()\s]*)"
    pins, count = re.subn(r"\." + pin + r"\(\s*" + value + r"\s*\)", lambda _: replacement, match.group(1))
    if count != 1:
        sys.exit(f"scan_chains: {instance} has {count} connections of {pin}")
    return text[:match.start(1)] + pins + text[match.end(1):]


# ============================================================================
# Block scan inputs as the reference connects them
# ============================================================================
PART_SELECT = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\[(\d+):(\d+)\]$")


# Bit names of a connection, least significant first, part selects included
def reference_bits(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in reversed(re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1])):
            bits.extend(reference_bits(part, None))
        return bits
    match = PART_SELECT.match(expression)
    if match:
        name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if msb >= lsb else -1
        return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]
    if width is None or re.search(r"\[\d+\]$", expression):
        return [expression]
    msb, lsb = width
    return [f"{expression}[{bit}]" for bit in range(lsb, msb + 1)]


def top_body(text, top, path):
    for name, body in MODULE.findall(text):
        if name == top:
            return body
    sys.exit(f"scan_chains: no module {top} in {path}")


def rejoin(netlist_path, top, target, reference_path, cell, pin, models):
    if cell not in models or pin not in models[cell]:
        sys.exit(f"scan_chains: no model of {cell} with a pin {pin}")
    width = models[cell][pin][1]
    with open(reference_path) as stream:
        reference = top_body(stream.read(), top, reference_path)
    inputs = {port for direction, _, port in DIRECTION.findall(reference) if direction == "input"}
    with open(netlist_path) as stream:
        text = stream.read()
    top_body(text, top, netlist_path)

    joined = 0
    for instance_cell, name, pins in INSTANCE.findall(reference):
        if instance_cell != cell:
            continue
        connections = dict(PIN.findall(pins))
        if pin not in connections:
            sys.exit(f"scan_chains: {name} has no {pin} in {reference_path}")
        bits = reference_bits(connections[pin], width)
        if len(bits) != width[0] - width[1] + 1:
            sys.exit(f"scan_chains: {name}.{pin} has {len(bits)} bits in {reference_path}")
        for bit in bits:
            if re.sub(r"\[\d+\]$", "", bit) not in inputs:
                sys.exit(f"scan_chains: {name}.{pin} takes {bit}, not an input port, in {reference_path}")
        replacement = f".{pin}({{" + ", ".join(reversed(bits)) + "})"
        text = replace_pin(text, name, pin, replacement)
        print(f"scan_chains: {name}.{pin} from {{{', '.join(reversed(bits))}}}")
        joined += 1
    if joined == 0:
        sys.exit(f"scan_chains: no instance of {cell} in {reference_path}")
    with open(target, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["trace", "break", "rejoin"])
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--segments", nargs="*", default=[])
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--into-block", action="store_true")
    parser.add_argument("--reference")
    parser.add_argument("--cell")
    parser.add_argument("--pin")
    parser.add_argument("--spares", help="pattern of the spare registers' names")
    arguments = parser.parse_args()

    if arguments.action == "rejoin":
        if not (arguments.reference and arguments.cell and arguments.pin):
            sys.exit("scan_chains: rejoin needs --reference, --cell and --pin")
        rejoin(arguments.netlist, arguments.top, arguments.output, arguments.reference,
               arguments.cell, arguments.pin, read_ports(arguments.models))
        return 0

    segments = read_segments(arguments.segments)
    models = read_ports(arguments.models + [arguments.netlist])
    netlist = Netlist(arguments.netlist, arguments.top, models)
    if arguments.action == "trace":
        spares = re.compile(arguments.spares) if arguments.spares else None
        return trace(netlist, segments, arguments.output, spares)
    break_link(netlist, segments, arguments.chain, arguments.into_block, arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
