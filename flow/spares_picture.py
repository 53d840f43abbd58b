#!/usr/bin/env python3
# ==================================================================
# spares_picture.py   Spare groups and used spare cells over the layout
# ==================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP).*")


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# Spare report
# ------------------------------------------------------------------
def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"no spare report {path}")
    groups, cells, ends = {}, {}, []
    group = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "group" and len(words) == 9 and words[2] == "centre" and words[7] == "cells" \
                    and words[8].isdigit():
                group = words[1]
                groups[group] = {"cells": [], "count": int(words[8]), "tie": None}
            elif words[0] == "cell" and len(words) >= 10 and words[8] == "dont_touch":
                if words[1] != group:
                    raise InputError(f"{path}:{number}: cell {words[2]} outside the record of its group {words[1]}")
                cells[words[2]] = {"group": words[1], "master": words[3]}
                groups[group]["cells"].append(words[2])
            elif words[0] == "net" and len(words) == 6 and words[2] == "dont_touch" and words[4] == "loads":
                if group is None or groups[group]["tie"] is not None:
                    raise InputError(f"{path}:{number}: net {words[1]} is not the first net of a group")
                groups[group]["tie"] = words[1]
            elif words[0] == "end" and len(words) == 5 and words[1] == "groups" and words[3] == "cells":
                ends.append((int(words[2]), int(words[4])))
            else:
                raise InputError(f"{path}:{number}: cannot read: {line.strip()}")
    if ends != [(len(groups), len(cells))]:
        raise InputError(f"{path}: the end line does not count {len(groups)} groups and {len(cells)} cells")
    for name, record in groups.items():
        if len(record["cells"]) != record["count"]:
            raise InputError(f"{path}: group {name} lists {len(record['cells'])} of its {record['count']} cells")
        if record["tie"] is None:
            raise InputError(f"{path}: group {name} has no tie net")
    return groups, cells


# ------------------------------------------------------------------
# LEF: sizes, classes and signal pins
# ------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = masters.setdefault(words[1], {"size": None, "class": None, "pins": {}})
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1].rstrip(";")
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1].rstrip(";")
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    pin = None
    return masters


