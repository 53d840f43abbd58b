#!/usr/bin/env python3
# ==================================================================
# compare.py   Setup reserve of two layouts by path class
# ==================================================================
"""Setup reserve of two layouts side by side, by path class, from the
classes.tsv that tests/reserve/run.sh writes for each. Both runs must be
at one grade with the same classes."""

import argparse
import os
import sys

COLUMNS = ["class", "startpoint", "endpoint", "title", "endpoints", "under", "between", "worst_ps", "worst_endpoint"]


def read_table(path):
    if os.path.isdir(path):
        path = os.path.join(path, "classes.tsv")
    header, rows = {}, {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
        elif fields == COLUMNS:
            header["columns"] = True
        elif len(fields) == len(COLUMNS) and "columns" in header and fields[0] not in rows:
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("endpoints", "under", "between"):
                    row[key] = int(row[key])
                row["worst_ps"] = None if row["worst_ps"] == "-" else float(row["worst_ps"])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line: {line}") from None
            rows[fields[0]] = row
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    for key in ("grade", "layout", "columns"):
        if key not in header:
            raise ValueError(f"{path}: no {key} line")
    for name in ("others", "ports", "register_to_register"):
        if name not in rows:
            raise ValueError(f"{path}: no {name} row")
    return path, header, rows


def figure(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="reserve folder or classes.tsv of the first layout")
    parser.add_argument("after", help="reserve folder or classes.tsv of the second layout")
    args = parser.parse_args()

    before_path, before_header, before = read_table(args.before)
    after_path, after_header, after = read_table(args.after)
    if before_header["grade"] != after_header["grade"]:
        raise ValueError(f"{before_path} is at {before_header['grade']} MHz, {after_path} at {after_header['grade']} MHz")
    rules = [[row[key] for key in ("class", "startpoint", "endpoint", "title")] for row in before.values()]
    if rules != [[row[key] for key in ("class", "startpoint", "endpoint", "title")] for row in after.values()]:
        raise ValueError(f"{before_path} and {after_path} were run with other classes")

    print(f"Setup reserve by path class at SS, {before_header['grade']} MHz")
    print(f"Before: {before_header['layout']}")
    print(f"After:  {after_header['layout']}")
    print()
    print(f"  {'Class':44s} {'Endpoints':>13s} {'Under 100':>11s} {'100 to 150':>11s} {'Worst ps':>25s}")
    print(f"  {'':44s} {'before':>6s} {'after':>6s} {'before':>5s} {'after':>5s} {'before':>5s} {'after':>5s} "
          f"{'before':>8s} {'after':>8s} {'change':>7s}  Worst endpoint after, where it moved")
    spent = []
    for name, old in before.items():
        new = after[name]
        change = None if old["worst_ps"] is None or new["worst_ps"] is None else new["worst_ps"] - old["worst_ps"]
        moved = new["worst_endpoint"] if new["worst_endpoint"] != old["worst_endpoint"] else ""
        print(f"  {old['title'][:44]:44s} {old['endpoints']:6d} {new['endpoints']:6d} {old['under']:5d} "
              f"{new['under']:5d} {old['between']:5d} {new['between']:5d} {figure(old['worst_ps']):>8s} "
              f"{figure(new['worst_ps']):>8s} {figure(change):>7s}  {moved}".rstrip())
        if change is not None and change < 0 and name not in ("ports", "register_to_register"):
            spent.append(f"{name} {change:+.1f}")
    print()
    print(f"Classes whose worst slack fell: {', '.join(spent) or 'none'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL reserve compare: {error}")
        sys.exit(1)
