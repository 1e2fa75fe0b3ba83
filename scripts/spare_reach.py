#!/usr/bin/env python3
"""Reach of the spare groups in a final layout: distances from logic cells to the nearest group, and the
spares around the units that a register-map change touches. Writes a report for the spare record; it judges
nothing, and stops on a file it cannot read."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*)$")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
UNIT = re.compile(r"^(u_[a-z_]+)")


def read_def(path):
    """Placed standard cells and macros of a DEF, as name -> (master, x_um, y_um)."""
    units = None
    cells = {}
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending.strip())
            pending = ""
            if not match:
                continue
            name, master, rest = match.groups()
            place = PLACED.search(rest)
            if place:
                cells[name.replace("\\", "")] = (master, int(place.group(1)), int(place.group(2)))
    if units is None or not cells:
        raise SystemExit(f"spare_reach: no units or no placed components in {path}")
    return {name: (master, x / units, y / units) for name, (master, x, y) in cells.items()}


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        need = {"instance", "cell", "group", "x_um", "y_um", "clock"}
        if not need <= set(header):
            raise SystemExit(f"spare_reach: {path} lacks columns {sorted(need - set(header))}")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    if not rows:
        raise SystemExit(f"spare_reach: {path} holds no spare cell")
    return rows


def nearest(points, centres, bucket=10.0):
    grid = defaultdict(list)
    for group, (x, y) in centres.items():
        grid[(int(x // bucket), int(y // bucket))].append((group, x, y))
    reach = max(abs(i) for key in grid for i in key) + 2
    result = {}
    for name, (x, y) in points.items():
        column, row = int(x // bucket), int(y // bucket)
        best = (math.inf, None)
        for ring in range(reach * 2):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for group, gx, gy in grid.get((i, j), ()):
                        distance = math.hypot(gx - x, gy - y)
                        if distance < best[0]:
                            best = (distance, group)
            if best[0] <= ring * bucket:
                break
        result[name] = best
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--spares", required=True, help="spare table written by check_spares.py")
    parser.add_argument("--around", nargs="+", default=["u_ctrl_regs", "u_ctrl_core"],
                        help="units whose neighbourhood is counted")
    parser.add_argument("--margin", type=float, default=10.0, help="um around the units' cells")
    arguments = parser.parse_args()

    cells = read_def(arguments.def_path)
    table = read_table(arguments.spares)
    members = defaultdict(list)
    for row in table:
        members[row["group"]].append(row)
    centres = {}
    for group, rows in members.items():
        points = [(cells[row["instance"]][1], cells[row["instance"]][2]) for row in rows if row["instance"] in cells]
        if len(points) != len(rows):
            raise SystemExit(f"spare_reach: group {group} has cells missing from the DEF")
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    logic = {name: (x, y) for name, (master, x, y) in cells.items()
             if not name.startswith("spare_") and not PHYSICAL.match(master) and "fakeram" not in master}
    distances = nearest(logic, centres)
    values = sorted(distance for distance, _ in distances.values())
    out = [f"logic cells: {len(values)}, spare groups: {len(centres)}"]
    for share in (50, 90, 99, 99.9):
        out.append(f"distance to the nearest group, {share}th percentile: "
                   f"{values[min(len(values) - 1, int(len(values) * share / 100))]:.1f} um")
    out.append(f"distance to the nearest group, largest: {values[-1]:.1f} um")
    for bound in (15.0, 20.0, 25.0):
        beyond = [name for name, (distance, _) in distances.items() if distance > bound]
        by_unit = Counter((UNIT.match(name).group(1) if UNIT.match(name) else "top level") for name in beyond)
        detail = ", ".join(f"{unit} {count}" for unit, count in by_unit.most_common())
        out.append(f"cells beyond {bound:.0f} um: {len(beyond)}" + (f" ({detail})" if detail else ""))

    boxes = []
    for unit in arguments.around:
        xs = [x for name, (x, y) in logic.items() if name.startswith(unit + ".")]
        ys = [y for name, (x, y) in logic.items() if name.startswith(unit + ".")]
        if not xs:
            raise SystemExit(f"spare_reach: no cell of {unit} in the DEF")
        boxes.append((min(xs) - arguments.margin, min(ys) - arguments.margin,
                      max(xs) + arguments.margin, max(ys) + arguments.margin))
    near = Counter()
    groups_near = set()
    for group, (x, y) in centres.items():
        if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes):
            groups_near.add(group)
            for row in members[group]:
                kind = f"flip-flops, {row['clock']}" if row["clock"] != "-" else (
                    "ties" if row["cell"].startswith("TIELO") else "gates")
                near[kind] += 1
    out.append(f"groups within {arguments.margin:.0f} um of the cells of {', '.join(arguments.around)}: "
               f"{len(groups_near)} ({', '.join(sorted(groups_near))})")
    out.append("  " + ", ".join(f"{kind} {count}" for kind, count in sorted(near.items())))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
