#!/usr/bin/env python3
"""Check that every SRAM clock pin is driven through a clock gate of its own."""

import argparse
import re
import sys
from collections import defaultdict

SRAM_CELLS = ("fakeram_256x64", "fakeram7_64x28")
SRAM_COUNT = 12
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, not one flat module")
    body = modules[0]
    instances = {}
    pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.group(1), match.group(2), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = net
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def listed(items):
    names = [f"{owner}/{pin} ({cell})" for owner, cell, pin in items[:3]]
    more = f" and {len(items) - 3} more" if len(items) > 3 else ""
    return ", ".join(names) + more if names else "nothing"


def check(instances, stage):
    by_net = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            by_net[net].append((name, cell, pin))

    def others(net, owner, pin):
        return [item for item in by_net[net] if (item[0], item[2]) != (owner, pin)]

    lines = []
    failures = 0
    gates = {}
    srams = sorted(name for name, (cell, _) in instances.items() if cell in SRAM_CELLS)
    if len(srams) != SRAM_COUNT:
        lines.append(f"FAIL srams: {len(srams)} found, {SRAM_COUNT} expected")
        failures += 1
    for sram in srams:
        cell, pins = instances[sram]
        net = pins.get("clk")
        problem = None
        gate = buffer = None
        loads = others(net, sram, "clk") if net else []
        if net is None:
            problem = "clock pin unconnected"
        elif stage == "tree":
            if len(loads) != 1 or not loads[0][1].startswith("BUFx8_") or loads[0][2] != "Y":
                problem = f"clock net {net} is not driven by a BUFx8 of its own but by or with {listed(loads)}"
            else:
                buffer = loads[0][0]
                buffer_in = instances[buffer][1].get("A")
                feeds = others(buffer_in, buffer, "A") if buffer_in else []
                if len(feeds) != 1 or not feeds[0][1].startswith("ICG") or feeds[0][2] != "GCLK":
                    problem = f"buffer {buffer} is not fed by a clock gate alone but by or with {listed(feeds)}"
                else:
                    gate = feeds[0][0]
        else:
            if len(loads) != 1 or not loads[0][1].startswith("ICG") or loads[0][2] != "GCLK":
                problem = f"clock net {net} is not driven by a clock gate alone but by or with {listed(loads)}"
            else:
                gate = loads[0][0]
        if gate is not None:
            gate_pins = instances[gate][1]
            if "CLK" not in gate_pins or "ENA" not in gate_pins:
                problem = f"clock gate {gate} has no clock or enable"
            elif gate in gates:
                problem = f"clock gate {gate} also drives {gates[gate]}"
            else:
                gates[gate] = sram
        if problem:
            failures += 1
            lines.append(f"FAIL {sram}: {problem}")
        else:
            through = f"{gate} -> {buffer}" if buffer else gate
            lines.append(f"ok   {sram}: {through}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", choices=("placed", "tree"), required=True,
                        help="placed: each gate drives its pin; tree: each gate drives its pin through a BUFx8")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        lines, failures = check(read_netlist(args.netlist), args.stage)
    except (OSError, ValueError, KeyError) as error:
        lines, failures = [f"FAIL inputs: {type(error).__name__}: {error}"], 1
    verdict = "SRAM CLOCK CHECK FAIL" if failures else "SRAM CLOCK CHECK PASS"
    text = "\n".join(lines + [f"{verdict}: {failures} failed, {args.stage} stage, {args.netlist}"]) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
