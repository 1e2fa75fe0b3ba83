#!/usr/bin/env python3
"""Count the arcs of the block's timing views by port and check those of the scan port."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_PORTS = ("scan_en", "scan_in", "scan_out")
# the view writer drops exceptions with -to, so the false path to scan_out does not reach the
# functional views and scan_out keeps its clock-to-output arcs there
HELD_IN_FUNC = ("scan_en", "scan_in")


def pin_arcs(path):
    """{pin: [(related pin, timing type)]} of the one cell in a Liberty view."""
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        depth, index = 0, match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = text[match.end():index]
        arcs[match.group(1)] = re.findall(
            r"timing\s*\(\s*\)\s*\{\s*related_pin\s*:\s*\"([^\"]+)\"\s*;\s*timing_type\s*:\s*\"?(\w+)", body)
    return arcs


def bus(pin):
    return pin.split("[")[0]


def summary(arcs):
    """{port or bus: (bits, bits with arcs, {timing type against related pin})}."""
    groups = defaultdict(lambda: [0, 0, set()])
    for pin, items in arcs.items():
        group = groups[bus(pin)]
        group[0] += 1
        group[1] += 1 if items else 0
        group[2].update(f"{kind}/{related}" for related, kind in items)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", nargs="+", required=True, help="functional views")
    parser.add_argument("--shift", nargs="+", required=True, help="shift views")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines, problems = [], []
    for mode, paths in (("func", args.func), ("shift", args.shift)):
        for path in paths:
            arcs = pin_arcs(path)
            groups = summary(arcs)
            timed = sum(1 for items in arcs.values() if items)
            lines.append(f"{path}: {len(arcs)} pins, {timed} with arcs, "
                         f"{sum(len(items) for items in arcs.values())} arcs")
            for name in sorted(groups):
                bits, with_arcs, kinds = groups[name]
                lines.append(f"  {name:<12} {with_arcs:>3} of {bits:>3} bits  {' '.join(sorted(kinds)) or '-'}")
            for name in SCAN_PORTS:
                bits, with_arcs, _ = groups.get(name, (0, 0, set()))
                if mode == "shift" and (not bits or with_arcs != bits):
                    problems.append(f"{path}: {with_arcs} of {bits} bits of {name} have arcs")
                if mode == "func" and name in HELD_IN_FUNC and with_arcs:
                    problems.append(f"{path}: {name} has arcs, which the functional mode holds at 0")
            if timed == 0:
                problems.append(f"{path}: no arcs at all")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"FAIL: {len(problems)} problems in the views" if problems
                 else "PASS: every shift view times scan_en, scan_in and scan_out, no functional view times scan_en or scan_in")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("FAIL", "PASS"))))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
