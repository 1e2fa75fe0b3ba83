#!/usr/bin/env python3
"""Windows of the die that sign-off DRC runs covered, from the clipped layouts they left."""

import argparse
import glob
import os
import sys

import klayout.db as db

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

        # the clip keeps whole cells, so the centre of its first metal marks the window
        region = db.Region()
        for layer, datatype in ((21, 0), (19, 0)):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region = db.Region(top.begin_shapes_rec(index))
                if not region.is_empty():
                    break
        if region.is_empty():
            raise RuntimeError(f"{path} holds no metal")
        box = region.bbox().to_dtype(layout.dbu)
        column = int((box.left + box.right) / 2 // (width / COLUMNS))
        row = int((box.bottom + box.top) / 2 // (height / ROWS))
        cells.add((column, row))
    if len(cells) != len(layouts):
        raise RuntimeError(f"{folder}: {len(layouts)} windows map to {len(cells)} grid cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that ran drc")
    arguments = parser.parse_args()

    union = set()
    for folder in arguments.runs:
        cells = window_cells(folder, arguments.width, arguments.height)
        new = len(cells - union)
        union |= cells
        print(f"{folder}: {len(cells)} windows, {new} not covered before, {len(union)} of {COLUMNS * ROWS} so far")
    print(f"covered: {len(union)} of {COLUMNS * ROWS} windows ({100 * len(union) / (COLUMNS * ROWS):.0f}%)")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        sys.exit(1)
