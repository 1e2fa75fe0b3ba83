#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their table."""

import argparse
import gzip
import re
import sys
from collections import defaultdict


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def group_body(text, start):
    """The text between the brace at start and the brace that closes it."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces in Liberty")


def read_cells(paths, wanted):
    """Pin directions, pin functions and the flip-flop state of each wanted cell."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "state": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                pin_body = re.sub(r"\b(timing|internal_power)\s*\(\s*\)\s*\{", "{", pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["pins"][pin.group(1)] = (direction.group(1) if direction else None,
                                              function.group(1) if function else None)
            state = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if state:
                state_body = group_body(body, state.end() - 1)
                next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", state_body)
                cell["state"] = (state.group(1), state.group(2), next_state.group(1) if next_state else None)
            cells[name] = cell
    missing = sorted(wanted - set(cells))
    if missing:
        raise ValueError(f"no Liberty cell for {missing[:3]}")
    return cells


def evaluate(expression, values):
    """Value of a Liberty function for the given pin values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            if take() == "^":
                value = value != both()
            else:
                value = both() or value
        return value

    return either()


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports, instances with their cell and pin nets, of a flat Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[unescape(left)] = unescape(right)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    return ports, aliases, instances


class Design:
    def __init__(self, ports, aliases, instances, cells):
        self.instances = instances
        self.cells = cells
        self.loads = defaultdict(list)
        self.driver = {}
        self.stages = {}
        self.flops = {}
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = (None, name)
            else:
                self.loads[aliases.get(name, name)].append((None, name))
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                direction = cells[cell]["pins"].get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def single_stage(self, cell):
        """Input, output and inversion of a cell with one input and one output, else None."""
        if cell not in self.stages:
            self.stages[cell] = self.find_stage(cell)
        return self.stages[cell]

    def find_stage(self, cell):
        pins = self.cells[cell]["pins"]
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or not outputs[0][1] or self.cells[cell]["state"]:
            return None
        output, function = outputs[0]
        low, high = (evaluate(function, {inputs[0]: value}) for value in (False, True))
        if low == high:
            return None
        return inputs[0], output, low

    def scan_outputs(self, cell):
        """Each output of a scan flip-flop with whether it gives the scan input inverted."""
        if cell not in self.flops:
            self.flops[cell] = self.find_scan_outputs(cell)
        return self.flops[cell]

    def find_scan_outputs(self, cell):
        state = self.cells[cell]["state"]
        pins = self.cells[cell]["pins"]
        if not state or state[2] is None or "SI" not in pins:
            return {}
        stored, complement, next_state = state
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        kept = {}
        for scan_in in (False, True):
            results = set()
            for data in (False, True):
                values = {pin: data for pin in inputs}
                values.update({"SE": True, "SI": scan_in})
                results.add(evaluate(next_state, values))
            if len(results) != 1:
                raise ValueError(f"{cell} does not take SI alone with SE at 1")
            kept[scan_in] = results.pop()
        if kept[False] == kept[True]:
            raise ValueError(f"{cell} ignores SI with SE at 1")
        outputs = {}
        for pin, (direction, function) in pins.items():
            if direction != "output" or not function:
                continue
            low = evaluate(function, {stored: kept[False], complement: not kept[False]})
            high = evaluate(function, {stored: kept[True], complement: not kept[True]})
            if low != high:
                outputs[pin] = low
        return outputs

    def reach(self, net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        for _ in range(10000):
            if not pending:
                return found
            current, inversions = pending.pop()
            for owner, pin in self.loads.get(current, []):
                if owner is None:
                    found.append(("port", pin, inversions))
                    continue
                cell = self.instances[owner][0]
                if pin == "SI" and self.scan_outputs(cell):
                    found.append(("flop", owner, inversions))
                    continue
                stage = self.single_stage(cell)
                if stage and pin == stage[0]:
                    following = self.instances[owner][1].get(stage[1])
                    if following:
                        pending.append((following, inversions + (1 if stage[2] else 0)))
        raise ValueError(f"no end to the buffers behind {net}")

    def clock_of(self, name):
        """The clock port that reaches a flip-flop, back through buffers and clock gates."""
        net = self.instances[name][1].get("CLK")
        for _ in range(200):
            owner, pin = self.driver.get(net, (None, None))
            if owner is None:
                return pin
            cell, pins = self.instances[owner]
            stage = self.single_stage(cell)
            net = pins.get("CLK") or (pins.get(stage[0]) if stage else None)
        return None


def trace(design, chain):
    start = f"scan_in[{chain}]"
    members, inversions, clocks = [], 0, set()
    reached = design.reach(start)
    while True:
        flops = [item for item in reached if item[0] == "flop"]
        ports = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
        if len(flops) > 1 or (flops and ports) or (not flops and len(ports) != 1):
            raise ValueError(f"chain {chain} forks or stops after {len(members)} flip-flops: {reached[:3]}")
        if ports:
            _, end, extra = ports[0]
            return members, clocks, end, inversions + extra
        _, flop, extra = flops[0]
        if flop in members:
            raise ValueError(f"chain {chain} loops at {flop}")
        members.append(flop)
        inversions += extra
        clocks.add(design.clock_of(flop))
        cell, pins = design.instances[flop]
        reached = []
        for output, inverting in design.scan_outputs(cell).items():
            if output in pins:
                reached += [(kind, target, count + (1 if inverting else 0))
                            for kind, target, count in design.reach(pins[output])]


def read_stitched(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[int(row["chain"])] = {key: value.replace("\\", "") for key, value in row.items()}
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist with stitched chains")
    parser.add_argument("--liberty", required=True, help="liberty.tsv of the approved cell list")
    parser.add_argument("--corner", default="SS", help="corner of liberty.tsv whose cells are read")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty of the macros")
    parser.add_argument("--stitched", help="scan_chains.tsv of the stitching, which the traced chains must match")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    try:
        ports, aliases, instances = read_netlist(args.netlist)
        with open(args.liberty) as handle:
            libraries = [fields[3] for fields in (line.rstrip("\n").split("\t") for line in handle)
                         if fields[0] == args.corner]
        cells = read_cells(libraries + args.macro_liberty, {cell for cell, _ in instances.values()})
        design = Design(ports, aliases, instances, cells)
        chains = sorted(int(name[8:-1]) for name in ports if re.fullmatch(r"scan_in\[\d+\]", name))
        rows = []
        chained = set()
        for chain in chains:
            members, clocks, end, inversions = trace(design, chain)
            if len(clocks) != 1 or None in clocks:
                raise ValueError(f"chain {chain} is clocked by {sorted(map(str, clocks))}")
            chained.update(members)
            rows.append((chain, clocks.pop(), f"scan_in[{chain}]", end, members, inversions))
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"scan_table: {error}")

    problems = []
    scan_flops = {name for name, (cell, _) in instances.items() if design.scan_outputs(cell)}
    if scan_flops - chained:
        problems.append(f"{len(scan_flops - chained)} scan flip-flops on no chain, such as {sorted(scan_flops - chained)[0]}")
    if args.stitched:
        stitched = read_stitched(args.stitched)
        if sorted(stitched) != chains:
            problems.append(f"the stitching lists chains {sorted(stitched)}, the netlist has {chains}")
        for chain, clock, _, _, members, _ in rows:
            row = stitched.get(chain)
            if row and (int(row["length"]) != len(members) or row["clock"] != clock or
                        row["first"] != members[0] or row["last"] != members[-1]):
                problems.append(f"chain {chain} differs from the stitching: {len(members)} flip-flops on {clock},"
                                f" {members[0]} to {members[-1]}")
    for problem in problems:
        print(f"scan_table: {problem}", file=sys.stderr)
    if problems:
        return 1

    with open(args.out, "w") as handle:
        handle.write("chain\tclock\tscan_in\tscan_out\tlength\tinversions\tinverted\tflip_flops\n")
        for chain, clock, scan_in, scan_out, members, inversions in rows:
            handle.write(f"{chain}\t{clock}\t{scan_in}\t{scan_out}\t{len(members)}\t{inversions}\t"
                         f"{'yes' if inversions % 2 else 'no'}\t{' '.join(members)}\n")
    for chain, clock, scan_in, scan_out, members, inversions in rows:
        print(f"chain {chain}: {scan_in} to {scan_out} on {clock}, {len(members)} flip-flops,"
              f" {inversions} inversions, {'inverted' if inversions % 2 else 'not inverted'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
