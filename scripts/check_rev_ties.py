#!/usr/bin/env python3
"""Check the tie cells that set the revision field of the ID register in a flat netlist."""

import argparse
import os
import re
import sys
from collections import defaultdict

BITS = 8
TIE_CELLS = {"high": ("TIEHIx1_ASAP7_75t_R", "H"), "low": ("TIELOx1_ASAP7_75t_R", "L")}
READ_CELL = "AND2x2_ASAP7_75t_R"
READ_PIN = "B"
OUTPUT_PINS = {"Y", "H", "L", "Q", "QN", "CON", "SN", "GCLK", "rd_out"}
TIE_SCOPE = re.compile(r"(?:^|[./])u_rev_tie[./]")
TIE_NAME = re.compile(r"(?:^|[./])u_rev_tie[./]g_bit\[(\d+)\][./]u_(high|low|read)$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.S | re.X)


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, text):
        self.text = text
        self.items = self.scan()
        self.current = next(self.items)

    def scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.current = (kind, match.group(), match.start())
                self.fail(f"unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, match.start()
        yield "end", "", len(self.text)

    def fail(self, message):
        line = self.text.count("\n", 0, self.current[2]) + 1
        raise ParseError(f"line {line}: {message}")

    def peek(self):
        return self.current[1] if self.current[0] != "end" else None

    def take(self, kind=None, value=None):
        token = self.current
        if token[0] == "end":
            self.fail("unexpected end of file")
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.current = next(self.items)
        return token[1]

    def at(self, value):
        return self.current[0] in ("symbol", "name") and self.current[1] == value


def constant_width(text):
    if "'" not in text:
        return 1
    size = text.split("'")[0].strip()
    return int(size) if size else 1


class Netlist:
    """Ports, vector widths, assigns and instances of one flat module."""

    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = {}

    def bits(self, piece):
        kind, name, select = piece
        if kind == "const":
            return [f"{name}#{index}" for index in range(select)]
        if select is None and name in self.ranges:
            select = self.ranges[name]
        if select is None:
            return [name]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expand(self, pieces):
        return [bit for piece in pieces for bit in self.bits(piece)]


def parse_range(tokens):
    tokens.take("symbol", "[")
    high = int(tokens.take("number"))
    low = high
    if tokens.at(":"):
        tokens.take("symbol", ":")
        low = int(tokens.take("number"))
    tokens.take("symbol", "]")
    return high, low


def parse_expression(tokens):
    """Pieces (kind, name, select) of a net expression, most significant first."""
    if tokens.at("{"):
        tokens.take("symbol", "{")
        if tokens.current[0] == "number" and not tokens.at("}"):
            count = tokens.take("number")
            if tokens.at("{"):
                inner = parse_expression(tokens)
                tokens.take("symbol", "}")
                return inner * int(count)
            pieces = [("const", "c", constant_width(count))]
        else:
            pieces = parse_expression(tokens)
        while tokens.at(","):
            tokens.take("symbol", ",")
            pieces += parse_expression(tokens)
        tokens.take("symbol", "}")
        return pieces
    if tokens.current[0] == "number":
        return [("const", "c", constant_width(tokens.take("number")))]
    name = tokens.take("name")
    select = None
    if tokens.at("["):
        select = parse_range(tokens)
    return [("net", name, select)]


def parse_names(tokens):
    names = [tokens.take("name")]
    while tokens.at(","):
        tokens.take("symbol", ",")
        names.append(tokens.take("name"))
    tokens.take("symbol", ";")
    return names


def skip_group(tokens):
    depth = 0
    while True:
        value = tokens.take()
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}") from None
    tokens = Tokens(text)
    netlist = Netlist()
    raw = {}

    tokens.take("name", "module")
    netlist.module = tokens.take("name")
    if tokens.at("("):
        skip_group(tokens)
    tokens.take("symbol", ";")

    while not tokens.at("endmodule"):
        keyword = tokens.take("name")
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            select = parse_range(tokens) if tokens.at("[") else None
            for name in parse_names(tokens):
                if select:
                    netlist.ranges[name] = select
                if keyword in ("input", "output", "inout"):
                    netlist.ports[name] = keyword
        elif keyword == "assign":
            left = parse_expression(tokens)
            tokens.take("symbol", "=")
            right = parse_expression(tokens)
            tokens.take("symbol", ";")
            netlist.assigns.append((left, right))
        elif keyword in ("module", "reg", "always", "initial", "function", "task", "generate"):
            tokens.fail(f"'{keyword}' has no place in a flat gate netlist")
        else:
            if tokens.at("#"):
                tokens.take("symbol", "#")
                skip_group(tokens)
            name = tokens.take("name")
            if name in raw:
                tokens.fail(f"instance {name} appears twice")
            pins = {}
            tokens.take("symbol", "(")
            while not tokens.at(")"):
                tokens.take("symbol", ".")
                pin = tokens.take("name")
                tokens.take("symbol", "(")
                pins[pin] = [] if tokens.at(")") else parse_expression(tokens)
                tokens.take("symbol", ")")
                if not tokens.at(")"):
                    tokens.take("symbol", ",")
            tokens.take("symbol", ")")
            tokens.take("symbol", ";")
            raw[name] = (keyword, pins)
    tokens.take("name", "endmodule")
    if tokens.peek() is not None:
        tokens.fail("text after endmodule, the netlist must hold one flat module")

    for name, (cell, pins) in raw.items():
        netlist.instances[name] = (cell, {pin: netlist.expand(pieces) for pin, pieces in pins.items()})
    netlist.assigns = [(netlist.expand(left), netlist.expand(right)) for left, right in netlist.assigns]
    for left, right in netlist.assigns:
        if len(left) != len(right):
            raise ParseError(f"assign of {len(right)} bits to {len(left)} bits at {left[0]}")
    return netlist


