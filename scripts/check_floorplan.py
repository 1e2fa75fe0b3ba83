#!/usr/bin/env python3
"""Hold the placed yucca_bf to its floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0
HALO_UM = 2.0
TOP_SIGNAL_LAYER = 7
CORE_CHAINS = 15
LAYERS = {f"M{n}": n for n in range(1, 10)}

# planned orientation: the left macro of each pair is mirrored so that both face their channel
PLANNED = {
    "u_tr_bank": {0: "FN", 1: "N", 2: "FN", 3: "N", 4: "FN", 5: "N", 6: "FN", 7: "N"},
    "u_dly_ram": {0: "FN", 1: "N", 2: "FN"},
    "u_zone_ram": {None: "N"},
}


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    """Die, rows, components, pins and nets of a DEF, in its database units."""
    design = {"rows": [], "components": {}, "pins": {}, "supply_pins": {}, "nets": {}, "wire_layers": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["scale"] = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                    design["die"] = numbers
                elif text.startswith("ROW "):
                    words = text.split()
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]),
                                           float(words[11]) if len(words) > 11 else 0.0))
                elif re.match(r"(COMPONENTS|PINS|NETS) \d+", text):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"][name] = (master, float(x), float(y), orient)
                else:
                    name, master = body.split()[1:3]
                    design["components"][name] = (master, None, None, None)
            elif section == "PINS":
                name = body.split()[1]
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
                use = re.search(r"\+ USE (\w+)", body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    design["supply_pins"][name] = layer.group(1) if layer else None
                elif layer and place:
                    design["pins"][name] = (layer.group(1), float(place.group(1)), float(place.group(2)))
                else:
                    design["pins"][name] = (None, None, None)
            elif section == "NETS":
                name = body.split()[1]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body.split(" + ")[0])
                use = re.search(r"\+ USE (\w+)", body)
                if not use or use.group(1) in ("SIGNAL", "CLOCK"):
                    for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", body):
                        design["wire_layers"].add(layer)
    return design


def expand_pin_order(path):
    edges = {}
    edge = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "edge":
                edge = words[1]
                edges[edge] = {"layer": words[2], "direction": words[3], "ports": []}
                continue
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                edges[edge]["ports"] += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                edges[edge]["ports"].append(line)
    return edges


class Checks:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def record(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


def macro_role(name):
    for prefix in PLANNED:
        match = re.search(prefix + r"\D*(\d+)?", unescape(name))
        if match:
            index = int(match.group(1)) if match.group(1) is not None else None
            return prefix, index
    return None, None


def check_utilization(checks, floorplan, sizes):
    scale = floorplan["scale"]
    used = 0.0
    missing = set()
    for master, *_ in floorplan["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    if missing:
        checks.record("utilization", False, f"no LEF size for {sorted(missing)[:3]}")
        return
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale / scale
    utilization = 100.0 * used / core_area
    checks.record("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.2f}% of {core_area:.0f} um2 at the floorplan, target {UTILIZATION_PCT}%"
                  f" +- {UTILIZATION_TOLERANCE}")


def core_box(design):
    xs, ys, tops, rights = [], [], [], []
    for x, y, count, step in design["rows"]:
        xs.append(x)
        ys.append(y)
        rights.append(x + count * step)
        tops.append(y + 0.27 * design["scale"])
    return [min(xs), min(ys), max(rights), max(tops)]


def check_macros(checks, design, sizes, core):
    scale = design["scale"]
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes or not re.match(r"fakeram", master):
            continue
        if x is None:
            checks.record("macro placed", False, f"{unescape(name)} is not placed")
            continue
        width, height = sizes[master]
        boxes[name] = (x / scale, y / scale, x / scale + width, y / scale + height, orient, master)
    if len(boxes) != 12:
        checks.record("macros", False, f"{len(boxes)} SRAM macros, 12 planned")
    die = [value / scale for value in design["die"]]
    top = core[3] / scale
    middle = (die[0] + die[2]) / 2
    for name, (left, bottom, right, upper, orient, master) in boxes.items():
        role, index = macro_role(name)
        label = unescape(name)
        if role is None:
            checks.record("macro role", False, f"{label} has no planned place")
            continue
        planned = PLANNED[role].get(index)
        checks.record("macro orientation", orient == planned, f"{label} {orient}, planned {planned}")
        inside = left >= core[0] / scale - 1e-6 and right <= core[2] / scale + 1e-6 and \
            bottom >= core[1] / scale - 1e-6 and upper <= top + 1e-6
        on_grid = abs(left * 1000 - round(left * 1000)) < 1e-3 and abs(bottom * 1000 - round(bottom * 1000)) < 1e-3
        checks.record("macro legal", inside and on_grid, f"{label} at ({left:.3f}, {bottom:.3f})")
        quarter = "east" if (left + right) / 2 > middle else "west"
        wanted = "east" if role == "u_tr_bank" else "west"
        checks.record("macro quarter", quarter == wanted, f"{label} in the {quarter} half")
        if role != "u_tr_bank" or index < 4:
            checks.record("macro flush north", abs(upper - top) < 0.05, f"{label} top at {upper:.3f}, core top {top:.3f}")
    names = sorted(boxes)
    overlaps = []
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append(f"{unescape(names[first])} and {unescape(names[second])}")
    checks.record("macro overlap", not overlaps, "no two macros overlap" if not overlaps else f"overlapping: {overlaps[:3]}")
    # each mirrored macro stands west of its partner, so that both pin edges face the channel between them
    by_role = defaultdict(dict)
    for name, box in boxes.items():
        role, index = macro_role(name)
        by_role[role][index] = box
    pairs = [("u_tr_bank", 2 * pair, "u_tr_bank", 2 * pair + 1) for pair in range(4)]
    pairs += [("u_dly_ram", 0, "u_dly_ram", 1), ("u_dly_ram", 2, "u_zone_ram", None)]
    for left_role, left_index, right_role, right_index in pairs:
        left = by_role[left_role].get(left_index)
        right = by_role[right_role].get(right_index)
        if left is None or right is None:
            checks.record("macro pairs", False, f"{left_role} {left_index} or {right_role} {right_index} missing")
            continue
        channel = right[0] - left[2]
        checks.record("macro pairs", 0 < channel < 30 and left[3] > right[1] and right[3] > left[1],
                      f"{left_role}[{left_index}] faces {right_role}[{right_index}] across {channel:.2f} um")
    return boxes


def check_halos(checks, floorplan, placed, boxes, sizes, classes, legalized):
    scale = floorplan["scale"]
    crossed = []
    for x, y, count, step in floorplan["rows"]:
        row = (x / scale, y / scale, (x + count * step) / scale, y / scale + 0.27)
        for name, (left, bottom, right, upper, *_rest) in boxes.items():
            if row[0] < right + HALO_UM - 1e-6 and left - HALO_UM + 1e-6 < row[2] and \
                    row[1] < upper + HALO_UM - 1e-6 and bottom - HALO_UM + 1e-6 < row[3]:
                crossed.append(unescape(name))
    checks.record("halos", not crossed and bool(boxes),
                  f"no row within {HALO_UM} um of a macro" if not crossed else f"rows reach into the halo of {sorted(set(crossed))[:3]}")
    if not legalized:
        return
    inside = 0
    for name, (master, x, y, orient) in placed["components"].items():
        if x is None or master not in sizes or classes.get(master, "").startswith("BLOCK"):
            continue
        width, height = sizes[master]
        cx, cy = x / scale + width / 2, y / scale + height / 2
        for left, bottom, right, upper, *_rest in boxes.values():
            if left - HALO_UM < cx < right + HALO_UM and bottom - HALO_UM < cy < upper + HALO_UM:
                inside += 1
                break
    checks.record("keep-outs", inside == 0, f"{inside} placed cells inside a macro or its halo")


def check_pins(checks, design, order):
    scale = design["scale"]
    die = [value / scale for value in design["die"]]
    listed = [port for edge in order.values() for port in edge["ports"]]
    unknown = sorted(set(listed) - set(design["pins"]))
    unlisted = sorted(set(design["pins"]) - set(listed))
    checks.record("pin list", not unknown and not unlisted and len(listed) == len(set(listed)),
                  f"{len(listed)} ports listed, {len(design['pins'])} in the design"
                  + (f", unknown {unknown[:3]}" if unknown else "") + (f", unlisted {unlisted[:3]}" if unlisted else ""))
    for edge, entry in order.items():
        wrong, positions = [], []
        for port in entry["ports"]:
            layer, x, y = design["pins"].get(port, (None, None, None))
            if layer is None:
                wrong.append(f"{port} unplaced")
                continue
            x, y = x / scale, y / scale
            side = {abs(x - die[0]) < 0.5: "west", abs(x - die[2]) < 0.5: "east",
                    abs(y - die[1]) < 0.5: "south", abs(y - die[3]) < 0.5: "north"}.get(True)
            if side != edge or layer != entry["layer"]:
                wrong.append(f"{port} on {side} {layer}")
            positions.append(x if edge in ("south", "north") else y)
        falling = entry["direction"] in ("east-to-west", "north-to-south")
        steps = [b - a for a, b in zip(positions, positions[1:])]
        in_order = all((step < 0) if falling else (step > 0) for step in steps)
        checks.record(f"pins {edge}", not wrong and in_order,
                      f"{len(entry['ports'])} ports on {entry['layer']}, {entry['direction']}"
                      + (f", wrong {wrong[:3]}" if wrong else "") + ("" if in_order else ", out of order"))


def check_layers(checks, design, flow_dir):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"set_routing_layers(?: -\w+ M\d+-M\d+)+", text):
            settings += [(path, top) for top in re.findall(r"-\w+ M\d+-(M\d+)", match.group(0))]
        for match in re.finditer(r"-top_routing_layer (M\d+)", text):
            settings.append((path, match.group(1)))
    high = [f"{os.path.basename(path)} {layer}" for path, layer in settings if LAYERS[layer] > TOP_SIGNAL_LAYER]
    checks.record("routing layers", bool(settings) and not high,
                  f"{len(settings)} settings in flow/, none above M{TOP_SIGNAL_LAYER}" if not high else f"above M{TOP_SIGNAL_LAYER}: {high}")
    above = sorted(layer for layer in design["wire_layers"] if LAYERS[layer] > TOP_SIGNAL_LAYER)
    pins_above = sorted({layer for layer, *_ in design["pins"].values() if layer and LAYERS.get(layer, 0) > TOP_SIGNAL_LAYER})
    supplies = design["supply_pins"]
    checks.record("supply pins", bool(supplies) and all(layer == "M9" for layer in supplies.values()),
                  f"{sorted(supplies)} on {sorted(set(map(str, supplies.values())))}")
    checks.record("signal wires", not above and not pins_above,
                  f"signal wires on {sorted(design['wire_layers']) or 'no layer yet'}, pins below M{TOP_SIGNAL_LAYER + 1}"
                  if not above and not pins_above else f"signal wires or pins on {above + pins_above}")


def clock_of(design, inst, drivers):
    """The clock port that reaches a register, traced back through buffers and clock gates."""
    net = design["pin_net"].get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        source = drivers.get(net)
        if source is None:
            return None
        owner, pin = source
        if owner == "PIN":
            return pin
        net = design["pin_net"].get((owner, "CLK")) or design["pin_net"].get((owner, "A"))
    return None


def through_buffers(design, loads, net):
    """Scan inputs and ports that a net reaches directly or through buffers and inverters."""
    found = []
    pending = [net]
    # repair puts buffers and inverter pairs on scan links
    for _ in range(100):
        following = []
        for current in pending:
            for owner, pin in loads[current]:
                if pin == "SI" or owner == "PIN":
                    found.append((owner, pin))
                elif pin == "A" and design["components"].get(owner, ("",))[0].startswith(("BUF", "INV")):
                    following.append(design["pin_net"].get((owner, "Y")))
        pending = [item for item in following if item is not None]
        if not pending:
            break
    return found


def check_chains(checks, design, table):
    pin_net = {}
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                if pin.startswith(("scan_in", "clk_")) or pin == "scan_en":
                    drivers[net] = (owner, pin)
                else:
                    loads[net].append((owner, pin))
            elif pin in ("Y", "QN", "Q", "GCLK"):
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))
    design["pin_net"] = pin_net
    lengths = {}
    traced = {}
    for chain in range(CORE_CHAINS + 1):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members, clocks, ending = [], set(), None
        while net is not None and len(members) < 200000:
            reached = through_buffers(design, loads, net)
            following = [owner for owner, pin in reached if pin == "SI"]
            if len(following) != 1:
                ports = [pin for owner, pin in reached if owner == "PIN" and pin.startswith("scan_out")]
                ending = ports[0] if len(ports) == 1 and not following else None
                break
            members.append(following[0])
            clocks.add(clock_of(design, following[0], drivers))
            net = pin_net.get((following[0], "QN"))
        wanted = "clk_ctrl" if chain == CORE_CHAINS else "clk_core"
        passed = bool(members) and ending == f"scan_out[{chain}]" and clocks == {wanted}
        lengths[chain] = len(members)
        traced[chain] = [unescape(name) for name in members]
        checks.record(f"scan chain {chain}", passed,
                      f"{len(members)} flip-flops on {sorted(c or 'no clock' for c in clocks)}, ends at {ending}")
    core = [lengths[chain] for chain in range(CORE_CHAINS)]
    checks.record("scan balance", max(core) - min(core) <= 1 and min(core) > 0,
                  f"core chains {min(core)} to {max(core)} flip-flops")
    if table:
        with open(table) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle][1:]
        agree = len(rows) == CORE_CHAINS + 1 and all(int(row[2]) == lengths[int(row[0])] for row in rows)
        checks.record("scan table", agree, f"{len(rows)} chains in {os.path.basename(table)}, lengths as traced" if agree
                      else f"{os.path.basename(table)} disagrees with the traced chains")
    return traced


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed or routed design")
    parser.add_argument("--pin-order", default=os.path.join(root, "constraints", "pin_order.txt"))
    parser.add_argument("--chains", help="scan_chains.tsv of the stitching")
    parser.add_argument("--flow", default=os.path.join(root, "flow"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--legalized", action="store_true", help="the placed DEF is legalized, so no cell may stand in a halo")
    parser.add_argument("--report", help="file that gets a copy of the results")
    args = parser.parse_args()

    checks = Checks()
    try:
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(args.lef_dir, name) for name in ("fakeram_256x64.lef", "fakeram7_64x28.lef")]
        sizes, classes = read_lef_sizes(lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        order = expand_pin_order(args.pin_order)
        floorplan["core"] = core_box(floorplan)
        check_utilization(checks, floorplan, sizes)
        boxes = check_macros(checks, placed, sizes, floorplan["core"])
        check_halos(checks, floorplan, placed, boxes, sizes, classes, args.legalized)
        check_pins(checks, placed, order)
        check_layers(checks, placed, args.flow)
        check_chains(checks, placed, args.chains)
    except (OSError, ValueError, KeyError, IndexError) as error:
        checks.record("inputs", False, f"{type(error).__name__}: {error}")

    text = "\n".join(checks.lines) + f"\n{'FAIL' if checks.failed else 'PASS'}: {checks.failed} of {len(checks.lines)} checks failed\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
