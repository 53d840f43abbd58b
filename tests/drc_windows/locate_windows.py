#!/usr/bin/env python3
# ==================================================================
# locate_windows.py   Grid place of each DRC window clip
# ==================================================================
"""Place each clip that the sign-off's drc check writes on the die's grid.

Reads drc/windowK.gds of one sign-off output folder and the DIEAREA of a
DEF. It judges no rule and reads no marker.
"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db
import numpy

# Shapes of a clip reach about 0.6 um past its window, and a few of a
# sparse clip by the die edge reach further.
WINDOW_UM = 10.0
MARGIN_UM = 1.0
LEAST_SHARE = 0.95
MOST_RUNNER_UP = 0.9


def die_size(def_path):
    pattern = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.search(line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
    sys.exit(f"FAIL no DIEAREA in {def_path}")


def shape_boxes(path, width, height):
    # The die boundary is kept whole in every clip and is left out.
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    boxes = []
    for layer in layout.layer_indexes():
        for shape in tops[0].begin_shapes_rec(layer).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() >= width - 0.01 and box.height() >= height - 0.01:
                continue
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise ValueError("no shape besides the die boundary")
    return numpy.array(boxes)


def touch_shares(boxes, column_pitch, row_pitch, columns, rows):
    # A clip keeps every cell and wire that touches its window, whole, so
    # nearly all of its shapes touch the window and a few reach further.
    left, bottom, right, top = boxes.T
    shares = {}
    for column in range(columns):
        in_column = (left <= (column + 1) * column_pitch + MARGIN_UM) & (right >= column * column_pitch - MARGIN_UM)
        for row in range(rows):
            in_row = (bottom <= (row + 1) * row_pitch + MARGIN_UM) & (top >= row * row_pitch - MARGIN_UM)
            shares[(column, row)] = float(numpy.mean(in_column & in_row))
    return sorted(shares.items(), key=lambda item: -item[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="sign-off output folder (holds drc/windowK.gds)")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    # The windows split the die evenly, so their pitch is a little under
    # 10 um (9.862 x 9.855 um on a die of 187.38 x 118.26 um).
    width, height = die_size(args.def_path)
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    column_pitch = width / columns
    row_pitch = height / rows

    clips = glob.glob(os.path.join(args.folder, "drc", "window*.gds"))
    numbers = sorted(int(re.search(r"window(\d+)\.gds$", clip).group(1)) for clip in clips)
    if not numbers:
        print(f"FAIL no clip in {args.folder}/drc")
        return 1
    if numbers != list(range(len(numbers))):
        print(f"FAIL clip numbers are not 0 to {len(numbers) - 1}")
        return 1

    print(f"# grid {columns} x {rows}, pitch {column_pitch:.3f} x {row_pitch:.3f} um")
    print("# clip column row shapes share runner_up")
    failures = 0
    seen = {}
    for number in numbers:
        path = os.path.join(args.folder, "drc", f"window{number}.gds")
        try:
            boxes = shape_boxes(path, width, height)
        except Exception as error:
            print(f"FAIL window{number}: {error}")
            failures += 1
            continue
        ranked = touch_shares(boxes, column_pitch, row_pitch, columns, rows)
        place, share = ranked[0]
        runner_place, runner_up = ranked[1]
        if share < LEAST_SHARE or runner_up > MOST_RUNNER_UP:
            print(f"FAIL window{number}: {share:.4f} of its shapes touch {place}, "
                  f"{runner_up:.4f} touch {runner_place}")
            failures += 1
            continue
        if place in seen:
            print(f"FAIL window{number} and window{seen[place]} both lie at {place}")
            failures += 1
        seen[place] = number
        print(f"{number} {place[0]} {place[1]} {len(boxes)} {share:.4f} {runner_up:.4f}")

    if failures:
        print(f"FAIL {failures} of {len(numbers)} clips unplaced or on a place taken")
        return 1
    print(f"PASS {len(numbers)} clips on {len(seen)} grid places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
