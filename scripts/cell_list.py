#!/usr/bin/env python3
"""Build the approved cell list of yucca_bf from the installed ASAP7 Liberty."""

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CORNERS = ["SS", "TT", "FF"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "TIEHIGH", "TIELOW"}

RULES = [
    ("drive", "Drive below x1",
     "Every logic cell whose drive strength, read from the name, is below x1 ({suffixes})."),
    ("adder", "Adder and majority cells",
     "Full-adder, half-adder and majority cells (FA, HA, MAJ), and every other cell with an output "
     "that is the majority of three inputs or its complement, or a sum. A sum is the parity of three "
     "or more inputs, or the parity of two inputs on a cell that also has a carry output."),
    ("inputs", "More than four inputs",
     "Every cell with more than four input pins."),
    ("slvt_seq", "SLVT sequential cells",
     "Every SLVT flip-flop, latch and integrated clock gate."),
]

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|\b(direction|function|clock_gating_integrated_cell)\s*:\s*("[^"]*"|[^;\n]*);')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
DRIVE = re.compile(r"^(?P<stem>\w*?)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?P<tail>[A-Za-z]*)$")


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def parse_liberty(path):
    """Return {cell: {"pins": {pin: direction}, "functions": {pin: text}, "kind": set}}."""
    text = COMMENT.sub(" ", read_text(path))
    # timing tables make up most of a file and hold no group or pin attribute,
    # so only the lines that can matter go through the tokenizer
    wanted = [line for line in text.splitlines()
              if "{" in line or "}" in line or "direction" in line or "function" in line
              or "clock_gating_integrated_cell" in line]
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in TOKEN.finditer("\n".join(wanted)):
        group, argument, close, attribute, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "functions": {}, "kind": set()}
                cells[argument] = cell
            elif group in ("pin", "bus") and len(stack) == 3 and cell is not None:
                pin = argument
                cell["pins"].setdefault(pin, None)
            elif group in ("ff", "latch", "statetable") and len(stack) == 3 and cell is not None:
                cell["kind"].add(group)
        elif close:
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed == "cell" and len(stack) == 1:
                cell = None
            elif closed in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif cell is not None:
            value = value.strip().strip('"')
            if attribute == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["kind"].add("clock_gate")
            elif attribute == "direction" and pin is not None and len(stack) == 3:
                cell["pins"][pin] = value
            elif attribute == "function" and pin is not None and len(stack) == 3:
                cell["functions"][pin] = value
    if stack:
        raise LibertyError(f"{path}: file ends inside group {stack[-1]}")
    if not cells:
        raise LibertyError(f"{path}: no cell found")
    for name, cell in cells.items():
        if any(direction is None for direction in cell["pins"].values()):
            raise LibertyError(f"{path}: cell {name} has a pin without a direction")
    return cells


class Function:
    """Liberty boolean function, evaluated on a truth table."""

    TOKENS = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")

    def __init__(self, text):
        self.tokens = []
        for name, constant, symbol in self.TOKENS.findall(text):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", int(constant)))
            elif symbol.strip():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise LibertyError(f"cannot parse function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.position += 1
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == ("op", "^"):
            self.position += 1
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.position += 1
                node = ("and", node, self.parse_unary())
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                node = ("and", node, self.parse_unary())
            else:
                return node

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.position += 1
            return ("not", self.parse_unary())
        kind, value = self.peek()
        self.position += 1
        if kind == "name":
            node = ("name", value)
        elif kind == "const":
            node = ("const", value)
        elif (kind, value) == ("op", "("):
            node = self.parse_or()
            if self.peek() != ("op", ")"):
                raise LibertyError("unbalanced parenthesis in function")
            self.position += 1
        else:
            raise LibertyError(f"unexpected {value!r} in function")
        while self.peek() == ("op", "'"):
            self.position += 1
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))


def truth_table(function, inputs):
    rows = []
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        rows.append(function.evaluate(dict(zip(inputs, bits))))
    return rows


def is_parity(rows, inputs):
    parity = [sum(bits) % 2 for bits in itertools.product((0, 1), repeat=len(inputs))]
    return rows == parity or rows == [1 - value for value in parity]


def is_majority(rows, inputs):
    if len(inputs) != 3:
        return False
    majority = [int(sum(bits) >= 2) for bits in itertools.product((0, 1), repeat=3)]
    return rows == majority or rows == [1 - value for value in majority]


def drive_strength(base):
    match = DRIVE.match(base)
    if not match or not (match.group("whole") or match.group("fraction")):
        return None
    whole = int(match.group("whole") or 0)
    fraction = match.group("fraction")
    return whole + (int(fraction) / 10 ** len(fraction) if fraction else 0.0)


