#!/usr/bin/env python3
"""Windows of the die that sign-off DRC runs covered, from the clipped layouts they left."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# the deck's window grid of each part's die: 25 x 17 of the four-line part, 26 x 17 of the eight-line part
COLUMNS = 25
ROWS = 17


def window_cells(folder, width, height):
    cells = set()
    layouts = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not layouts:
        raise RuntimeError(f"no window layouts in {folder}/drc")
    for path in layouts:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()

        # the clip keeps whole cells and straps run across the die, so the window is the largest
        # layer extent that fits one window and a half; first metal alone misplaces a window over a
        # macro, where only a cell at its edge has any
        best = None
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            extent = region.bbox().to_dtype(layout.dbu)
            if extent.width() > 1.5 * width / COLUMNS or extent.height() > 1.5 * height / ROWS:
                continue
            if best is None or extent.area() > best.area():
                best = extent
        if best is None:
            raise RuntimeError(f"{path} holds no layer that fits a window")
        column = int(best.center().x // (width / COLUMNS))
        row = int(best.center().y // (height / ROWS))
        cells.add((column, row))
    if len(cells) != len(layouts):
        raise RuntimeError(f"{folder}: {len(layouts)} windows map to {len(cells)} grid cells")
    return cells


def read_def(path):
    """Placed cells and the routing text of each net of a DEF."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise RuntimeError(f"{path}: no UNITS line")
    scale = int(units.group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise RuntimeError(f"{path}: no COMPONENTS or NETS section")
    cells = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         components.group(1), re.M):
        if not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            cells[name] = (int(x) / scale, int(y) / scale)
    routes = {}
    for block in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        name = block.split(None, 1)[0]
        routes[name] = block[block.find("+ ROUTED"):] if "+ ROUTED" in block else ""
    return scale, cells, routes


def route_cells(route, scale, width, height):
    """Grid cells that the straight segments of a net's routing pass through."""
    cells = set()
    step_x, step_y = width / COLUMNS, height / ROWS
    for segment in re.split(r"\bNEW\b|\+ ROUTED", route):
        # a patch's rectangle is given relative to the point before it
        segment = re.sub(r"RECT \( [^)]*\)", "", segment)
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", segment):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x) / scale, last_y if y == "*" else int(y) / scale))
        for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
            for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
                x = x0 + (x1 - x0) * fraction
                y = y0 + (y1 - y0) * fraction
                cells.add((int(x // step_x), int(y // step_y)))
    return cells


def main():
    global COLUMNS, ROWS
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--base-def", help="final DEF of the layout that an ECO started from")
    parser.add_argument("--def", dest="layout_def", help="final DEF of the ECO")
    parser.add_argument("--columns", type=int, default=COLUMNS, help="windows across the die")
    parser.add_argument("--rows", type=int, default=ROWS, help="windows up the die")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that ran drc")
    arguments = parser.parse_args()
    COLUMNS, ROWS = arguments.columns, arguments.rows
    if bool(arguments.base_def) != bool(arguments.layout_def):
        raise RuntimeError("--base-def and --def go together")

    union = set()
    for folder in arguments.runs:
        cells = window_cells(folder, arguments.width, arguments.height)
        new = len(cells - union)
        union |= cells
        print(f"{folder}: {len(cells)} windows, {new} not covered before, {len(union)} of {COLUMNS * ROWS} so far")
    print(f"covered: {len(union)} of {COLUMNS * ROWS} windows ({100 * len(union) / (COLUMNS * ROWS):.0f}%)")
    if not arguments.layout_def:
        return

    # windows that hold a cell that the ECO added or a net whose wires it changed
    scale, base_cells, base_routes = read_def(arguments.base_def)
    _, cells, routes = read_def(arguments.layout_def)
    added = [name for name in cells if name not in base_cells]
    rerouted = [name for name, route in routes.items() if base_routes.get(name) != route]
    if not added and not rerouted:
        raise RuntimeError("the two layouts do not differ")
    touched = set()
    for name in added:
        x, y = cells[name]
        touched.add((int(x // (arguments.width / COLUMNS)), int(y // (arguments.height / ROWS))))
    for name in rerouted:
        touched |= route_cells(routes[name], scale, arguments.width, arguments.height)
    missed = sorted(touched - union)
    print(f"changed: {len(added)} cells added, {len(rerouted)} nets with new wires, in {len(touched)} windows, "
          f"{len(touched) - len(missed)} of them checked")
    for column, row in missed:
        print(f"  not checked: window column {column}, row {row}")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        sys.exit(1)
