#!/usr/bin/env python3
"""Check the spare cells of a routed layout against their insertion and settings, and write their table."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

TABLE_HEADER = ["instance", "cell", "group", "x_um", "y_um", "orient", "clock", "chain"]
PLACED_HEADER = ["instance", "cell", "group", "x_um", "y_um", "orient", "clock"]
SETTINGS_HEADER = ["kind", "name", "value", "clock"]
KINDS = ("cell", "tie", "grid", "channel", "cluster")
CHANNEL_PREFIXES = {"transpose": "tr_channel", "profile": "profile_channel"}
FIXED_STATES = ("FIXED", "FIRM")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# the layout database names orientations by rotation and mirror, DEF by compass
DATABASE_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                    "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
NOT_LOGIC_CLASSES = ("CORE SPACER", "CORE WELLTAP")
NOT_LOGIC_CLASS_KINDS = ("BLOCK", "PAD", "ENDCAP")
NOT_LOGIC_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_ENABLE = "scan_en"
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=\#])
  """, re.S | re.X)


class CheckError(Exception):
    pass


def label_of(master):
    match = re.match(r"^([A-Z][A-Z0-9]*?)x(p?\d)", master)
    if not match:
        raise CheckError(f"cannot tell the base name of {master}")
    return match.group(1).lower()


# settings
def read_settings(path):
    settings = {"cells": [], "tie": None, "grid_clock": set(), "channels": {}, "clusters": {}}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != SETTINGS_HEADER:
                    raise CheckError(f"{path}:{number}: header {fields}, expected {SETTINGS_HEADER}")
                header = fields
                continue
            if len(fields) != 4 or fields[0] not in KINDS:
                raise CheckError(f"{path}:{number}: cannot read {line!r}")
            kind, name, value, clock = fields
            try:
                amount = float(value) if kind == "grid" else int(value)
            except ValueError:
                raise CheckError(f"{path}:{number}: value {value!r} is not a number") from None
            if kind == "cell":
                settings["cells"].append((name, amount))
            elif kind == "tie":
                if settings["tie"] or amount != 1:
                    raise CheckError(f"{path}:{number}: exactly one tie cell a group is expected")
                settings["tie"] = name
            elif kind == "grid":
                if clock != "-":
                    settings["grid_clock"].add(clock)
            elif kind == "channel":
                if name not in CHANNEL_PREFIXES:
                    raise CheckError(f"{path}:{number}: unknown channel {name}")
                settings["channels"][CHANNEL_PREFIXES[name]] = (amount, clock)
            else:
                settings["clusters"][name] = (amount, clock)
    if header is None or not settings["cells"] or not settings["tie"] or len(settings["grid_clock"]) != 1:
        raise CheckError(f"{path}: needs a header, cell rows, one tie row and one grid clock")
    settings["grid_clock"] = settings["grid_clock"].pop()

    # instance suffixes of a group, each with its master
    suffixes = {}
    for master, count in settings["cells"] + [(settings["tie"], 1)]:
        label = label_of(master)
        names = [label] if count == 1 else [f"{label}_{index}" for index in range(count)]
        for name in names:
            if name in suffixes:
                raise CheckError(f"{path}: two cell rows give the instance name {name}")
            suffixes[name] = master
    settings["suffixes"] = suffixes
    settings["tie_suffix"] = label_of(settings["tie"])
    return settings


def group_clock(group, settings):
    """Kind and flip-flop clock of a group name, or None for a name that fits no kind."""
    if re.fullmatch(r"grid_\d{2}_\d{2}", group):
        return "grid", settings["grid_clock"]
    for prefix, (_, clock) in settings["channels"].items():
        if re.fullmatch(rf"{prefix}_\d+", group):
            return prefix, clock
    for name, (_, clock) in settings["clusters"].items():
        if re.fullmatch(rf"{re.escape(name)}_\d+", group):
            return name, clock
    return None


