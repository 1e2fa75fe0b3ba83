#!/usr/bin/env python3
"""Print the sign-off power of a run by cell class, and the power and clock share of each SRAM."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

TOLERANCE_MW = 0.05
CORE_CLOCK = "clk_core"
SRAM_CLOCK_PIN = "clk"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# names given by clock tree synthesis (clkbuf_0_clk_core, clkbuf_leaf_12_clk_core) and by the SRAM clock step
CLOCK_NAME = re.compile(r"^(clkbuf_\w+|sram_clock_(buffer|tap)_\d+|sram_clock_repeat_\d+_\d+|sram_clock_delay_\d+_\d+)$")
# Hold repair names its buffers hold<number> at the top level, and the name is the only mark they carry.
# Buffers that an ECO adds by hand (eco1_line_taken_hold) do not match and count as other logic.
HOLD_NAME = re.compile(r"^hold\d+$")

ACTIVITY = re.compile(r'^set "::so::activity\(((?:[^"\\$\[\]]|\\.)+)\)" \{(\S+) (\S+)\}$')

CLASSES = (
    ("sram", "SRAM macros, Liberty power"),
    ("sram_fixed", "SRAM macros, fixed share"),
    ("flop", "flip-flops"),
    ("clock", "clock-tree buffers"),
    ("hold", "hold buffers"),
    ("gate", "clock gates"),
    ("spare", "spare cells (flip-flop clock pins)"),
    ("other", "other logic"),
    ("leakage", "leakage, all instances"),
)


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not a finite number")
    return value


def read_instances(path):
    rows = []
    names = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header {header} is not {HEADER}")
        for line_number, line in enumerate(handle, start=2):
            where = f"{path} line {line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise InputError(f"{where}: cannot read {line.rstrip()[:80]!r}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-12:
                raise InputError(f"{where}: total_w of {name} is not the sum of its parts")
            if name in names:
                raise InputError(f"{where}: {name} is listed twice")
            names.add(name)
            rows.append((name, cell, internal, switching, leakage))
    if not rows:
        raise InputError(f"{path}: no instance listed")
    return rows


def brace_depth(line, depth):
    escaped = False
    for char in line:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
    return depth


def read_activity(path):
    """Toggle rates by pin or port name, with the Tcl escapes removed."""
    rates = {}
    lines = path.read_text().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        where = f"{path} line {index}"
        match = ACTIVITY.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in rates:
                raise InputError(f"{where}: {name} is set twice")
            rate, duty = number(match.group(2), where), number(match.group(3), where)
            if rate < 0 or not 0 <= duty <= 1:
                raise InputError(f"{where}: rate {rate} or duty {duty} out of range")
            rates[name] = rate
            continue
        if not line.strip():
            continue

        # the closing loop that applies the rates to the design must end the file
        if not line.startswith("foreach "):
            raise InputError(f"{where}: cannot read {line[:80]!r}")
        depth = brace_depth(line, 0)
        while depth > 0 and index < len(lines):
            depth = brace_depth(lines[index], depth)
            index += 1
        if depth != 0:
            raise InputError(f"{where}: the foreach block is not closed")
        for rest, line in enumerate(lines[index:], start=index + 1):
            if line.strip():
                raise InputError(f"{path} line {rest}: text after the foreach block")
        break
    if not rates:
        raise InputError(f"{path}: no activity set")
    return rates


def read_fixed_shares(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    shares = limits.get("power", {}).get("macro_mw")
    if not isinstance(shares, dict) or not shares:
        raise InputError(f"{path}: no [power] macro_mw entries")
    for cell, value in shares.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{path}: macro_mw.{cell} is not a number")
    return {cell: float(value) for cell, value in shares.items()}


def read_report(path):
    report = json.loads(path.read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    result = {}
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{path}: figure {key} is missing or not a number")
        result[key] = float(value)
    return report.get("name", path.parent.name), result


def classify(name, cell, sram_cells):
    if cell in sram_cells:
        return "sram"
    if CLOCK_NAME.match(name):
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            raise InputError(f"{name} has a clock-tree name but is a {cell}")
        return "clock"
    if HOLD_NAME.match(name):
        if not BUFFER.match(cell):
            raise InputError(f"{name} has a hold buffer name but is a {cell}")
        return "hold"
    if name.startswith("spare_"):
        return "spare"
    if CLOCK_GATE.match(cell):
        return "gate"
    if FLOP.match(cell):
        return "flop"
    return "other"


def table(header, rows, right):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, (text, width) in enumerate(zip(row, widths)):
            cells.append(str(text).rjust(width) if column in right else str(text).ljust(width))
        return " ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", type=Path, required=True, help="sign-off folder of one configuration")
    parser.add_argument("--limits", type=Path, required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--title", help="label printed above the tables")
    parser.add_argument("--out", type=Path, help="write the tables here instead of to stdout")
    arguments = parser.parse_args()

    folder = arguments.signoff_dir
    report = folder / "report.json"
    name, figures = read_report(report)
    shares = read_fixed_shares(arguments.limits)
    rows = read_instances(folder / "power" / "instances.tsv")
    rates = read_activity(folder / "activity" / "activity.tcl")

    # classes
    power = Counter()
    counts = Counter()
    srams = []
    unpowered = Counter()
    for instance, cell, internal, switching, leakage in rows:
        kind = classify(instance, cell, shares)
        if kind == "other" and not (internal or switching or leakage):
            unpowered["physical" if PHYSICAL.match(cell) else "logic"] += 1
            continue
        power[kind] += (internal + switching) * 1e3
        counts[kind] += 1
        power["leakage"] += leakage * 1e3
        counts["leakage"] += 1 if leakage else 0
        if kind == "sram":
            power["sram_fixed"] += shares[cell]
            counts["sram_fixed"] += 1
            srams.append((instance, cell, (internal + switching + leakage) * 1e3))
    if not srams:
        raise InputError(f"no instance of {', '.join(sorted(shares))} in the power report")
    total = sum(power[key] for key, _ in CLASSES)
    powered = sum(counts[key] for key, _ in CLASSES if key not in ("sram_fixed", "leakage"))

    # clock shares
    core_rate = rates.get(CORE_CLOCK)
    if not core_rate:
        raise InputError(f"no toggle rate, or a rate of zero, for port {CORE_CLOCK}")
    clock_shares = {}
    for instance, cell, _ in srams:
        pin = f"{instance}.{SRAM_CLOCK_PIN}"
        if pin not in rates:
            raise InputError(f"no activity for the clock pin {pin}")
        clock_shares[instance] = 100 * rates[pin] / core_rate

    # agreement with report.json
    sram_liberty = sum(milliwatts for _, _, milliwatts in srams)
    checks = (
        ("power_mw", total, "the classes add up to"),
        ("macro_power_mw", sram_liberty + power["sram_fixed"], "the SRAM rows add up to"),
        ("leakage_power_mw", power["leakage"], "the leakage row is"),
    )
    mismatches = []
    for key, found, label in checks:
        if abs(found - figures[key]) > TOLERANCE_MW:
            mismatches.append(f"{key} of {report} is {figures[key]:.3f} mW but {label} {found:.3f} mW "
                              f"(difference {found - figures[key]:+.3f} mW, tolerance {TOLERANCE_MW} mW)")
    if mismatches:
        for message in mismatches:
            print(f"power_classes: {message}", file=sys.stderr)
        return 1

    # tables
    title = f"{arguments.title} ({name})" if arguments.title else name
    out = [title, "", "Power by class, in mW. Rows other than leakage hold internal and switching power.", ""]
    class_rows = [[label, f"{counts[key]:,}", f"{power[key]:.3f}", f"{100 * power[key] / total:.1f}"]
                  for key, label in CLASSES]
    class_rows.append(["total", f"{powered:,}", f"{total:.3f}", "100.0"])
    out += table(["Class", "Instances", "Power (mW)", "Share (%)"], class_rows, right={1, 2, 3})
    left_out = f"{sum(unpowered.values()):,} instances without power are left out"
    if unpowered["logic"]:
        left_out += f", {unpowered['logic']:,} of them logic cells and the rest fillers, decaps and taps"
    else:
        left_out += ", all of them fillers, decaps and taps"
    out += ["", f"{left_out}. report.json gives {figures['power_mw']:.3f} mW.", ""]

    out += [f"SRAM power (internal, switching and leakage) and the share of {CORE_CLOCK} cycles "
            f"that each SRAM clock runs ({CORE_CLOCK} toggles {core_rate:.5g} times per second).", ""]
    sram_rows = [[instance, cell, f"{milliwatts:.3f}", f"{clock_shares[instance]:.1f}"]
                 for instance, cell, milliwatts in sorted(srams)]
    sram_rows.append(["total", "", f"{sram_liberty:.3f}", ""])
    out += table(["Instance", "Cell", "Power (mW)", "Clock share (%)"], sram_rows, right={2, 3})

    text = "\n".join(out) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError) as error:
        print(f"power_classes: {error}", file=sys.stderr)
        sys.exit(2)