class Connectivity:
    """Every pin and port on each net, with nets joined through assigns."""

    def __init__(self, netlist):
        self.parent = {}
        for left, right in netlist.assigns:
            for a, b in zip(left, right):
                roots = self.find(a), self.find(b)
                if "#" not in b and roots[0] != roots[1]:
                    self.parent[roots[0]] = roots[1]
        self.pins = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    self.pins[self.find(net)].append((name, cell, label, pin in OUTPUT_PINS))
        for name, direction in netlist.ports.items():
            for net in netlist.bits(("net", name, None)):
                self.pins[self.find(net)].append((None, "port", net, direction == "input"))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def on(self, net):
        return self.pins.get(self.find(net), [])


def single_net(pins, pin):
    nets = pins.get(pin) or []
    return nets[0] if len(nets) == 1 and "#" not in nets[0] else None


def describe(item):
    name, cell, pin, _ = item
    return f"port {pin}" if name is None else f"{name}/{pin} ({cell})"


def check(netlist, revision):
    findings = []
    passed = []
    rows = []
    found = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        match = TIE_NAME.search(name)
        if match:
            found[(int(match.group(1)), match.group(2))].append(name)
        elif TIE_SCOPE.search(name):
            findings.append(f"{name} ({cell}) is in the revision ties but is none of their cells")
    for bit, role in sorted(found):
        if bit >= BITS:
            findings.append(f"bit {bit}: {found[(bit, role)][0]} is outside the {BITS} revision bits")
        elif len(found[(bit, role)]) > 1:
            findings.append(f"bit {bit}: {len(found[(bit, role)])} {role} cells ({', '.join(found[(bit, role)])})")
    links = Connectivity(netlist)

    for bit in range(BITS):
        problems = []
        expected = "high" if (revision >> bit) & 1 else "low"
        ties = {}
        for role, (master, output) in TIE_CELLS.items():
            names = found.get((bit, role), [])
            if not names:
                problems.append(f"no {role} tie cell (u_{role})")
                continue
            name = names[0]
            cell, pins = netlist.instances[name]
            if cell != master:
                problems.append(f"{name} is {cell}, not {master}")
                continue
            net = single_net(pins, output)
            if net is None:
                problems.append(f"{name} has no output net on {output}")
                continue
            drivers = [item for item in links.on(net) if item[3] and item[0] != name]
            if drivers:
                problems.append(f"{name} output net {net} is also driven by {describe(drivers[0])}")
            ties[role] = (name, net)

        read = found.get((bit, "read"), [])
        read_name = read[0] if read else None
        read_net = None
        if read_name is None:
            problems.append("no read gate (u_read)")
        else:
            cell, pins = netlist.instances[read_name]
            if cell != READ_CELL:
                problems.append(f"{read_name} is {cell}, not {READ_CELL}")
            if single_net(pins, "A") is None:
                problems.append(f"{read_name} has no read select on A")
            read_input = single_net(pins, READ_PIN)
            if read_input is None:
                problems.append(f"{read_name} has nothing on {READ_PIN}")
            elif all(links.find(net) != links.find(read_input) for _, net in ties.values()):
                problems.append(f"{read_name}/{READ_PIN} is on {read_input}, which no tie of this bit drives")
            read_net = single_net(pins, "Y")
            if read_net is None:
                problems.append(f"{read_name} has no output net on Y")

        # loads of both tie nets together
        loads = []
        for role, (name, net) in ties.items():
            for item in links.on(net):
                if item[0] != name and not item[3]:
                    loads.append((role, item))
        in_use = None
        if ties and len(loads) != 1:
            listed = ", ".join(f"{describe(item)} on the {role} tie" for role, item in loads) or "none"
            problems.append(f"{len(loads)} loads on the tie nets, exactly one expected: {listed}")
        for role, item in loads:
            if (item[0], item[2]) == (read_name, READ_PIN):
                in_use = role
            elif len(loads) == 1:
                problems.append(f"the tie load is {describe(item)}, not {read_name}/{READ_PIN}")
        if in_use and in_use != expected:
            problems.append(f"{READ_PIN} of the read gate is on the {in_use} tie, revision {revision} "
                            f"needs the {expected} tie (bit value {(revision >> bit) & 1})")
        for role, (name, net) in ties.items():
            if in_use and role != in_use and any(item[0] != name and not item[3] for item in links.on(net)):
                problems.append(f"the unused {role} tie {name} has a load on {net}")

        if read_net is not None:
            output_loads = [item for item in links.on(read_net) if item[0] != read_name and not item[3]]
            if not output_loads:
                problems.append(f"{read_name} output {read_net} has no load")
        else:
            output_loads = []

        if problems:
            findings += [f"bit {bit}: {problem}" for problem in problems]
            continue
        value = 1 if in_use == "high" else 0
        passed.append(f"bit {bit}: {value}, {read_name}/{READ_PIN} on {ties[in_use][0]}, "
                      f"{ties['low' if in_use == 'high' else 'high'][0]} unloaded, "
                      f"output {read_net} drives {len(output_loads)} input{'s' if len(output_loads) > 1 else ''}")
        rows.append((bit, ties["high"][0], ties["low"][0], in_use, read_name, READ_PIN))
    return findings, passed, rows