def classify(name, cell):
    """Return the keys of the rules that remove this cell."""
    match = CELL_NAME.match(name)
    if not match:
        raise LibertyError(f"cell name {name} does not follow the ASAP7 pattern")
    base = match.group("base")
    flavour = match.group("flavour")
    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "output")
    sequential = bool(cell["kind"] & {"ff", "latch", "statetable", "clock_gate"})
    matched = []

    drive = drive_strength(base)
    if drive is not None and drive < 1.0:
        matched.append("drive")

    adder = re.match(r"^(FA|HA|MAJ)", base) is not None
    if not sequential:
        parity_outputs = 0
        for pin in outputs:
            text = cell["functions"].get(pin)
            if not text:
                raise LibertyError(f"{name}: output {pin} has no function")
            function = Function(text)
            support = sorted(function.names())
            unknown = set(support) - set(inputs)
            if unknown:
                raise LibertyError(f"{name}: function of {pin} reads {sorted(unknown)}")
            rows = truth_table(function, support)
            if is_majority(rows, support):
                adder = True
            if len(support) >= 2 and is_parity(rows, support):
                parity_outputs += 1
                if len(support) >= 3:
                    adder = True
        if parity_outputs and len(outputs) > 1:
            adder = True
    if adder:
        matched.append("adder")

    if len(inputs) > 4:
        matched.append("inputs")

    if flavour == "SL" and cell["kind"] & {"ff", "latch", "clock_gate"}:
        matched.append("slvt_seq")
    return matched


def pick_file(directory, family, flavour, corner):
    pattern = f"asap7sc7p5t_{family}_{FLAVOURS[flavour]}_{corner}_nldm_*.lib*"
    found = sorted(directory.glob(pattern))
    if not found:
        raise LibertyError(f"no Liberty file {directory}/{pattern}")
    if len(found) == 1:
        return found[0]
    # two releases of one family can sit side by side (SIMPLE_RVT_FF), so take the
    # release that the slow corner of the same family uses, as the platform does
    slow = sorted(directory.glob(f"asap7sc7p5t_{family}_{FLAVOURS[flavour]}_SS_nldm_*.lib*"))
    release = re.search(r"_nldm_(\w+)\.lib", slow[0].name).group(1) if slow else None
    same = [path for path in found if f"_nldm_{release}.lib" in path.name]
    if len(same) != 1:
        raise LibertyError(f"cannot choose among {[path.name for path in found]}")
    return same[0]