def split_name(instance, settings):
    """Group and suffix of a spare instance name, or None."""
    if not instance.startswith("spare_"):
        return None
    for suffix in sorted(settings["suffixes"], key=len, reverse=True):
        if instance.endswith("_" + suffix) and len(instance) > len(suffix) + 7:
            group = instance[len("spare_"):-len(suffix) - 1]
            if group_clock(group, settings):
                return group, suffix
    return None


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    masters[master] = {"class": "", "size": None, "pins": {}}
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[master]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[master]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[master]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not masters:
        raise CheckError("no MACRO in the LEF files")
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"LEF view of {name} has no SIZE")
        signals = {pin: data for pin, data in master["pins"].items() if data["use"] not in ("POWER", "GROUND")}
        master["inputs"] = [pin for pin, data in signals.items() if data["direction"] == "INPUT"]
        master["outputs"] = [pin for pin, data in signals.items() if data["direction"] == "OUTPUT"]
        master["clocks"] = [pin for pin, data in signals.items() if data["use"] == "CLOCK" and data["direction"] == "INPUT"]
        master["scan"] = "SI" in master["inputs"] and "SE" in master["inputs"] and bool(master["clocks"])
    return masters


# insertion table
def read_placed(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != PLACED_HEADER:
            raise CheckError(f"{path}: header {header}, expected {PLACED_HEADER}")
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != len(PLACED_HEADER):
                raise CheckError(f"{path}:{number}: cannot read {line!r}")
            row = dict(zip(PLACED_HEADER, fields))
            try:
                row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
            except ValueError:
                raise CheckError(f"{path}:{number}: location is not a number in {line!r}") from None
            row["orient"] = DATABASE_ORIENTS.get(row["orient"], row["orient"])
            if row["orient"] not in ORIENTS:
                raise CheckError(f"{path}:{number}: unknown orientation in {line!r}")
            if row["instance"] in rows:
                raise CheckError(f"{path}:{number}: {row['instance']} is listed twice")
            rows[row["instance"]] = row
    return rows


# DEF
def read_def(path):
    """Units, components and the connections of the nets that touch a spare cell."""
    scale = None
    components = {}
    nets = {}
    section = None
    declared = {}
    entry = []
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", text)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if text.startswith("END " + section):
                if section == "NETS" and net:
                    finish_net(net, nets, path)
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                entry.append(text)
                if text.endswith(";"):
                    read_component(" ".join(entry), components, path, number)
                    entry = []
            else:
                if text.startswith("- "):
                    if net:
                        finish_net(net, nets, path)
                    net = {"text": [text], "open": True}
                elif net and net["open"]:
                    net["text"].append(text)
                if net and net["open"] and re.search(r"(^|\s)[+;]", net["text"][-1]):
                    net["open"] = False
    if scale is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if "COMPONENTS" not in declared or len(components) != declared["COMPONENTS"] or entry:
        raise CheckError(f"{path}: COMPONENTS declares {declared.get('COMPONENTS')}, {len(components)} read")
    if "NETS" not in declared or nets.pop(None, 0) != declared["NETS"]:
        raise CheckError(f"{path}: NETS declares {declared.get('NETS')}, a different count read")
    return scale, components, nets


def read_component(text, components, path, number):
    match = re.match(r"^-\s+(\S+)\s+(\S+)(.*);$", text)
    if not match:
        raise CheckError(f"{path}:{number}: cannot read component {text[:60]!r}")
    name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
    place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
    if place:
        if place.group(4) not in ORIENTS:
            raise CheckError(f"{path}:{number}: orientation {place.group(4)} of {name}")
        status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
    elif re.search(r"\+\s*UNPLACED\b", rest) or "+" not in rest:
        status, x, y, orient = "UNPLACED", None, None, None
    else:
        raise CheckError(f"{path}:{number}: cannot read the placement of {name}")
    if name in components:
        raise CheckError(f"{path}:{number}: component {name} appears twice")
    components[name] = (master, status, x, y, orient)


def finish_net(net, nets, path):
    """Keep the connections of a net that has a spare pin or a spare name; count every net under None."""
    nets[None] = nets.get(None, 0) + 1
    text = " ".join(net["text"])
    head = re.split(r"\s[+;]", text, maxsplit=1)[0]
    words = head.split()
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"{path}: cannot read net {text[:60]!r}")
    name = words[1].replace("\\", "")
    if "spare_" not in head:
        return
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[head.index(words[1]) + len(words[1]):])
    nets[name] = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in pins]


