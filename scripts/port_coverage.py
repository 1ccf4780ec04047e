#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_coverage.py: block ports without a timing arc or check
# ----------------------------------------------------------------------------
# Usage: port_coverage.py --views LIB... --tables TSV... --netlist V --top NAME
#                         --sdc SDC... --cells LIB... --out TSV

import argparse
import gzip
import os
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")
TIE = {"TIELO": "0", "TIEHI": "1"}

# What the chip does with a port of each cause
CHIP = {
    "clock": "Treat as a clock, driven by the chip's clock tree",
    "mode": "0 in functional mode, changed only while clk runs at the shift period",
    "constant": "May be left unconnected, no timing needed",
    "unused": "Tie or drive with its bus, no timing needed",
}


class Failure(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = 1 if msb >= lsb else -1
    return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]


# ============================================================================
# Liberty
# ============================================================================
TOKEN = re.compile(r"""\s*(?:
    (?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{
  | (?P<key>\w+)[ \t]*:[ \t]*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n"]*?)[ \t]*(?:;|\n)
  | \w+\s*\([^)]*\)\s*;?
  | (?P<close>\})
  | \\\n)""", re.S | re.X)


# Pin groups of every cell: direction, timing groups inside, related pins
def read_liberty(path):
    with open_text(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    cells = {}
    stack = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        token = TOKEN.match(text, position)
        if not token or token.end() == position:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unparsed '{text[position:position + 40].strip()}'")
        position = token.end()
        pins = [entry for entry in stack if entry[2] is not None]
        if token.group("group"):
            kind, name = token.group("group"), token.group("name").strip().strip('"')
            pin = None
            if kind == "cell":
                cells[name] = {}
            elif kind in ("pin", "bus") and len(stack) >= 2 and stack[1][0] == "cell":
                outer = pins[-1][2]["direction"] if pins else None
                pin = cells[stack[1][1]].setdefault(
                    name, {"direction": outer, "timing": 0, "related": set(), "kind": kind})
            elif kind == "timing" and pins:
                pins[-1][2]["timing"] += 1
            stack.append((kind, name, pin))
        elif token.group("key") and pins:
            key, value = token.group("key"), token.group("value").strip('"')
            pin = pins[-1][2]
            if key == "direction":
                pin["direction"] = value
            elif key == "related_pin" and stack[-1][0] == "timing":
                pin["related"].update(value.split())
        elif token.group("close"):
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
    if stack:
        raise Failure(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise Failure(f"{path}: no cell")
    return cells


# Ports of the block's view with and without an arc
def view_arcs(path, top):
    cells = read_liberty(path)
    if top not in cells:
        raise Failure(f"{path}: no cell {top}")
    pins = {name: pin for name, pin in cells[top].items() if pin["kind"] == "pin"}
    for name, pin in pins.items():
        if pin["direction"] not in ("input", "output"):
            raise Failure(f"{path}: pin {name} has direction {pin['direction']}")
    related = set()
    for pin in pins.values():
        related |= pin["related"]
    return {name: (pin["direction"], pin["timing"] > 0 or name in related)
            for name, pin in pins.items()}


# Pin directions of the cells that the netlist instantiates
def cell_directions(paths):
    directions = {}
    for path in paths:
        for cell, pins in read_liberty(path).items():
            directions[cell] = {name: pin["direction"] for name, pin in pins.items()}
    return directions


# ============================================================================
# Flat timing tables
# ============================================================================
def read_table(path):
    ports = {}
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "max_slack_ps", "min_slack_ps"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                raise Failure(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            port, direction, setup, hold = fields
            for slack in (setup, hold):
                if slack != "-":
                    try:
                        float(slack)
                    except ValueError:
                        raise Failure(f"{path}:{number}: slack '{slack}' is no number")
            if port in ports:
                raise Failure(f"{path}:{number}: {port} listed twice")
            ports[port] = (direction, setup != "-" and hold != "-")
    if not ports:
        raise Failure(f"{path}: no ports")
    return ports


# ============================================================================
# Netlist
# ============================================================================
MODULE = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class Netlist:
    def __init__(self, path, top, directions):
        with open_text(path) as stream:
            text = stream.read()
        bodies = {name.lstrip("\\"): body for name, _, body in MODULE.findall(text)}
        if top not in bodies:
            raise Failure(f"{path}: no module {top}")
        body = bodies[top]

        self.ports = {}
        for direction, _, msb, lsb, names in DECLARATION.findall(body):
            width = (int(msb), int(lsb)) if msb else None
            for name in names.split(","):
                for bit in bits(name.strip(), width):
                    self.ports[bit] = direction

        # Drivers and loads of each net
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            name = name.strip().lstrip("\\")
            if cell not in directions:
                raise Failure(f"{path}: no view of cell {cell} ({name})")
            connections = {}
            for pin, expression in PIN.findall(pins):
                direction = directions[cell].get(pin)
                if direction is None:
                    raise Failure(f"{path}: {cell} has no pin {pin} ({name})")
                expression = expression.strip()
                nets = (re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1])
                        if expression.startswith("{") else [expression] if expression else [])
                for net in nets:
                    connections.setdefault(pin, []).append(net)
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (cell, connections)
        for target, source in ASSIGN.findall(body):
            self.drivers[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))

    # Tie cell or constant behind an output, through buffers and inverters
    def constant_source(self, net):
        inverted = False
        path = []
        for _ in range(64):
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                value = net[-1]
                return str(int(value) ^ inverted), " through ".join(path) or "assign"
            driver = self.drivers.get(net)
            if driver is None:
                return None, f"net {net} has no driver"
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell, connections = self.cells[name]
            path.insert(0, f"{cell} {name}")
            tie = next((value for prefix, value in TIE.items() if cell.startswith(prefix)), None)
            if tie is not None:
                return str(int(tie) ^ inverted), " through ".join(path)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = connections["A"][0]
                continue
            return None, f"driven by {cell} {name}"
        return None, f"no end behind {net}"

    # Cells behind an input other than buffers and inverters
    def real_loads(self, net, depth=0):
        found = []
        for name, pin in self.loads.get(net, []):
            if name == "assign":
                found.append(("assign", pin))
                continue
            cell, connections = self.cells[name]
            if (BUFFER.match(cell) or INVERTER.match(cell)) and depth < 64:
                for output in connections.get("Y", []):
                    found += self.real_loads(output, depth + 1)
            else:
                found.append((name, pin))
        return found