# ------------------------------------------------------------------
# DEF: die, placed components and the nets of the spare cells
# ------------------------------------------------------------------
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path, spare_names):
    if not os.path.isfile(path):
        raise InputError(f"no DEF {path}")
    units = die = None
    components = {}
    nets = {}
    section = None
    statement = []
    net = None
    connections = []
    inside = []
    open_list = False
    depth = 0

    def close_net():
        if net is not None and any(instance in spare_names for instance, _ in connections):
            nets[net] = list(connections)

    with open(path) as source:
        for line in source:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                    xs, ys = [x for x, _ in points], [y for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue

            if text.startswith("END "):
                if section == "NETS":
                    close_net()
                    net = None
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(text)
                if text.endswith(";"):
                    words = " ".join(statement).split()
                    placement = PLACEMENT.search(" ".join(statement))
                    if len(words) >= 3 and words[0] == "-":
                        components[words[1]] = {
                            "master": words[2],
                            "place": (int(placement.group(2)), int(placement.group(3)), placement.group(4))
                            if placement else None}
                    statement = []
                continue

            # Connections come first in a net, up to its first '+'; the
            # routing after it is skipped.
            words = text.split()
            if words[:1] == ["-"]:
                close_net()
                net, connections, inside, open_list, depth = words[1], [], [], True, 0
                words = words[2:]
            if not open_list:
                continue
            for word in words:
                if word == "(":
                    depth, inside = 1, []
                elif word == ")":
                    depth = 0
                    if len(inside) >= 2:
                        connections.append((inside[0], inside[1]))
                elif depth:
                    inside.append(word)
                elif word in ("+", ";"):
                    open_list = False
                    break

    if units is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    if not components:
        raise InputError(f"{path} has no COMPONENTS")
    return units, die, components, nets


# ------------------------------------------------------------------
# Used spare cells
# ------------------------------------------------------------------
def used_cells(groups, cells, masters, components, nets):
    """A gate is used when an input leaves its group's tie net or its
    output drives a load, a flip-flop when its D leaves the tie net, and
    the tie cell when its net reaches a cell outside its group."""
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in cells:
                pin_net[(instance, pin)] = net

    used = {}
    for name, cell in cells.items():
        if name not in components:
            raise InputError(f"spare cell {name} of the report is not in the DEF")
        master = components[name]["master"]
        if master != cell["master"]:
            raise InputError(f"spare cell {name} is {master} in the DEF and {cell['master']} in the report")
        if master not in masters:
            raise InputError(f"no LEF macro {master} of spare cell {name}")
        if components[name]["place"] is None:
            raise InputError(f"spare cell {name} is not placed in the DEF")
        pins = {pin: item for pin, item in masters[master]["pins"].items() if item["use"] not in ("POWER", "GROUND")}
        inputs = [pin for pin, item in pins.items() if item["direction"] == "INPUT"]
        outputs = [pin for pin, item in pins.items() if item["direction"] == "OUTPUT"]
        tie = groups[cell["group"]]["tie"]
        reasons = []

        if "CLK" in pins:
            held = ["D"]
        else:
            held = inputs
        for pin in held:
            net = pin_net.get((name, pin))
            if net != tie:
                reasons.append(f"{pin} on {net}" if net else f"{pin} on no net")

        if "CLK" not in pins and inputs:
            for pin in outputs:
                net = pin_net.get((name, pin))
                if net and len(nets[net]) > 1:
                    loads = len(nets[net]) - 1
                    reasons.append(f"{pin} drives {net} ({loads} {'load' if loads == 1 else 'loads'})")
        if not inputs:
            group_cells = set(groups[cell["group"]]["cells"])
            outside = [instance for instance, _ in nets.get(tie, []) if instance not in group_cells]
            if outside:
                reasons.append(f"{tie} reaches {', '.join(sorted(set(outside)))}")
        if reasons:
            used[name] = reasons
    return used


# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------
def outline(component, masters, units):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def draw(args, units, die, components, masters, groups, cells, used):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    um = units

    styles = [
        # name, fill, frame, dither, frame width
        ("cells", 0xd0d0d0, 0xd0d0d0, 0, 0),
        ("macros", 0xf2f2f2, 0x303030, 0, 2),
        ("die", 0xffffff, 0x000000, 1, 2),
        ("spares", 0x2060c0, 0x2060c0, 0, 1),
        ("groups", 0x2060c0, 0x2060c0, 1, 2),
        ("used groups", 0xd02020, 0xd02020, 1, 3),
        ("used", 0xd02020, 0xd02020, 0, 1),
        ("labels", 0xffffff, 0xffffff, 1, 0),
    ]
    # Texts take the view's text colour. Their own layer is drawn white,
    # so that no origin mark shows under a label.
    layers = {name: layout.layer(number + 1, 0) for number, (name, *_) in enumerate(styles)}

    def box(name, item):
        top.shapes(layers[name]).insert(item)

    box("die", db.Box(*die))
    for name, component in components.items():
        master = masters.get(component["master"])
        if component["place"] is None or master is None or master["size"] is None:
            continue
        if master["class"] == "BLOCK":
            box("macros", outline(component, masters, units))
        elif name not in cells and not PHYSICAL_ONLY.fullmatch(component["master"]):
            box("cells", outline(component, masters, units))

    # Each group is marked by a frame 1.5 um outside its cells, a used
    # cell by a box 0.4 um outside its outline, so that both show at
    # about 6 pixels to the micron.
    used_groups = 0
    for group, record in groups.items():
        bounds = db.Box()
        for name in record["cells"]:
            cell_box = outline(components[name], masters, units)
            bounds += cell_box
            box("used" if name in used else "spares", cell_box.enlarged(round(0.4 * um)) if name in used else cell_box)
        in_use = any(name in used for name in record["cells"])
        used_groups += in_use
        box("used groups" if in_use else "groups", bounds.enlarged(round(1.5 * um)))
        index = group.rsplit("_", 1)[-1]
        top.shapes(layers["labels"]).insert(db.Text(index, db.Trans(bounds.left, bounds.top + round(1.7 * um))))

    # Legend below the die
    row = die[1] - round(5 * um)
    column = die[0]
    entries = [("cells", "standard cell"), ("macros", "macro"), ("spares", "spare cell"),
               ("groups", "spare group"), ("used", "used spare cell"), ("used groups", "group with a used cell")]
    for name, text in entries:
        box(name, db.Box(column, row, column + round(4 * um), row + round(2.5 * um)))
        top.shapes(layers["labels"]).insert(db.Text(text, db.Trans(column + round(5.5 * um), row)))
        column += round((12 + 1.25 * len(text)) * um)
    summary = (f"{args.def_file}: {len(groups)} spare groups, {len(cells)} spare cells, "
               f"{len(used)} used in {used_groups} {'group' if used_groups == 1 else 'groups'}")
    top.shapes(layers["labels"]).insert(db.Text(summary, db.Trans(die[0], row - round(5 * um))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#202020")
    view.set_config("default-text-size", "1")
    view.set_config("text-font", "0")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    for number, (name, fill, frame, dither, width) in enumerate(styles):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Drawn beside the output and renamed, so that a failed run leaves an
    # earlier picture as it was
    frame = db.Box(die[0], row - round(8 * um), die[2], die[3]).enlarged(round(2 * um))
    height = round(args.width * frame.height() / frame.width())
    partial = f"{os.path.splitext(args.out)[0]}.partial.png"
    view.save_image_with_options(partial, args.width, height, 1, 1, 1, frame.to_dtype(layout.dbu), False)
    if not os.path.isfile(partial) or os.path.getsize(partial) == 0:
        raise InputError(f"no picture was written to {partial}")
    os.replace(partial, args.out)
    return used_groups


def main():
    parser = argparse.ArgumentParser(description="Draw the spare groups and used spare cells of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="spare report of the place stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1200, help="pixels")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        raise InputError(f"no DEF {args.def_file}")
    groups, cells = read_report(args.report)
    masters = read_lefs(args.lef)
    units, die, components, nets = read_def(args.def_file, set(cells))
    used = used_cells(groups, cells, masters, components, nets)
    for name in sorted(used):
        print(f"spares_picture: used {name}: {'; '.join(used[name])}")

    if os.path.dirname(args.out):
        os.makedirs(os.path.dirname(args.out), exist_ok=True)
    used_groups = draw(args, units, die, components, masters, groups, cells, used)
    print(f"spares_picture: {len(groups)} groups, {len(cells)} cells, {len(used)} used in {used_groups} "
          f"{'group' if used_groups == 1 else 'groups'}, {args.out} ({os.path.getsize(args.out)} bytes)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"spares_picture: FAIL: {error}")
        sys.exit(1)