def physical_cells(lef_directory, flavours):
    cells = {}
    for flavour in flavours:
        found = sorted(lef_directory.glob(f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
        if len(found) != 1:
            raise LibertyError(f"expected one cell LEF for flavour {flavour}, found {len(found)}")
        macro = None
        for line in found[0].read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro and len(words) >= 3 and words[1] == "CORE":
                if words[2] in PHYSICAL_CLASSES:
                    cells[macro] = words[2]
    if not cells:
        raise LibertyError(f"no filler, tap, tie or decap cell found in {lef_directory}")
    return cells


def cell_summary(names):
    """Group names by base cell, listing the flavours of each."""
    groups = {}
    for name in names:
        match = CELL_NAME.match(name)
        groups.setdefault(match.group("base"), []).append(match.group("flavour"))
    order = {flavour: index for index, flavour in enumerate(FLAVOURS)}
    parts = []
    for base in sorted(groups):
        flavours = sorted(groups[base], key=order.get)
        parts.append(base if len(flavours) == len(FLAVOURS) else f"{base} ({', '.join(flavours)})")
    return ", ".join(parts)


def write_document(path, flavours, files, library, removed_by_rule, removed, physical):
    lines = [
        "Approved cell list",
        "==================",
        "",
        "This file is generated by scripts/cell_list.py. Edit the script, not this file.",
        "",
        "yucca_bf is built from the ASAP7 7.5-track library in the flavours "
        + ", ".join(f"{FLAVOURS[flavour]} ({flavour})" for flavour in flavours)
        + ", at the SS, TT and FF corners. Product engineering has approved only part of it for volume "
        "production. The list is made from the installed Liberty at build time and only removes "
        "cells, so the kit's own decks and views still apply. Synthesis, repair, hold fixing and "
        "ECO take the removed cells as dont_use, and every checkpoint of the flow is checked "
        "against the approved list. Filler, tap, tie and decap cells are not logic and stay.",
        "",
        "Rules",
        "-----",
        "",
        "A cell is removed if any rule matches it, so a cell can appear under more than one rule. "
        "Counts are library cells, one per name and flavour. Names are given without the "
        "``_ASAP7_75t_`` suffix, and a flavour in parentheses limits an entry to those flavours.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 18 50 8",
        "",
        "   * - Rule",
        "     - Definition",
        "     - Cells",
    ]
    suffixes = sorted({DRIVE.match(CELL_NAME.match(name).group("base")).group("fraction")
                       for name in removed_by_rule["drive"]}, key=lambda text: (len(text), text))
    for key, title, definition in RULES:
        definition = definition.format(suffixes=", ".join(f"xp{text}" for text in suffixes))
        lines += [f"   * - {title}", f"     - {definition}", f"     - {len(removed_by_rule[key])}"]
    lines += [
        "",
        "Removed cells",
        "-------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 18 58",
        "",
        "   * - Rule",
        "     - Cells",
    ]
    for key, title, _ in RULES:
        lines += [f"   * - {title}", f"     - {cell_summary(removed_by_rule[key]) or 'none'}"]
    lines += [
        "",
        "Totals",
        "------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Flavour",
        "     - Liberty cells",
        "     - Removed",
        "     - Approved",
    ]
    for flavour in flavours:
        names = [name for name in library if name.endswith(f"_ASAP7_75t_{flavour}")]
        gone = [name for name in names if name in removed]
        lines += [f"   * - {FLAVOURS[flavour]}", f"     - {len(names)}", f"     - {len(gone)}",
                  f"     - {len(names) - len(gone)}"]
    lines += [f"   * - All", f"     - {len(library)}", f"     - {len(removed)}",
              f"     - {len(library) - len(removed)}"]
    lines += [
        "",
        f"The approved list also holds {len(physical)} physical cells from the cell LEF: "
        + cell_summary(sorted(physical)) + ".",
        "",
        "Checks",
        "------",
        "",
        "scripts/check_cells.py reads a netlist or a DEF at every checkpoint of the flow. An instance "
        "is banned if its cell is not on the approved list, and macros are not counted. The SLVT share "
        "is the number of SLVT instances over all standard-cell instances, with filler, tap and decap "
        "cells left out. Spare cells (instances named spare_*) are counted apart from the design's cells "
        "and are included in both figures. The check fails on any banned instance, on an SLVT share "
        "above 35%, and on input that it cannot read.",
        "",
        "Synthesis also leaves out DFFHQx4 and DFFLQx4, which have a Q output and no scan twin. They "
        "stay on the approved list.",
        "",
        "Sources",
        "-------",
        "",
        "The files are read from the platform's lib/NLDM folder, one for each family, flavour and "
        "corner. Every corner of a flavour must hold the same cells, or the script stops.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Family",
        "     - Release",
        "     - Files",
    ]
    for family in FAMILIES:
        chosen = sorted(name for name in files if name.startswith(f"asap7sc7p5t_{family}_"))
        releases = sorted({re.search(r"_nldm_(\w+)\.lib", name).group(1) for name in chosen})
        lines += [f"   * - {family}", f"     - {', '.join(releases)}", f"     - {len(chosen)}"]
    lines.append("")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--platform", type=Path, default=platform)
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"], choices=list(FLAVOURS))
    parser.add_argument("--out", type=Path, default=Path("build/lib"))
    parser.add_argument("--doc", type=Path, help="write the rule table here")
    arguments = parser.parse_args()

    lib_directory = arguments.platform / "lib" / "NLDM"
    library = {}
    files = []
    liberty_rows = []
    for flavour in arguments.flavours:
        per_corner = {}
        for corner in CORNERS:
            names = set()
            for family in FAMILIES:
                path = pick_file(lib_directory, family, flavour, corner)
                files.append(path.name)
                liberty_rows.append(f"{corner}\t{flavour}\t{family}\t{path}")
                cells = parse_liberty(path)
                for name, cell in cells.items():
                    if not name.endswith(f"_ASAP7_75t_{flavour}"):
                        raise LibertyError(f"{path.name}: cell {name} is not of flavour {flavour}")
                    library.setdefault(name, cell)
                names |= set(cells)
            per_corner[corner] = names
        reference = per_corner[CORNERS[0]]
        for corner in CORNERS[1:]:
            if per_corner[corner] != reference:
                difference = sorted(per_corner[corner] ^ reference)
                raise LibertyError(f"flavour {flavour}: {corner} and {CORNERS[0]} differ in {difference[:5]}")

    physical = physical_cells(arguments.platform / "lef", arguments.flavours)
    removed_by_rule = {key: [] for key, _, _ in RULES}
    removed = set()
    for name in sorted(library):
        if physical.get(name) in ("TIEHIGH", "TIELOW"):
            continue
        for key in classify(name, library[name]):
            removed_by_rule[key].append(name)
            removed.add(name)
    approved = sorted((set(library) - removed) | set(physical))

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "approved.txt").write_text("\n".join(approved) + "\n")
    (arguments.out / "dont_use.txt").write_text("\n".join(sorted(removed)) + "\n")
    (arguments.out / "liberty.tsv").write_text("\n".join(liberty_rows) + "\n")
    if arguments.doc:
        write_document(arguments.doc, arguments.flavours, files, library, removed_by_rule, removed, physical)

    for key, title, _ in RULES:
        print(f"{title:28s} {len(removed_by_rule[key]):4d}")
    print(f"{'removed':28s} {len(removed):4d} of {len(library)} Liberty cells")
    print(f"{'approved':28s} {len(approved):4d} with {len(physical)} physical cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LibertyError, OSError) as error:
        print(f"cell_list: {error}", file=sys.stderr)
        sys.exit(1)
