#!/usr/bin/env python3
# ==================================================================
# coverage.py   Map of the DRC windows drawn by several seeds
# ==================================================================
"""Count how many runs drew each window of the die's grid.

Reads the outputs of locate_windows.py, one file for each run, and prints
the count of each grid place, top row first, and the places that no run
drew. Every file must end in its PASS line and give the same grid.
"""

import argparse
import re
import sys


def read_places(path):
    grid = None
    places = []
    passed = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"# grid (\d+) x (\d+),", line)
            if match:
                grid = (int(match.group(1)), int(match.group(2)))
                continue
            if line.startswith("#") or not line:
                continue
            if line.startswith("PASS "):
                passed = True
                continue
            fields = line.split()
            if len(fields) != 6 or not all(field.replace(".", "").isdigit() for field in fields):
                raise ValueError(f"unread line: {line}")
            places.append((int(fields[1]), int(fields[2])))
    if grid is None:
        raise ValueError("no grid line")
    if not passed:
        raise ValueError("no PASS line")
    return grid, places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="outputs of locate_windows.py")
    args = parser.parse_args()

    grid = None
    counts = {}
    for path in args.files:
        try:
            this_grid, places = read_places(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            return 1
        if grid is not None and this_grid != grid:
            print(f"FAIL {path}: grid {this_grid} differs from {grid}")
            return 1
        grid = this_grid
        for place in places:
            counts[place] = counts.get(place, 0) + 1

    columns, rows = grid
    print(f"# {len(args.files)} runs, grid {columns} x {rows}, runs that drew each window, top row first")
    for row in reversed(range(rows)):
        print(f"{row:4d}" + "".join(f"{counts.get((column, row), 0):3d}" for column in range(columns)))
    print("    " + "".join(f"{column:3d}" for column in range(columns)))
    undrawn = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in counts]
    print(f"drawn {columns * rows - len(undrawn)} of {columns * rows}")
    print("undrawn " + " ".join(f"({column},{row})" for column, row in undrawn))
    return 0


if __name__ == "__main__":
    sys.exit(main())