# netlist
def read_netlist(path):
    """Ports and instances of a flat netlist: ({port: (direction, net)}, {instance: (master, {pin: net})})."""
    with open(path) as handle:
        text = handle.read()
    ports, instances, aliases = {}, {}, {}
    modules = 0
    statement = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()[1:] if kind == "escaped" else match.group()
        if value == "endmodule" and not statement:
            continue
        if value != ";":
            statement.append(value)
            continue
        if statement:
            modules += read_statement(statement, ports, instances, aliases, path)
        statement = []
    if position != len(text) or statement:
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
    if modules != 1:
        raise CheckError(f"{path}: {modules} modules, a flat netlist has one")

    def resolve(net):
        for _ in range(100):
            if net not in aliases:
                return net
            net = aliases[net]
        raise CheckError(f"{path}: assign statements loop at {net}")

    instances = {name: (master, {pin: [resolve(net) if net else None for net in nets] for pin, nets in pins.items()})
                 for name, (master, pins) in instances.items()}
    ports = {name: (direction, resolve(name)) for name, direction in ports.items()}
    return ports, instances


def read_statement(words, ports, instances, aliases, path):
    head = words[0]
    if head == "module":
        return 1
    if head in ("input", "output", "inout"):
        rest = " ".join(words[1:])
        match = re.match(r"^\[ (\d+) : (\d+) \] (.*)$", rest)
        names = (match.group(3) if match else rest).replace(",", " ").split()
        for name in names:
            if match:
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                ports.update({f"{name}[{bit}]": head for bit in range(low, high + 1)})
            else:
                ports[name] = head
        return 0
    if head == "wire":
        return 0
    if head == "assign":
        match = re.match(r"^assign (\S+(?: \[ \d+ \])?) = (\S+(?: \[ \d+ \])?)$", " ".join(words))
        if not match:
            raise CheckError(f"{path}: cannot read {' '.join(words)[:60]!r}")
        left, right = (bit_name(side.split()) for side in match.groups())
        if right is None:
            raise CheckError(f"{path}: {left} is assigned a constant")
        aliases[left] = right
        return 0
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise CheckError(f"{path}: cannot read the statement {' '.join(words[:4])!r}")
    pins = {}
    index = 3
    while index < len(words) - 1:
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or words[index + 2] != "(":
            raise CheckError(f"{path}: cannot read the pins of {words[1]}")
        pin = words[index + 1]
        close = words.index("}", index + 3) + 1 if words[index + 3] == "{" else words.index(")", index + 3)
        if words[close] != ")":
            raise CheckError(f"{path}: cannot read pin {pin} of {words[1]}")
        pins[pin] = connection(words[index + 3:close])
        index = close + 1
    if words[1] in instances:
        raise CheckError(f"{path}: instance {words[1]} appears twice")
    instances[words[1]] = (head, pins)
    return 0


def bit_name(words):
    """Net of a pin connection: a name, a bus bit, nothing, or a constant (None)."""
    if not words or re.match(r"^\d*'", words[0]):
        return None
    if len(words) == 1:
        return words[0]
    if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
        return f"{words[0]}[{words[2]}]"
    raise CheckError(f"cannot read the connection {' '.join(words)[:80]}")


def connection(words):
    """Nets of a pin connection, most significant bit first, for a name, a bus bit or a concatenation."""
    if words and words[0] == "{":
        if words[-1] != "}":
            raise CheckError(f"cannot read the connection {' '.join(words)[:80]}")
        elements, current = [], []
        for word in words[1:-1]:
            if word == ",":
                elements.append(current)
                current = []
            else:
                current.append(word)
        return [bit_name(element) for element in elements + [current]]
    return [bit_name(words)]


def expand(name, pins, view):
    """Pin nets of an instance by LEF pin, with each bus split into its bits."""
    bits = {}
    for pin, nets in pins.items():
        if pin in view["pins"] and len(nets) == 1:
            bits[pin] = nets[0]
            continue
        indices = sorted((int(match.group(1)) for match in (re.fullmatch(rf"{re.escape(pin)}\[(\d+)\]", other)
                                                             for other in view["pins"]) if match), reverse=True)
        if len(indices) != len(nets):
            raise CheckError(f"{name}: {len(nets)} nets on pin {pin} of {len(indices)} bits")
        bits.update({f"{pin}[{index}]": net for index, net in zip(indices, nets)})
    return bits


