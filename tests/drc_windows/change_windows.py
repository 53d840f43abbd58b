#!/usr/bin/env python3
# ==================================================================
# change_windows.py   DRC windows that hold a change in metal
# ==================================================================
"""List the die's DRC windows that the changed nets of a change list
touch, and, given the window places of drc runs (locate_windows.py
outputs), the runs that drew each of them.

Fails when a net of the change list is not routed in the DEF, when a
places file has no PASS line or another grid, or when a window of the
change was drawn by no run.
"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0


def read_def(path, wanted):
    units = None
    die = None
    nets = {}
    current = None
    text = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("NETS "):
                section = "NETS"
                continue
            elif line.startswith("END NETS"):
                section = None
            if section != "NETS":
                continue
            words = line.split()
            if words and words[0] == "-":
                current = words[1] if words[1] in wanted else None
                text = []
            if current is not None:
                text.append(line)
                if line.rstrip().endswith(";"):
                    nets[current] = " ".join(text)
                    current = None
    if units is None or die is None:
        sys.exit(f"FAIL no UNITS or DIEAREA in {path}")
    return units, die, nets


def segments(text):
    """Boxes of the wires and vias of a net's routing, in DEF units."""
    boxes = []
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split("RECT")[0])
        last = None
        coordinates = []
        for x, y in points:
            x = int(x) if x != "*" else last[0]
            y = int(y) if y != "*" else last[1]
            last = (x, y)
            coordinates.append(last)
        for index, point in enumerate(coordinates):
            other = coordinates[index + 1] if index + 1 < len(coordinates) else point
            boxes.append((min(point[0], other[0]), min(point[1], other[1]),
                          max(point[0], other[0]), max(point[1], other[1])))
    return boxes


def read_places(path):
    grid = None
    places = set()
    passed = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# grid (\d+) x (\d+),", line)
            if match:
                grid = (int(match.group(1)), int(match.group(2)))
            elif line.startswith("PASS "):
                passed = True
            elif line.strip() and not line.startswith("#"):
                fields = line.split()
                if len(fields) != 6:
                    raise ValueError(f"{path}: unread line: {line.strip()}")
                places.add((int(fields[1]), int(fields[2])))
    if grid is None or not passed:
        raise ValueError(f"{path}: no grid or no PASS line")
    return grid, places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="changed DEF")
    parser.add_argument("--changes", required=True, help="change list (changes.rpt)")
    parser.add_argument("places", nargs="*", help="locate_windows.py outputs, one per full drc run")
    args = parser.parse_args()

    wanted = set()
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "net":
                wanted.add(words[1])
    if not wanted:
        print(f"FAIL no changed net in {args.changes}")
        return 1
    units, die, nets = read_def(args.def_path, wanted)
    missing = sorted(wanted - set(nets))
    if missing:
        print(f"FAIL {len(missing)} changed nets not in the DEF, first {missing[0]}")
        return 1

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    pitch_x = width / columns
    pitch_y = height / rows
    windows = {}
    for name, text in sorted(nets.items()):
        boxes = segments(text)
        if not boxes:
            print(f"FAIL net {name} has no wiring")
            return 1
        for left, bottom, right, top in boxes:
            for column in range(int(left / units // pitch_x), int(right / units // pitch_x) + 1):
                for row in range(int(bottom / units // pitch_y), int(top / units // pitch_y) + 1):
                    windows.setdefault((min(column, columns - 1), min(row, rows - 1)), set()).add(name)
    print(f"# grid {columns} x {rows}, pitch {pitch_x:.3f} x {pitch_y:.3f} um")
    print(f"# {len(nets)} changed nets touch {len(windows)} windows (column row nets)")

    drawn = {place: 0 for place in windows}
    for path in args.places:
        try:
            grid, places = read_places(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        if grid != (columns, rows):
            print(f"FAIL {path}: grid {grid}, not {(columns, rows)}")
            return 1
        for place in places & set(windows):
            drawn[place] += 1
    for place in sorted(windows):
        print(f"{place[0]} {place[1]} {len(windows[place])} drawn {drawn[place]}")
    if args.places:
        undrawn = sorted(place for place, count in drawn.items() if not count)
        if undrawn:
            print(f"FAIL {len(undrawn)} of {len(windows)} windows of the change undrawn by {len(args.places)} runs: "
                  + " ".join(f"({column}, {row})" for column, row in undrawn))
            return 1
        print(f"PASS all {len(windows)} windows of the change drawn by {len(args.places)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
