#!/usr/bin/env python3
"""Count the cells of the synthesized and the final yucca_bf netlist by purpose and by unit."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=\#])
  """, re.S | re.X)
DECLARATIONS = {"module", "input", "output", "inout", "wire"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}

FLOP = re.compile(r"^(SDF|DFF)")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB)")

# names that the layout flow gives the cells it inserts
CLOCK_NAME = re.compile(r"^(clkbuf_|sram_clock_buffer_)")
PORT_NAME = re.compile(r"^(input\d+|output\d+|scan_in_\d+_buf\d*|scan_enbuf\d*|scan_out_buffer_\d+)$")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|wire|split|max_length|fanout|gain)\d+$")
REMAP_NAME = re.compile(r"^remap\d+$")
CLONE_NAME = re.compile(r"^clone\d+$")

# units by instance path, the synchronizers first because two of them sit inside the control units
UNITS = [
    ("synchronizers", ("u_rst_core_sync.", "u_rst_ctrl_sync.", "u_ctrl_core.u_request_sync.",
                       "u_ctrl_regs.u_status_sync.", "u_ctrl_regs.u_ack_sync.")),
    ("bf_row_pass", ("u_row_pass.",)),
    ("bf_carry_file", ("u_carry_file.",)),
    ("bf_delay_gen", ("u_delay_gen.",)),
    ("bf_transpose", ("u_transpose.",)),
    ("bf_col_pass", ("u_col_pass.",)),
    ("bf_line_out", ("u_line_out.",)),
    ("bf_beat_in", ("u_beat_in.",)),
    ("bf_ctrl_regs", ("u_ctrl_regs.",)),
    ("bf_ctrl_core", ("u_ctrl_core.",)),
]
TOP_LEVEL = "top level"

CLASSES = [
    ("register_inverter", "inverters at register outputs"),
    ("logic_inverter", "other logic inverters"),
    ("hold_scan", "hold buffers on scan links"),
    ("hold_sram", "hold buffers at SRAM inputs"),
    ("hold_other", "other hold buffers"),
    ("clock", "clock-tree buffers and inverters"),
    ("repair", "timing and design repair buffers and inverters"),
    ("port", "port buffers"),
    ("unclassified", "inverters and buffers of no class above"),
]
OTHER_ROWS = [("flop", "flip-flops"), ("logic", "other logic"), ("spare", "spare cells for metal changes")]


class CensusError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"class": "", "area": None, "pins": {}}
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[master]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[master]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not masters:
        raise CensusError("no MACRO found in the LEF files")
    return masters


def read_netlist(path):
    """Instances of a flat gate-level netlist as {name: (master, {pin: net})}, and its port nets."""
    text = Path(path).read_text()
    instances = {}
    ports = set()
    statement = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CensusError(f"{path}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()[1:] if kind == "escaped" else match.group()
        if value != ";":
            if not (value == "endmodule" and not statement):
                statement.append(value)
            continue
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"^\[ (\d+) : (\d+) \] (.*)$", " ".join(statement[1:]))
            names = (match.group(3) if match else " ".join(statement[1:])).replace(",", " ").split()
            if match:
                high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
                ports.update(f"{name}[{bit}]" for name in names for bit in range(low, high + 1))
            else:
                ports.update(names)
        elif head == "assign":
            raise CensusError(f"{path}: assign statements are not handled")
        elif head not in DECLARATIONS:
            if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
                raise CensusError(f"{path}: cannot read the statement of {' '.join(statement[:3])}")
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] != ".":
                    index += 1
                    continue
                pin = statement[index + 1]
                cursor = index + 3
                words = []
                while statement[cursor] != ")":
                    words.append(statement[cursor])
                    cursor += 1
                pins[pin] = connection_bits(words, path)
                index = cursor + 1
            if statement[1] in instances:
                raise CensusError(f"{path}: instance {statement[1]} appears twice")
            instances[statement[1]] = (head, pins)
        statement = []
    if position != len(text):
        raise CensusError(f"{path}: cannot read the end of the file")
    if not instances:
        raise CensusError(f"{path}: no instance found")
    return instances, ports