# ============================================================================
# Constraints
# ============================================================================
PORTS = r"\[get_ports\s+\{?([^}\]]+)\}?\s*\]"


def read_constraints(paths):
    clocks = None
    cases = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        mode = os.path.splitext(os.path.basename(path))[0].rsplit("_", 1)[-1]
        sources = set()
        for line in text.splitlines():
            if line.startswith("create_clock"):
                match = re.search(PORTS, line)
                if match:
                    sources.update(match.group(1).split())
            elif line.startswith("set_case_analysis"):
                match = re.match(r"set_case_analysis\s+(\S+)\s+" + PORTS, line)
                if not match:
                    raise Failure(f"{path}: unparsed case analysis '{line}'")
                for port in match.group(2).split():
                    cases.setdefault(port, {})[mode] = match.group(1)
        if not sources:
            raise Failure(f"{path}: no clock on a port")
        clocks = sources if clocks is None else clocks & sources
    modes = len(paths)
    held = {port: values for port, values in cases.items() if len(values) == modes}
    return clocks, held


# ============================================================================
# Causes
# ============================================================================
def cause_of(port, direction, netlist, clocks, held):
    if port in clocks:
        return "clock", "clock source in every mode"
    if port in held:
        values = ", ".join(f"{value} in {mode}" for mode, value in sorted(held[port].items()))
        return "mode", f"case analysis {values}"
    if direction == "output":
        value, detail = netlist.constant_source(port)
        if value is not None:
            return "constant", f"constant {value}: {detail}"
        return None, detail
    loads = netlist.real_loads(port)
    if not loads:
        return "unused", "no cell behind it"
    name, pin = loads[0]
    more = f" and {len(loads) - 1} more pins" if len(loads) > 1 else ""
    return None, f"loads {name}/{pin}{more}"