def rtl_revision(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}") from None
    match = re.search(r"\bparameter\s+REVISION\s*=\s*(\d+)", text)
    if not match:
        raise ParseError(f"no REVISION parameter in {path}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist, synthesized or final")
    parser.add_argument("--revision", type=int, help="expected revision, else the REVISION parameter of --rtl")
    parser.add_argument("--rtl", default="rtl/yucca_bf.v", help="top-level RTL that holds the REVISION parameter")
    parser.add_argument("--table", help="tab-separated table of the ties to write on a pass")
    args = parser.parse_args()

    try:
        revision = args.revision if args.revision is not None else rtl_revision(args.rtl)
        if not 0 <= revision < 1 << BITS:
            raise ParseError(f"revision {revision} does not fit in {BITS} bits")
        netlist = read_netlist(args.netlist)
        findings, passed, rows = check(netlist, revision)
    except ParseError as error:
        print(f"{args.netlist}: {error}")
        print("REVISION TIE CHECK FAIL")
        return 1
    except Exception as error:
        print(f"{args.netlist}: {type(error).__name__}: {error}")
        print("REVISION TIE CHECK FAIL")
        return 1

    print(f"{args.netlist}: module {netlist.module}, {len(netlist.instances)} instances, revision {revision}")
    for line in passed:
        print(line)
    if findings:
        for line in findings:
            print(line)
        if args.table:
            try:
                os.remove(args.table)
            except FileNotFoundError:
                pass
        print("REVISION TIE CHECK FAIL")
        return 1
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("bit\ttie_high\ttie_low\tin_use\tread_gate\tread_pin\n")
            for row in rows:
                handle.write("\t".join(str(value) for value in row) + "\n")
    print("REVISION TIE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