def connection_bits(words, path):
    """Nets of a pin connection, most significant first: a net, a bus bit, a range or a concatenation."""
    if words and words[0] == "{":
        if words[-1] != "}":
            raise CensusError(f"{path}: cannot read the connection {' '.join(words[:6])}")
        words = words[1:-1]
    bits = []
    for element in " ".join(words).split(","):
        parts = element.split()
        if not parts:
            continue
        match = re.match(r"^(\S+) \[ (\d+) : (\d+) \]$", " ".join(parts))
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        elif re.match(r"^\d*'", parts[0]):
            bits.append(None)
        else:
            bits.append("".join(parts))
    return bits


def read_def_components(path):
    components = {}
    section = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if not section:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"^\s*- (\S+) (\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    if declared is None or len(components) != declared:
        raise CensusError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    if "." in name:
        raise CensusError(f"instance {name} lies in no known unit")
    return None


class Netlist:
    def __init__(self, path, masters, macros):
        self.instances, self.ports = read_netlist(path)
        self.masters = masters
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in masters:
                raise CensusError(f"{path}: no LEF view of {master} ({name})")
            directions = masters[master]["pins"]
            scalar = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and pin in directions:
                    scalar[pin] = bits[0]
                    connected = [(pin, bits[0])]
                else:
                    width = sum(1 for other in directions if other.startswith(pin + "["))
                    if width != len(bits):
                        raise CensusError(f"{path}: {name} connects {len(bits)} bits to {master} pin {pin}")
                    connected = [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]
                for bit_pin, net in connected:
                    if net is None:
                        continue
                    if directions[bit_pin] == "OUTPUT":
                        if net in self.driver:
                            raise CensusError(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, bit_pin)
                    elif directions[bit_pin] == "INPUT":
                        self.loads[net].append((name, bit_pin))
            self.instances[name] = (master, scalar)

    def master(self, name):
        return base_name(self.instances[name][0])

    def is_flop(self, name):
        return bool(FLOP.match(self.master(name)))

    def is_buffer(self, name):
        return bool(BUFFER.match(self.master(name)))

    def is_inverter(self, name):
        return bool(INVERTER.match(self.master(name)))

    def is_macro(self, name):
        return self.instances[name][0] in self.macros

    def input_net(self, name):
        return self.instances[name][1]["A"]

    def output_net(self, name):
        return self.instances[name][1]["Y"]

    def source(self, net, through=None):
        """First driver of a net that is not a buffer, as (instance, pin), or ("PORT", net)."""
        seen = set()
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return ("PORT", net) if net in self.ports else ("NONE", net)
            name = driver[0]
            if not self.is_buffer(name) or name in seen:
                return driver
            if through is not None:
                through.append(name)
            seen.add(name)
            net = self.input_net(name)

    def sinks(self, net, found=None, seen=None):
        """Loads of a net, looking through buffers, as (instance, pin) pairs, ports as ("PORT", net)."""
        found = [] if found is None else found
        seen = set() if seen is None else seen
        if net in self.ports:
            found.append(("PORT", net))
        for name, pin in self.loads.get(net, []):
            # a spare buffer's output has no net, so it ends the search as a load
            if self.is_buffer(name) and name not in seen and "Y" in self.instances[name][1]:
                seen.add(name)
                self.sinks(self.output_net(name), found, seen)
            else:
                found.append((name, pin))
        return found