def label(path, suffix):
    name = os.path.basename(path)
    for ending in (suffix, ".gz"):
        name = name[:-len(ending)] if name.endswith(ending) else name
    return name


# Runs of adjacent bits with the same entries, as BUS[MSB:LSB]
def bus_groups(rows):
    groups = []
    for port, *entries in rows:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        last = groups[-1] if groups else None
        if last and bit is not None and last[0] == base and last[3] == entries and last[2] == bit + 1:
            last[2] = bit
        else:
            groups.append([base, bit, bit, entries])
    names = []
    for base, first, last, entries in groups:
        name = base if first is None else f"{base}[{first}]" if first == last else f"{base}[{first}:{last}]"
        names.append([name] + entries)
    return names


def run(arguments):
    views = {label(path, ".lib").rsplit("_", 1)[-1]: view_arcs(path, arguments.top)
             for path in arguments.views}
    tables = {label(path, "_ports.tsv"): read_table(path) for path in arguments.tables}
    netlist = Netlist(arguments.netlist, arguments.top, cell_directions(arguments.cells))
    clocks, held = read_constraints(arguments.sdc)

    # Every source must name the same ports
    faults = []
    ports = netlist.ports
    for name, source in list(views.items()) + list(tables.items()):
        missing = sorted(set(ports) - set(source))
        extra = sorted(set(source) - set(ports))
        wrong = sorted(port for port in set(ports) & set(source) if source[port][0] != ports[port])
        for kind, found in (("lacks", missing), ("adds", extra), ("has the wrong direction of", wrong)):
            if found:
                faults.append(f"{name} {kind} {len(found)} ports of the netlist, first {found[0]}")
    if faults:
        raise Failure("; ".join(faults))

    rows = []
    for port in sorted(ports, key=lambda name: (re.sub(r"\[\d+\]$", "", name),
                                                -int((re.findall(r"\[(\d+)\]$", name) or ["0"])[0]))):
        no_arc = [name for name, view in views.items() if not view[port][1]]
        no_check = [name for name, table in tables.items() if not table[port][1]]
        if not no_arc and not no_check:
            continue
        missing = "both" if no_arc and no_check else "arc" if no_arc else "check"
        cause, detail = cause_of(port, ports[port], netlist, clocks, held)
        rows.append((port, ports[port], missing, " ".join(no_arc) or "-", " ".join(no_check) or "-",
                     cause or "NONE", detail))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write("port\tdirection\tmissing\tno_arc\tno_check\tcause\tdetail\tchip\n")
        for row in rows:
            out.write("\t".join(row) + "\t" + CHIP.get(row[5], "-") + "\n")

    print(f"{'ports':<24} {'direction':<9} {'missing':<7} {'cause':<8} chip")
    for name, direction, missing, cause in bus_groups([row[:3] + row[5:6] for row in rows]):
        print(f"{name:<24} {direction:<9} {missing:<7} {cause:<8} {CHIP.get(cause, '-')}")
    for port, direction, _, no_arc, no_check, cause, detail in rows:
        if cause == "NONE":
            lacks = [f"an arc in {no_arc}"] if no_arc != "-" else []
            lacks += [f"a check in {no_check}"] if no_check != "-" else []
            print(f"port coverage: {port} ({direction}) without {' and '.join(lacks)} has no cause, {detail}")

    no_arc = sum(1 for row in rows if row[3] != "-")
    no_check = sum(1 for row in rows if row[4] != "-")
    unexplained = sum(1 for row in rows if row[5] == "NONE")
    verdict = "FAIL" if unexplained else "pass"
    print(f"port coverage: {len(ports)} ports, {no_arc} without an arc, {no_check} without a check, "
          f"{unexplained} without a cause: {verdict}")
    return 1 if unexplained else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except Failure as failure:
        print(f"port coverage: {failure}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
