#!/usr/bin/env python3
# ==================================================================
# eco_picture.py   Picture of the cells that the ECO added
# ==================================================================
"""Draws the die, the macros, the release's standard cells and the cells
that an ECO added (instances named in the ECO's changes report) into a
PNG, from the final DEF and the LEF sizes."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True, help="changes.rpt of the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    added = {line.split()[1].replace("\\", "") for line in open(args.changes)
             if line.startswith("added ") and not line.split()[1].isdigit()}
    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layers = {name: layout.layer(db.LayerInfo(number, 0))
              for number, name in enumerate(["die", "macro", "cell", "added"], start=1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        if name.replace("\\", "") in added:
            layer = "added"
            found += 1
        elif width > 5 and height > 5:
            layer = "macro"
        else:
            layer = "cell"
        top.shapes(layers[layer]).insert(db.DBox(x, y, x + width, y + height))
    if found != len(added):
        raise SystemExit(f"eco_picture: {found} of {len(added)} added cells found in {args.def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    styles = {"die": (0x000000, 0xffffff, 1), "macro": (0x606060, 0xb0b0b0, 0),
              "cell": (0xc8c8c8, 0xe0e0e0, 0), "added": (0xd00000, 0xff2020, 0)}
    for name, (frame, fill, pattern) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[name]
        properties.source_cellview = index
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.width = 2 if name == "added" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {found} added cells drawn into {args.out}")


if __name__ == "__main__":
    main()