def classify(netlist):
    """Class, reason and origin of every cell that is not a macro."""
    result = {}
    clock_pins = {"CLK", "clk"}
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_macro(name):
            continue
        base = base_name(master)
        if name.startswith("spare_"):
            result[name] = ("spare", "", "")
            continue
        if FLOP.match(base):
            result[name] = ("flop", "", "")
            continue
        inverter = bool(INVERTER.match(base))
        buffer = bool(BUFFER.match(base))
        if not (inverter or buffer):
            origin = "rebuilt by timing repair" if REMAP_NAME.match(name) else (
                "cloned by timing repair" if CLONE_NAME.match(name) else "")
            result[name] = ("logic", "", origin)
            continue

        sinks = netlist.sinks(netlist.output_net(name))
        source = netlist.source(netlist.input_net(name))
        on_clock = bool(sinks) and all(pin in clock_pins and item != "PORT" for item, pin in sinks)
        at_port = source[0] == "PORT" or any(item == "PORT" for item, pin in sinks)

        if CLOCK_NAME.match(name):
            result[name] = ("clock", "", "") if on_clock else ("unclassified", "clock name, loads not clock pins", "")
        elif on_clock:
            result[name] = ("unclassified", "drives clock pins only, name of no clock-tree cell", "")
        elif PORT_NAME.match(name):
            result[name] = ("port", "", "") if at_port else ("unclassified", "port name, no path to a port", "")
        elif HOLD_NAME.match(name):
            if not buffer:
                result[name] = ("unclassified", "hold name on an inverter", "")
            elif sinks and all(pin == "SI" and item != "PORT" for item, pin in sinks):
                if source[0] not in ("PORT", "NONE") and netlist.is_flop(source[0]):
                    result[name] = ("hold_scan", "", "")
                else:
                    result[name] = ("hold_other", "", "scan input from a port")
            elif sinks and all(item != "PORT" and netlist.is_macro(item) for item, pin in sinks):
                result[name] = ("hold_sram", "", "")
            else:
                result[name] = ("hold_other", "", hold_sink_kind(netlist, sinks))
        elif inverter and source[0] not in ("PORT", "NONE") and netlist.is_flop(source[0]):
            through = []
            netlist.source(netlist.input_net(name), through)
            origin = origin_of(name)
            if through:
                origin += ", behind buffers"
            result[name] = ("register_inverter", "", origin)
        elif REPAIR_NAME.match(name):
            result[name] = ("repair", "", "")
        elif inverter and (unit_of(name) is not None or REMAP_NAME.match(name) or re.match(r"^_\d+_$", name)):
            result[name] = ("logic_inverter", "", origin_of(name))
        else:
            result[name] = ("unclassified", "buffer of synthesis" if unit_of(name) or re.match(r"^_\d+_$", name)
                            else "name of no known step", "")
    return result


def origin_of(name):
    if REMAP_NAME.match(name):
        return "rebuilt by timing repair"
    if REPAIR_NAME.match(name):
        return "inserted by repair"
    return "synthesis"


def hold_sink_kind(netlist, sinks):
    kinds = set()
    for item, pin in sinks:
        if item == "PORT":
            kinds.add("port")
        elif netlist.is_macro(item):
            kinds.add("SRAM")
        elif netlist.is_flop(item):
            kinds.add(f"flip-flop {pin}")
        else:
            kinds.add("logic")
    return "to " + " and ".join(sorted(kinds))


def area_of(netlist, name):
    area = netlist.masters[netlist.instances[name][0]]["area"]
    if area is None:
        raise CensusError(f"no SIZE for {netlist.instances[name][0]}")
    return area


def unit_table(netlist, classes):
    rows = defaultdict(lambda: Counter())
    areas = defaultdict(float)
    for name, (kind, reason, origin) in classes.items():
        unit = unit_of(name)
        if unit is None:
            if re.match(r"^_\d+_$", name) or re.match(r"^\w+\$_\w+$", name):
                unit = TOP_LEVEL
            else:
                unit = "inserted by the layout flow"
        if kind == "spare":
            unit = "spare cells"
        if kind == "flop":
            column = "flops"
        elif netlist.is_inverter(name) or netlist.is_buffer(name):
            column = "inverters_buffers"
        else:
            column = "logic"
        rows[unit][column] += 1
        areas[unit] += area_of(netlist, name)
    return rows, areas


