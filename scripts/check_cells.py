#!/usr/bin/env python3
"""Count banned instances and the SLVT share of cells in a Verilog netlist or a DEF, spare cells apart."""

import argparse
import gzip
import json
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.35
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\w+)_ASAP7_75t_\w+$")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SPARE = re.compile(r"^spare_")
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=\#])
  """, re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def verilog_tokens(text):
    position = 0
    tokens = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: unexpected text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, position))
        position = match.end()
    return tokens


def parse_verilog(text):
    """Return ({module: Counter((cell type, is spare))}, [module order])."""
    tokens = verilog_tokens(text)
    modules = {}
    order = []
    index = 0

    def line_of(position):
        return text.count("\n", 0, position) + 1

    while index < len(tokens):
        kind, value, position = tokens[index]
        if value != "module":
            raise ParseError(f"line {line_of(position)}: expected module, found {value!r}")
        module = tokens[index + 1][1]
        instances = Counter()
        modules[module] = instances
        order.append(module)
        statement = []
        index += 2
        while True:
            if index >= len(tokens):
                raise ParseError(f"module {module} has no endmodule")
            kind, value, position = tokens[index]
            index += 1
            if value == "endmodule" and not statement:
                break
            if value != ";":
                statement.append((kind, value, position))
                continue
            if not statement:
                continue
            head = statement[0][1]
            if head in DECLARATIONS or head == "assign" or head in ("(", "#"):
                pass
            elif statement[0][0] == "name":
                cursor = 1
                if cursor < len(statement) and statement[cursor][1] == "#":
                    depth = 0
                    cursor += 1
                    while cursor < len(statement):
                        if statement[cursor][1] == "(":
                            depth += 1
                        elif statement[cursor][1] == ")":
                            depth -= 1
                            if depth == 0:
                                cursor += 1
                                break
                        cursor += 1
                if (cursor + 1 >= len(statement) or statement[cursor][0] != "name"
                        or statement[cursor + 1][1] not in ("(", "[")
                        or statement[-1][1] != ")"):
                    raise ParseError(f"line {line_of(statement[0][2])}: cannot read statement starting {head!r}")
                instances[(head, bool(SPARE.match(statement[cursor][1])))] += 1
            else:
                raise ParseError(f"line {line_of(statement[0][2])}: cannot read statement starting {head!r}")
            statement = []
    if not modules:
        raise ParseError("no module found")
    return modules, order


def flatten(modules, order, top):
    if top is None:
        used = {cell for counts in modules.values() for cell, _ in counts if cell in modules}
        tops = [module for module in order if module not in used]
        if len(tops) != 1:
            raise ParseError(f"cannot tell the top module among {tops}")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"top module {top} not found")
    totals = Counter()

    def visit(module, multiplier, path):
        if module in path:
            raise ParseError(f"module {module} instantiates itself")
        for (cell, spare), count in modules[module].items():
            if cell in modules:
                visit(cell, multiplier * count, path | {module})
            else:
                totals[(cell, spare)] += multiplier * count

    visit(top, 1, frozenset())
    return totals


def parse_def(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not match:
        raise ParseError("no COMPONENTS section")
    declared = int(match.group(1))
    totals = Counter()
    found = 0
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"cannot read component entry {' '.join(words[:4])!r}")
        totals[(words[2], bool(SPARE.match(words[1])))] += 1
        found += 1
    if found != declared:
        raise ParseError(f"COMPONENTS declares {declared} entries, {found} read")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--approved", type=Path, default=Path("build/lib/approved.txt"))
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="gives the macro names")
    parser.add_argument("--macro", action="append", default=[], help="a macro cell, in place of design.json")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--list", type=int, default=20, help="banned cell types to print")
    arguments = parser.parse_args()

    approved = {line.strip() for line in read_text(arguments.approved).splitlines() if line.strip()}
    if not approved:
        raise ParseError(f"{arguments.approved} is empty")
    macros = set(arguments.macro)
    if not macros:
        macros = set(json.loads(arguments.design.read_text())["macros"] or [])

    text = read_text(arguments.layout)
    suffixes = arguments.layout.suffixes
    if ".def" in suffixes:
        totals = parse_def(text)
    elif ".v" in suffixes or ".vg" in suffixes:
        modules, order = parse_verilog(text)
        totals = flatten(modules, order, arguments.top)
    else:
        raise ParseError(f"{arguments.layout}: neither .v nor .def")
    if not totals:
        raise ParseError(f"{arguments.layout}: no instance found")

    banned = Counter()
    cells = 0
    spares = 0
    slvt = 0
    macro_count = 0
    physical = 0
    for (cell, spare), count in totals.items():
        if cell in macros:
            macro_count += count
            continue
        if PHYSICAL.match(cell):
            physical += count
            if cell not in approved:
                banned[cell] += count
            continue
        if spare:
            spares += count
        else:
            cells += count
        if SLVT.search(cell):
            slvt += count
        if cell not in approved:
            banned[cell] += count

    share = slvt / (cells + spares) if cells + spares else 0.0
    print(f"checked {arguments.layout}: {cells} cells, {spares} spare cells, {macro_count} macros, {physical} physical cells")
    print(f"banned instances: {sum(banned.values())}")
    for cell, count in banned.most_common(arguments.list):
        print(f"  {count:7d}  {cell}")
    if len(banned) > arguments.list:
        print(f"  ... and {len(banned) - arguments.list} more cell types")
    print(f"SLVT share: {100 * share:.1f}% ({slvt} of {cells + spares} cells with the spares, limit {100 * SLVT_LIMIT:.0f}%)")

    failed = []
    if banned:
        failed.append("banned instances")
    if share > SLVT_LIMIT:
        failed.append("SLVT share over the limit")
    if failed:
        print("CELL CHECK FAIL: " + ", ".join(failed))
        return 1
    print("CELL CHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, KeyError, ValueError) as error:
        print(f"check_cells: {error}", file=sys.stderr)
        print("CELL CHECK FAIL: input could not be read")
        sys.exit(2)