class Design:
    def __init__(self, ports, instances, masters):
        self.ports = ports
        self.instances = instances
        self.masters = masters
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (direction, net) in ports.items():
            if direction == "input":
                self.drivers[net].append((None, name))
            elif direction == "output":
                self.loads[net].append((None, name))
        for name, (master, pins) in list(instances.items()):
            if master not in masters:
                raise CheckError(f"no LEF view of {master} ({name})")
            view = masters[master]
            pins = expand(name, pins, view)
            instances[name] = (master, pins)
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in view["outputs"]:
                    self.drivers[net].append((name, pin))
                elif pin in view["inputs"]:
                    self.loads[net].append((name, pin))
                elif pin not in view["pins"]:
                    raise CheckError(f"{name}: {master} has no pin {pin}")

    def stage(self, master):
        """Input and output of a buffer or inverter, else None."""
        view = self.masters[master]
        if len(view["inputs"]) == 1 and len(view["outputs"]) == 1 and not view["clocks"]:
            return view["inputs"][0], view["outputs"][0]
        return None

    def source(self, net, through_gates=False):
        """The input port behind a net through buffers and inverters, with the inversions,
        or None with the cell that stops the walk."""
        inversions = 0
        for _ in range(500):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions, f"net {net} with {len(drivers)} drivers"
            owner, pin = drivers[0]
            if owner is None:
                return pin, inversions, None
            master, pins = self.instances[owner]
            stage = self.stage(master)
            if stage:
                net = pins.get(stage[0])
                inversions += 1 if INVERTER.match(master) else 0
            elif through_gates and len(self.masters[master]["clocks"]) == 1 and not self.masters[master]["scan"]:
                net = pins.get(self.masters[master]["clocks"][0])
            else:
                return None, inversions, f"{owner} ({master})"
            if net is None:
                return None, inversions, f"{owner} ({master}) with an open input"
        raise CheckError(f"no end to the buffers behind {net}")

    def reach(self, net):
        """Scan inputs and scan-out ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                if owner is None:
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master, pins = self.instances[owner]
                if pin == "SI" and self.masters[master]["scan"]:
                    found.append(("flop", owner))
                    continue
                stage = self.stage(master)
                if stage and pin == stage[0] and pins.get(stage[1]):
                    pending.append(pins[stage[1]])
        return found

    def chains(self):
        """Chain of each scan flip-flop that is stitched from scan_in[k] to scan_out[k], and the breaks."""
        members, breaks = {}, []
        numbers = sorted(int(name[8:-1]) for name in self.ports if re.fullmatch(r"scan_in\[\d+\]", name))
        for chain in numbers:
            found = []
            reached = self.reach(self.ports[f"scan_in[{chain}]"][1])
            while True:
                if len(reached) != 1:
                    breaks.append(f"chain {chain} forks or stops after {len(found)} flip-flops")
                    found = []
                    break
                kind, target = reached[0]
                if kind == "port":
                    if target != f"scan_out[{chain}]":
                        breaks.append(f"chain {chain} ends at {target}")
                        found = []
                    break
                if target in members or target in found:
                    breaks.append(f"chain {chain} meets {target} twice")
                    found = []
                    break
                found.append(target)
                master, pins = self.instances[target]
                reached = []
                for output in self.masters[master]["outputs"]:
                    if pins.get(output):
                        reached += self.reach(pins[output])
            members.update({flop: chain for flop in found})
        return members, breaks


# nearest group
def farthest_cell(cells, centres):
    """The cell farthest from its nearest group centre, with that distance and group."""
    width = max(x for _, x, _ in cells) - min(x for _, x, _ in cells)
    height = max(y for _, _, y in cells) - min(y for _, _, y in cells)
    bucket = max(5.0, math.sqrt(width * height / len(centres)))
    buckets = defaultdict(list)
    for group, (x, y) in centres.items():
        buckets[(int(x // bucket), int(y // bucket))].append((group, x, y))
    columns = [key[0] for key in buckets]
    rows = [key[1] for key in buckets]
    worst = (-1.0, None, None)
    for name, x, y in cells:
        column, row = int(x // bucket), int(y // bucket)
        limit = max(abs(column - min(columns)), abs(column - max(columns)),
                    abs(row - min(rows)), abs(row - max(rows)))
        best = (math.inf, None)
        for ring in range(limit + 1):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for group, gx, gy in buckets.get((i, j), ()):
                        distance = math.hypot(gx - x, gy - y)
                        if distance < best[0]:
                            best = (distance, group)
            if best[0] <= ring * bucket:
                break
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    return worst


def centre(x, y, orient, size, scale):
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return x / scale + width / 2, y / scale + height / 2


def compare_sets(in_def, in_netlist, placed):
    problems = []
    for name in sorted(in_def - set(placed)):
        problems.append(f"{name}: in the DEF, not in the insertion table")
    for name in sorted(set(placed) - in_def):
        problems.append(f"{name}: in the insertion table, not in the DEF")
    for name in sorted(in_def - in_netlist):
        problems.append(f"{name}: in the DEF, not in the netlist")
    for name in sorted(in_netlist - in_def):
        problems.append(f"{name}: in the netlist, not in the DEF")
    return problems


def compare_places(name, component, placed, instances, settings, scale):
    """Master, place, orientation and state of a spare cell in the DEF against its other sources."""
    problems = []
    master, status, x, y, orient = component
    parts = split_name(name, settings)
    if parts and master != settings["suffixes"][parts[1]]:
        problems.append(f"{name}: {master} in the DEF, the settings give {settings['suffixes'][parts[1]]}")
    if name in instances and instances[name][0] != master:
        problems.append(f"{name}: {master} in the DEF, {instances[name][0]} in the netlist")
    if status not in FIXED_STATES:
        problems.append(f"{name}: {status} in the DEF, not FIXED or FIRM")
    row = placed.get(name)
    if row is None:
        return problems
    if row["cell"] != master:
        problems.append(f"{name}: {master} in the DEF, {row['cell']} in the insertion table")
    if parts and row["group"] != parts[0]:
        problems.append(f"{name}: group {row['group']} in the insertion table, {parts[0]} by its name")
    if x is not None and (round(row["x_um"] * scale) != x or round(row["y_um"] * scale) != y):
        problems.append(f"{name}: at ({x / scale:.3f}, {y / scale:.3f}) in the DEF, "
                        f"({row['x_um']:.3f}, {row['y_um']:.3f}) in the insertion table")
    if row["orient"] != orient:
        problems.append(f"{name}: orientation {orient} in the DEF, {row['orient']} in the insertion table")
    return problems


def check_group(group, names, design, placed, settings, members, chain_clocks, def_nets, results):
    """Tie net, gate pins and flip-flop clock, scan enable and chain of one group."""
    problems = []
    instances, masters = design.instances, design.masters
    present = {suffix: name for suffix, name in names.items() if name in instances}
    tie_net = f"spare_{group}_tie"
    tie = present.pop(settings["tie_suffix"], None)
    if tie:
        output = masters[instances[tie][0]]["outputs"][0]
        if instances[tie][1].get(output) != tie_net:
            problems.append(f"{tie}: drives {instances[tie][1].get(output)}, not {tie_net}")
        drivers = design.drivers.get(tie_net, [])
        if drivers != [(tie, output)]:
            problems.append(f"{tie}: {tie_net} has the drivers {[owner or port for owner, port in drivers]}")
    group_clock_name = group_clock(group, settings)[1]
    tie_loads = set()
    for name in sorted(present.values()):
        master, pins = instances[name]
        view = masters[master]
        row = placed.get(name)

        # gates
        if not view["clocks"]:
            for pin in view["inputs"]:
                tie_loads.add((name, pin))
                if pins.get(pin) != tie_net:
                    problems.append(f"{name}: input {pin} on {pins.get(pin)}, not {tie_net}")
            for pin in view["outputs"]:
                net = pins.get(pin)
                if net and (design.loads.get(net) or len(design.drivers.get(net, [])) > 1):
                    loads = [owner or port for owner, port in design.loads.get(net, [])]
                    problems.append(f"{name}: output {pin} on {net}, which reaches {loads[:3]}")
            if row and row["clock"] != "-":
                problems.append(f"{name}: clock {row['clock']} in the insertion table for a gate")
            continue

        # flip-flops
        tie_loads.add((name, "D"))
        if pins.get("D") != tie_net:
            problems.append(f"{name}: D on {pins.get('D')}, not {tie_net}")
        clock, _, stop = design.source(pins.get(view["clocks"][0]))
        results["clocks"][name] = clock
        if clock is None:
            problems.append(f"{name}: clock pin reaches no clock port, stopped at {stop}")
        if row and row["clock"] != group_clock_name:
            problems.append(f"{name}: clock {row['clock']} in the insertion table, {group_clock_name} for group {group}")
        if clock and row and clock != row["clock"]:
            problems.append(f"{name}: clocked by {clock}, {row['clock']} in the insertion table")
        enable, inversions, stop = design.source(pins.get("SE"))
        if enable != SCAN_ENABLE or inversions % 2:
            problems.append(f"{name}: SE not on the {SCAN_ENABLE} tree ({stop or f'{enable}, {inversions} inversions'})")
        chain = members.get(name)
        results["chains"][name] = chain
        if chain is None:
            problems.append(f"{name}: on no scan chain")
        elif clock and chain_clocks[chain] and chain_clocks[chain] != {clock}:
            problems.append(f"{name}: on chain {chain}, whose other flip-flops are clocked by "
                            f"{sorted(map(str, chain_clocks[chain]))}")

    # tie net loads, in the netlist and the DEF
    for owner, pin in design.loads.get(tie_net, []):
        if (owner, pin) not in tie_loads:
            problems.append(f"{owner or pin}: {pin} on {tie_net}, outside the gate inputs of group {group}")
    netlist_pins = {item for item in design.drivers.get(tie_net, []) + design.loads.get(tie_net, []) if item[0]}
    if tie and set(def_nets.get(tie_net, [])) != netlist_pins:
        problems.append(f"{tie}: {tie_net} connects other pins in the DEF than in the netlist")
    return problems


def compare_pins(names, def_nets, instances):
    """Nets of each spare pin in the DEF against the netlist."""
    problems = []
    def_pins = defaultdict(dict)
    for net, pins in def_nets.items():
        for owner, pin in pins:
            if owner.startswith("spare_"):
                def_pins[owner][pin] = net
    for name in sorted(names):
        netlist_pins = {pin: net for pin, net in instances[name][1].items() if net}
        if def_pins.get(name, {}) != netlist_pins:
            differing = sorted(set(def_pins.get(name, {}).items()) ^ set(netlist_pins.items()))
            problems.append(f"{name}: pins differ between the DEF and the netlist at {differing[:2]}")
    return problems


def check(args):
    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    placed = read_placed(args.placed)
    scale, components, def_nets = read_def(args.def_file)
    ports, instances = read_netlist(args.netlist)
    design = Design(ports, instances, masters)

    # instance sets and groups
    in_def = {name for name in components if name.startswith("spare_")}
    in_netlist = {name for name in instances if name.startswith("spare_")}
    problems = compare_sets(in_def, in_netlist, placed)
    if not in_def:
        problems.append("no spare instance in the DEF")
    groups = defaultdict(dict)
    for name in sorted(in_def | set(placed)):
        parts = split_name(name, settings)
        if parts is None:
            problems.append(f"{name}: name fits no group and cell of the settings")
        else:
            groups[parts[0]][parts[1]] = name
    for group, names in sorted(groups.items()):
        for suffix in sorted(set(settings["suffixes"]) - set(names)):
            problems.append(f"spare_{group}_{suffix}: missing from group {group}")
    kinds = Counter(group_clock(group, settings)[0] for group in groups)
    for name, (amount, _) in sorted(settings["clusters"].items()):
        if kinds[name] != amount:
            problems.append(f"{name}: {kinds[name]} spare groups, the settings ask for {amount}")

    # masters, places and states
    for name in sorted(in_def):
        problems += compare_places(name, components[name], placed, instances, settings, scale)
        if components[name][0] not in masters:
            problems.append(f"{name}: no LEF view of {components[name][0]}")

    # connections
    members, breaks = design.chains()
    chain_clocks = defaultdict(set)
    for flop, chain in members.items():
        if not flop.startswith("spare_"):
            clock_pin = masters[instances[flop][0]]["clocks"][0]
            chain_clocks[chain].add(design.source(instances[flop][1].get(clock_pin), through_gates=True)[0])
    results = {"clocks": {}, "chains": {}}
    for group, names in sorted(groups.items()):
        problems += check_group(group, names, design, placed, settings, members, chain_clocks, def_nets, results)
    if breaks and None in results["chains"].values():
        problems += [f"scan chains: {text}" for text in breaks]
    problems += compare_pins(in_def & in_netlist, def_nets, instances)

    # figures
    figures = []
    channels = sum(kinds[prefix] for prefix in settings["channels"])
    figures.append(f"groups: {len(groups)} (grid {kinds['grid']}, channel {channels} ("
                   + ", ".join(f"{prefix} {kinds[prefix]}" for prefix in settings["channels"]) + "), "
                   + ", ".join(f"{name} {kinds[name]}" for name in settings["clusters"]) + ")")
    cell_count = Counter(components[name][0] for name in in_def)
    figures.append(f"cells: {len(in_def)} (" + ", ".join(f"{master} {count}" for master, count in
                                                       sorted(cell_count.items())) + ")")
    sizes = [masters[components[name][0]]["size"] for name in in_def if components[name][0] in masters]
    figures.append(f"spare cell area: {sum(width * height for width, height in sizes):.3f} um2")
    group_centres = {}
    for group, names in groups.items():
        points = [centre(*components[name][2:5], masters[components[name][0]]["size"], scale)
                  for name in names.values() if name in components and components[name][2] is not None
                  and components[name][0] in masters]
        if points:
            group_centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    logic = []
    for name, (master, status, x, y, orient) in components.items():
        if name.startswith("spare_") or x is None:
            continue
        if master not in masters:
            problems.append(f"{name}: no LEF view of {master}")
            continue
        lef_class = masters[master]["class"]
        if lef_class in NOT_LOGIC_CLASSES or lef_class.startswith(NOT_LOGIC_CLASS_KINDS) or NOT_LOGIC_MASTER.match(master):
            continue
        logic.append((name, *centre(x, y, orient, masters[master]["size"], scale)))
    if logic and group_centres:
        distance, cell, group = farthest_cell(logic, group_centres)
        figures.append(f"farthest logic cell from a spare group: {cell}, {distance:.2f} um from {group}"
                       f" ({len(logic)} logic cells)")
    else:
        problems.append(f"no distance to a spare group: {len(logic)} logic cells, {len(group_centres)} groups")
    per_chain = Counter(chain for chain in results["chains"].values() if chain is not None)
    figures.append("spare flip-flops per chain: " +
                   (", ".join(f"{chain}: {count}" for chain, count in sorted(per_chain.items())) or "none"))

    # hand-off table
    table = []
    for name in sorted(in_def):
        master, status, x, y, orient = components[name]
        parts = split_name(name, settings)
        chain = results["chains"].get(name)
        table.append([name, master, parts[0] if parts else "-",
                      f"{x / scale:.3f}" if x is not None else "-", f"{y / scale:.3f}" if y is not None else "-",
                      orient or "-", results["clocks"].get(name) or "-", "-" if chain is None else str(chain)])
    return problems, figures, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="spare settings (flow/spares.tsv)")
    parser.add_argument("--placed", required=True, help="insertion table (spares_placed.tsv)")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final flat netlist")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="cell and macro LEFs")
    parser.add_argument("--table", help="hand-off spare table to write")
    parser.add_argument("--report", help="report to write")
    args = parser.parse_args()

    try:
        problems, figures, table = check(args)
    except Exception as error:
        problems, figures, table = [f"check_spares: {type(error).__name__}: {error}"], [], []
    lines = problems + figures
    lines.append("SPARE CHECK FAIL" if problems else "SPARE CHECK PASS")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # the table is written only for a layout that passes, and an older one is removed
    if args.table:
        if problems:
            try:
                os.remove(args.table)
            except FileNotFoundError:
                pass
        else:
            with open(args.table, "w") as handle:
                handle.write("\t".join(TABLE_HEADER) + "\n")
                handle.writelines("\t".join(row) + "\n" for row in table)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