def stage_of_names(stage_defs, synthesized):
    """First stage whose DEF holds each name, for the cells that synthesis did not make."""
    first = {}
    for label, path in stage_defs:
        for name in read_def_components(path):
            if name not in synthesized and name not in first:
                first[name] = label
    return first


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for index, row in enumerate([header] + rows):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, type=Path, help="synthesized netlist")
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist, without physical cells")
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="final DEF")
    parser.add_argument("--stage-report", required=True, type=Path, help="report_stage file of the final stage")
    parser.add_argument("--stage-def", action="append", default=[], metavar="LABEL=DEF",
                        help="a stage's DEF, in flow order, to date the cells that synthesis did not make")
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--design", required=True, type=Path, help="design.json, which names the macros")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    macros = set(json.loads(arguments.design.read_text())["macros"])
    if not macros:
        raise CensusError(f"{arguments.design} names no macro")
    for macro in macros:
        if macro not in masters:
            raise CensusError(f"no LEF view of the macro {macro}")

    final = Netlist(arguments.netlist, masters, macros)
    synth = Netlist(arguments.synth, masters, macros)

    # cell count as the flow reports it
    components = read_def_components(arguments.layout)
    counted = Counter()
    for name, master in components.items():
        if master not in masters:
            raise CensusError(f"{arguments.layout}: no LEF view of {master}")
        lef_class = masters[master]["class"]
        if lef_class in PHYSICAL_CLASSES:
            counted[lef_class] += 1
        elif lef_class.startswith("BLOCK"):
            counted["BLOCK"] += 1
        else:
            counted["cells"] += 1
            if name not in final.instances:
                raise CensusError(f"{name} is in the DEF but not in the netlist")
    netlist_cells = sum(1 for name in final.instances if not final.is_macro(name))
    match = re.search(r"^cells (\d+)$", arguments.stage_report.read_text(), re.M)
    if not match:
        raise CensusError(f"{arguments.stage_report}: no cell count")
    reported = int(match.group(1))
    if not counted["cells"] == netlist_cells == reported:
        raise CensusError(f"cell counts differ: DEF {counted['cells']}, netlist {netlist_cells}, "
                          f"stage report {reported}")

    final_classes = classify(final)
    synth_classes = classify(synth)
    if len(final_classes) != netlist_cells:
        raise CensusError("a final cell was left out of the classes")

    stage_defs = []
    for item in arguments.stage_def:
        label, _, path = item.partition("=")
        if not path:
            raise CensusError(f"--stage-def {item}: expected LABEL=DEF")
        stage_defs.append((label, Path(path)))
    first_stage = stage_of_names(stage_defs, set(synth.instances)) if stage_defs else {}

    out = []
    macro_count = sum(1 for name in final.instances if final.is_macro(name))
    out.append("cell count")
    out.append(format_table(
        ["figure", "count"],
        [["components in the final DEF", len(components)],
         ["  fillers and decaps (CORE SPACER)", counted["CORE SPACER"]],
         ["  taps and endcaps (CORE WELLTAP)", counted["CORE WELLTAP"]],
         ["  SRAM macros (BLOCK)", counted["BLOCK"]],
         ["  cells", counted["cells"]],
         ["instances in the final netlist", len(final.instances)],
         ["  of them macros", macro_count],
         ["cells in the stage report", reported],
         ["synthesized cells, without macros", sum(1 for name in synth.instances if not synth.is_macro(name))]]))
    out.append("")

    # classes
    final_counts = Counter(kind for kind, reason, origin in final_classes.values())
    synth_counts = Counter(kind for kind, reason, origin in synth_classes.values())
    final_area = Counter()
    synth_area = Counter()
    for name, (kind, reason, origin) in final_classes.items():
        final_area[kind] += area_of(final, name)
    for name, (kind, reason, origin) in synth_classes.items():
        synth_area[kind] += area_of(synth, name)
    rows = []
    for key, label in CLASSES + OTHER_ROWS:
        rows.append([label, synth_counts[key], f"{synth_area[key]:.1f}", final_counts[key],
                     f"{final_area[key]:.1f}", f"{100.0 * final_counts[key] / netlist_cells:.1f}"])
    synth_total = sum(synth_counts.values())
    rows.append(["total", synth_total, f"{sum(synth_area.values()):.1f}", sum(final_counts.values()),
                 f"{sum(final_area.values()):.1f}", "100.0"])
    if sum(final_counts.values()) != netlist_cells:
        raise CensusError("the classes do not add up to the cell count")
    out.append("cells by purpose (area in um2, from the LEF outlines)")
    out.append(format_table(["class", "synthesis", "area", "final", "area", "% of final"], rows))
    out.append("")

    # origins within the classes
    origins = Counter()
    for name, (kind, reason, origin) in final_classes.items():
        if origin:
            origins[(kind, origin)] += 1
    labels = dict(CLASSES + OTHER_ROWS)
    rank = {key: index for index, (key, label) in enumerate(CLASSES + OTHER_ROWS)}
    out.append("final cells by class and origin")
    out.append(format_table(["class", "origin", "cells"],
                            [[labels[kind], origin, count] for (kind, origin), count
                             in sorted(origins.items(), key=lambda item: (rank[item[0][0]], item[0][1]))]))
    out.append("")

    # stage of insertion
    if first_stage:
        inserted = Counter()
        for name, (kind, reason, origin) in final_classes.items():
            if name in synth.instances:
                continue
            if name not in first_stage:
                raise CensusError(f"{name} is in no stage DEF")
            inserted[(kind, first_stage[name])] += 1
        stages = [label for label, path in stage_defs]
        rows = []
        for key, label in CLASSES + OTHER_ROWS:
            counts = [inserted[(key, stage)] for stage in stages]
            if sum(counts):
                rows.append([label] + counts + [sum(counts)])
        rows.append(["total"] + [sum(inserted[(key, stage)] for key, label in CLASSES + OTHER_ROWS)
                                 for stage in stages] + [sum(inserted.values())])
        out.append("final cells that synthesis did not make, by the first stage DEF that holds their name")
        out.append(format_table(["class"] + stages + ["total"], rows))
        out.append("")

    # clock tree by the clock it serves
    clock_roots = Counter()
    for name, (kind, reason, origin) in final_classes.items():
        if kind != "clock":
            continue
        if name.startswith("sram_clock_buffer_"):
            clock_roots["SRAM clock pins"] += 1
            continue
        gated = re.search(r"_(u_\w+?)__\d+_$", name)
        root = re.search(r"(clk_\w+)$", name)
        if gated:
            clock_roots[f"gated clocks of {gated.group(1)}"] += 1
        elif root:
            clock_roots[f"root {root.group(1)}"] += 1
        else:
            raise CensusError(f"clock-tree cell {name} names no clock")
    out.append("clock-tree cells by the clock they serve")
    out.append(format_table(["clock", "cells"], sorted(clock_roots.items())))
    out.append("")

    # units
    synth_rows, synth_areas = unit_table(synth, synth_classes)
    final_rows, final_areas = unit_table(final, final_classes)
    order = [unit for unit, prefixes in UNITS] + [TOP_LEVEL, "inserted by the layout flow", "spare cells"]
    rows = []
    for unit in order:
        before = synth_rows.get(unit, Counter())
        after = final_rows.get(unit, Counter())
        rows.append([unit,
                     before["flops"], before["inverters_buffers"], before["logic"], sum(before.values()),
                     f"{synth_areas.get(unit, 0.0):.1f}",
                     after["flops"], after["inverters_buffers"], after["logic"], sum(after.values()),
                     f"{final_areas.get(unit, 0.0):.1f}"])
    rows.append(["total"] + [sum(row[column] if isinstance(row[column], int) else 0 for row in rows)
                             for column in range(1, 5)]
                + [f"{sum(synth_areas.values()):.1f}"]
                + [sum(row[column] for row in rows) for column in range(6, 10)]
                + [f"{sum(final_areas.values()):.1f}"])
    if rows[-1][4] != synth_total or rows[-1][9] != netlist_cells:
        raise CensusError("the units do not add up to the cell counts")
    out.append("cells by unit, from instance names (synthesis, then final)")
    out.append(format_table(["unit", "flops", "inv/buf", "logic", "cells", "area",
                             "flops", "inv/buf", "logic", "cells", "area"], rows))
    out.append("")

    # register inverters by the unit of the flip-flop that drives them
    rows = []
    driven = []
    for netlist, classes in ((synth, synth_classes), (final, final_classes)):
        counts = Counter()
        for name, (kind, reason, origin) in classes.items():
            if kind == "register_inverter":
                flop = netlist.source(netlist.input_net(name))[0]
                counts[unit_of(flop) or TOP_LEVEL] += 1
        driven.append(counts)
    flops = Counter()
    for name, (kind, reason, origin) in final_classes.items():
        if kind == "flop":
            flops[unit_of(name) or TOP_LEVEL] += 1
    for unit in order[:-1]:
        rows.append([unit, flops[unit], driven[0][unit], driven[1][unit],
                     f"{driven[1][unit] / flops[unit]:.2f}" if flops[unit] else "-"])
    rows.append(["total", sum(flops.values()), sum(driven[0].values()), sum(driven[1].values()),
                 f"{sum(driven[1].values()) / sum(flops.values()):.2f}"])
    out.append("inverters at register outputs by the unit of their flip-flop")
    out.append(format_table(["unit", "flops", "synthesis", "final", "final per flop"], rows))
    out.append("")

    # ports and the cells that meet them
    meeting = Counter()
    unbuffered = []
    for port in sorted(final.ports):
        driver = final.driver.get(port)
        direction = "output" if driver else "input"
        first = [driver[0]] if driver else [item for item, pin in final.loads.get(port, [])]
        kinds = sorted({labels[final_classes[item][0]] for item in first if item in final_classes})
        meeting[(direction, " and ".join(kinds) or "nothing")] += 1
        if kinds not in (["port buffers"], ["clock-tree buffers and inverters"]):
            unbuffered.append(f"  {port}: " + ", ".join(f"{item} ({final.instances[item][0]})" for item in first[:4]))
    out.append("ports by the class of the cells that meet them")
    out.append(format_table(["direction", "class", "ports"],
                            [[direction, kind, count] for (direction, kind), count in sorted(meeting.items())]))
    out.extend(unbuffered)
    out.append("")

    # hold buffers by the unit of the cells that they feed
    hold_units = Counter()
    for name, (kind, reason, origin) in final_classes.items():
        if not kind.startswith("hold_"):
            continue
        units = {TOP_LEVEL if item == "PORT" else unit_of(item) or TOP_LEVEL
                 for item, pin in final.sinks(final.output_net(name))}
        hold_units[(kind, units.pop() if len(units) == 1 else "several units")] += 1
    hold_keys = [key for key, label in CLASSES if key.startswith("hold_")]
    rows = []
    for unit in order[:-1] + ["several units"]:
        counts = [hold_units[(key, unit)] for key in hold_keys]
        if sum(counts):
            rows.append([unit] + counts + [sum(counts)])
    rows.append(["total"] + [sum(hold_units[(key, unit)] for unit in order[:-1] + ["several units"])
                             for key in hold_keys] + [sum(hold_units.values())])
    out.append("hold buffers by the unit of the cells that they feed")
    out.append(format_table(["unit", "scan links", "SRAM inputs", "other", "total"], rows))
    out.append("")

    # synthesized cells that the layout flow kept under another master
    kept = [name for name in final_classes if name in synth.instances]
    resized = [name for name in kept
               if final.instances[name][0] != synth.instances[name][0] and not final_classes[name][0] == "flop"]
    swapped = [name for name in kept if final_classes[name][0] == "flop"
               and final.master(name).startswith("SDF") and not synth.master(name).startswith("SDF")]
    out.append("synthesized cells in the final netlist")
    out.append(format_table(
        ["figure", "cells", "area change"],
        [["kept", len(kept), f"{sum(area_of(final, name) - area_of(synth, name) for name in kept):+.1f}"],
         ["  flip-flops, swapped for scan twins", len(swapped),
          f"{sum(area_of(final, name) - area_of(synth, name) for name in swapped):+.1f}"],
         ["  other cells under another master (size or threshold)", len(resized),
          f"{sum(area_of(final, name) - area_of(synth, name) for name in resized):+.1f}"],
         ["removed", sum(1 for name in synth_classes if name not in final.instances), ""]]))
    out.append("")

    # cells outside every class
    leftovers = sorted((name, final.instances[name][0], reason)
                       for name, (kind, reason, origin) in final_classes.items() if kind == "unclassified")
    out.append(f"final inverters and buffers of no class: {len(leftovers)}")
    for name, master, reason in leftovers:
        out.append(f"  {name}  {master}  {reason}")
    leftovers = sorted((name, synth.instances[name][0], reason)
                       for name, (kind, reason, origin) in synth_classes.items() if kind == "unclassified")
    out.append(f"synthesized inverters and buffers of no class: {len(leftovers)}")
    for name, master, reason in leftovers:
        out.append(f"  {name}  {master}  {reason}")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(out) + "\n")
    print("\n".join(out[:out.index("final cells by class and origin")]))
    print(f"census: {netlist_cells} final cells, {synth_total} synthesized, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CensusError, OSError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"census: {error}", file=sys.stderr)
        sys.exit(2)
