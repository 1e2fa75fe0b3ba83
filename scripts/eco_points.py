#!/usr/bin/env python3
"""Compare the next-state functions of two flat gate netlists register by register.

Every sequential cell and macro is cut: its outputs are free inputs named INSTANCE/PIN, and its
data inputs are compare points, as are the output ports. The two netlists are simulated on the
same random and biased vectors, and every compare point whose values differ, and every register
that only one netlist has, is listed. Points that agree are only likely to be equal: a proof of
equivalence is a separate step.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

# inputs of sequential cells that carry data in functional mode; scan and clock pins are not compared
DATA_PINS = {"D", "ENA", "CE", "WEN", "ADDRESS", "WD", "WM", "WRITE", "ADDR", "A", "DIN", "DATA", "BE", "CLKEN"}
SKIP_PINS = {"CLK", "SI", "SE", "clk"}


def read_liberty(paths):
    """Output functions of combinational cells, and the set of sequential cells."""
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable|memory)\s*\(", body):
                sequential.add(name)
                continue
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            functions[name] = outputs
    return functions, sequential


def compile_function(expression):
    """A Liberty boolean expression as Python code over a pin dictionary v and an all-ones mask."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        text = parse_xor()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {parse_xor()})"
        return text

    def parse_xor():
        text = parse_and()
        while peek() == "^":
            take()
            text = f"({text} ^ {parse_and()})"
        return text

    def parse_and():
        text = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {parse_unary()})"
        return text

    def parse_unary():
        if peek() == "!":
            take()
            return f"(mask ^ {parse_unary()})"
        token = take()
        if token == "(":
            text = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced {expression!r}")
        elif token == "0":
            text = "0"
        elif token == "1":
            text = "mask"
        else:
            text = f"v[{token!r}]"
        while peek() == "'":
            take()
            text = f"(mask ^ {text})"
        return text

    code = parse_or()
    if position != len(tokens):
        raise ValueError(f"unread tokens in {expression!r}")
    return compile(code, expression, "eval")


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
        if not module:
            raise SystemExit(f"eco_points: no module {top} in {path}")
        body = module.group(1)
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]*);", body, re.M):
            for name in names.split(","):
                name = strip(name)
                bits = [name]
                if width:
                    high, low = (int(x) for x in width.strip("[]").split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.assigns = []
        for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
            self.assigns.append((strip(left), strip(right)))
        self.cells = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
        for kind, name, connections in statement.findall(body):
            if kind in ("input", "output", "wire", "assign", "module", "reg", "supply0", "supply1"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", connections, re.S):
                if net.startswith("{"):
                    bits = [strip(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = strip(net)
            self.cells[strip(name)] = [kind, pins]

    def apply_edits(self, path):
        """Edits in the layout ECO's own format: cell, tap, pin and remove lines (Tcl lists)."""
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = tcl_words(line)
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell":
                name, master, pairs = words[1], words[2], words[3:]
                self.cells[name] = [master, dict(zip(pairs[0::2], pairs[1::2]))]
            elif words[0] == "pin":
                self.cells[words[1]][1][words[2]] = words[3]
            elif words[0] == "tap":
                old, new = words[1], words[2]
                for kind, pins in self.cells.values():
                    for pin, net in pins.items():
                        if net == old and not is_output(kind, pin):
                            pins[pin] = new
                self.outputs_renamed = getattr(self, "outputs_renamed", {})
            else:
                raise SystemExit(f"eco_points: {path}:{number}: unknown edit {words[0]}")


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(kind, pin):
    if kind.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def tcl_words(line):
    words, index = [], 0
    line = line.strip()
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == "{":
            end = line.index("}", index)
            words.append(line[index + 1:end])
            index = end + 1
        else:
            match = re.match(r"\S+", line[index:])
            words.append(match.group(0))
            index += len(match.group(0))
    return words


def simulate(netlist, functions, sequential, leaf_values, mask, constants):
    """Values of every compare point."""
    drivers = {}
    for name, (kind, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if is_output(kind, pin):
                drivers[net] = (name, pin)
    aliases = {}
    for left, right in netlist.assigns:
        aliases[left] = right
    values = {}

    def leaf(key):
        if key not in leaf_values:
            leaf_values[key] = random_word(mask)
        return leaf_values[key]

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1", "1"):
                values[current] = mask
                stack.pop()
                continue
            if current in constants:
                values[current] = mask if constants[current] else 0
                stack.pop()
                continue
            if current in aliases:
                target = aliases[current]
                if target in values:
                    values[current] = values[target]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            if current not in drivers:
                values[current] = leaf(current)
                stack.pop()
                continue
            name, pin = drivers[current]
            kind, pins = netlist.cells[name]
            if kind in sequential or kind.startswith("fakeram") or kind not in functions:
                if kind not in sequential and not kind.startswith("fakeram") and kind not in functions:
                    raise SystemExit(f"eco_points: no Liberty function for {kind} ({name})")
                values[current] = leaf(f"{name}/{pin}")
                stack.pop()
                continue
            needed = [pins[p] for p in pins if not is_output(kind, p) and pins[p] not in values]
            if needed:
                stack.extend(needed)
                continue
            inputs = {p: values[n] for p, n in pins.items() if not is_output(kind, p)}
            code = functions[kind][pin]
            values[current] = eval(code, {"v": inputs, "mask": mask}) & mask
            stack.pop()
        return values[net]

    points = {}
    for name, (kind, pins) in netlist.cells.items():
        if kind in sequential or kind.startswith("fakeram"):
            for pin, net in pins.items():
                if is_output(kind, pin) or pin in SKIP_PINS:
                    continue
                points[f"{name}/{pin}"] = value(net)
    for port in netlist.outputs:
        points[port] = value(port)
    return points


def random_word(mask):
    return random.getrandbits(mask.bit_length()) & mask


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="netlist whose functions are wanted")
    parser.add_argument("netlist", help="netlist that is compared with it")
    parser.add_argument("--edits", help="edits applied to the compared netlist first")
    parser.add_argument("--liberty", required=True, help="the table of Liberty files (build/lib/liberty.tsv)")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--top", default="yucca_bf")
    parser.add_argument("--constant", action="append", default=["scan_en=0"])
    parser.add_argument("--ignore", action="append", default=["scan_out"], help="output ports left out")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--width", type=int, default=1 << 16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-none", action="store_true", help="fail when any point differs")
    arguments = parser.parse_args()

    paths = [row.split("\t")[3] for row in Path(arguments.liberty).read_text().splitlines() if row.startswith("SS\t")]
    if not paths:
        raise SystemExit(f"eco_points: no SS library in {arguments.liberty}")
    raw, sequential = read_liberty(paths + arguments.macro_liberty)
    functions = {cell: {pin: compile_function(text) for pin, text in outputs.items()} for cell, outputs in raw.items()}

    reference = Netlist(arguments.reference, arguments.top)
    netlist = Netlist(arguments.netlist, arguments.top)
    if arguments.edits:
        netlist.apply_edits(arguments.edits)
    constants = {name: int(value) for name, value in (item.split("=") for item in arguments.constant)}
    ignored = tuple(arguments.ignore)

    def registers(design):
        return {name for name, (kind, _) in design.cells.items() if kind in sequential or kind.startswith("fakeram")}

    only_reference = sorted(registers(reference) - registers(netlist))
    only_netlist = sorted(registers(netlist) - registers(reference))

    random.seed(arguments.seed)
    mask = (1 << arguments.width) - 1
    differing = {}
    compared = 0
    for round_number in range(arguments.rounds):
        leaf_values = {}
        if round_number % 2:
            # biased rounds reach long decodes and rare states
            for name in list(reference.inputs) + [f"{cell}/{pin}" for cell, (kind, pins) in reference.cells.items()
                                                  if kind in sequential or kind.startswith("fakeram")
                                                  for pin in pins if is_output(kind, pin)]:
                level = random.choice([0, mask])
                flips = random.getrandbits(arguments.width) & random.getrandbits(arguments.width) & random.getrandbits(arguments.width)
                leaf_values[name] = level ^ flips
        first = simulate(reference, functions, sequential, leaf_values, mask, constants)
        second = simulate(netlist, functions, sequential, leaf_values, mask, constants)
        for point, value in first.items():
            if point.startswith(ignored):
                continue
            register = point.rsplit("/", 1)[0]
            if point not in second:
                continue
            compared += 1
            if second[point] != value:
                differing.setdefault(point, 0)
                differing[point] += bin(second[point] ^ value).count("1")

    common_points = len([p for p in first if not p.startswith(ignored)])
    lines = [f"compared {common_points} points over {arguments.rounds} rounds of {arguments.width} vectors"]
    lines.append(f"registers only in {arguments.reference}: {len(only_reference)}")
    lines += [f"  {name}" for name in only_reference]
    lines.append(f"registers only in {arguments.netlist}: {len(only_netlist)}")
    lines += [f"  {name}" for name in only_netlist]
    lines.append(f"points that differ: {len(differing)}")
    lines += [f"  {point}\t{count}" for point, count in sorted(differing.items())]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    if arguments.expect_none and (differing or only_reference or only_netlist):
        print("ECO POINTS FAIL")
        return 1
    print("ECO POINTS DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
