#!/usr/bin/env python3
"""Copy a netlist with one revision bit's read gate moved to the other tie, a change of wiring only."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_rev_ties import ParseError, read_netlist  # noqa: E402


def statement(text, name):
    match = re.search(r"^[ \t]*\w+[ \t]+\\" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def connection(text, span, pin):
    match = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)").search(text, *span)
    if not match:
        raise ValueError(f"nothing on pin {pin} at line {text.count(chr(10), 0, span[0]) + 1}")
    return match


def move(text, prefix):
    """The text with input B of the read gate on the other tie, and the ties it left and joined."""
    read = connection(text, statement(text, prefix + "u_read"), "B")
    ties = {name: connection(text, statement(text, prefix + name), pin) for name, pin in (("u_high", "H"), ("u_low", "L"))}
    used = [name for name, match in ties.items() if match.group(1).strip() == read.group(1).strip()]
    if len(used) != 1:
        raise ValueError(f"input B of {prefix}u_read is on neither tie")
    other = "u_low" if used[0] == "u_high" else "u_high"
    return text[:read.start(1)] + ties[other].group(1).strip() + " " + text[read.end(1):], used[0], other


def compare(source, target, prefix):
    """Differences of the two netlists beyond the one pin that moves."""
    before = read_netlist(source).instances
    after = read_netlist(target).instances
    cells_before = {name: cell for name, (cell, _) in before.items()}
    cells_after = {name: cell for name, (cell, _) in after.items()}
    if cells_before != cells_after:
        changed = sorted(set(cells_before.items()) ^ set(cells_after.items()))
        return f"cell lists differ in {len(changed)} entries, such as {changed[:3]}"
    pins = [(name, pin) for name, (_, connections) in before.items()
            for pin in set(connections) | set(after[name][1]) if connections.get(pin) != after[name][1].get(pin)]
    if pins != [(prefix + "u_read", "B")]:
        return f"connections changed at {pins[:3]}, not at {prefix}u_read/B alone"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--bit", type=int, required=True)
    args = parser.parse_args()
    prefix = f"u_ctrl_regs.u_rev_tie.g_bit[{args.bit}]."

    try:
        text, used, other = move(open(args.source).read(), prefix)
    except (OSError, ValueError) as error:
        sys.exit(f"move_rev_tie: {error} in {args.source}")
    open(args.target, "w").write(text)

    try:
        difference = compare(args.source, args.target, prefix)
    except ParseError as error:
        difference = str(error)
    if difference:
        Path(args.target).unlink()
        sys.exit(f"move_rev_tie: {difference}")
    print(f"move_rev_tie: {prefix}u_read/B moved from {prefix}{used} to {prefix}{other} in {args.target}, "
          "cell list unchanged")


if __name__ == "__main__":
    main()
