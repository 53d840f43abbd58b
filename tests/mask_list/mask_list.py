#!/usr/bin/env python3
# ==================================================================
# mask_list.py   Mask layers that differ between two GDS files
# ==================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_MASK = re.compile(r"(M|V)([1-9][0-9]*)")

# Area is measured only where it stays cheap: every difference of the
# layer in the top cell, within this many boxes.
AREA_BOX_LIMIT = 20000


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Layer names of the kit
# ------------------------------------------------------------------
def parse_layer(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*(@\d+)?\s*", text)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def kit_layer_names(tech_file):
    """Names of each (layer, datatype) from the technology's layer
    properties, its LEF/DEF layer map and its connectivity symbols."""
    try:
        technology = ElementTree.parse(tech_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the technology {tech_file}: {error}")

    names = {}

    def add(key, source, name):
        names.setdefault(key, []).append((source, name))

    properties_file = technology.findtext("layer-properties_file")
    if not properties_file:
        raise CheckError(f"{tech_file} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_file), properties_file.strip())
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {properties_path}: {error}")
    for entry in properties.iter("properties"):
        key = parse_layer(entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if key and name:
            add(key, "properties", re.sub(r"^\d+\s*/\s*\d+\s*", "", name))

    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            add((int(layer), int(datatype)), "layer map", name)

    for symbol in technology.iter("symbols"):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)(?:\s*-\s*(\d+)/(\d+))?'\s*", symbol.text or "")
        if not match:
            continue
        first = int(match.group(2)), int(match.group(3))
        last = (int(match.group(4)), int(match.group(5))) if match.group(4) else first
        for layer in range(first[0], last[0] + 1):
            for datatype in range(first[1], last[1] + 1):
                add((layer, datatype), "symbol", match.group(1))

    masks = {mask_of(name) for entries in names.values() for _, name in entries}
    for needed in ("M1", "V1"):
        if needed not in masks:
            raise CheckError(f"the technology {tech_file} names no layer {needed}")
    return names


def mask_of(name):
    return re.split(r"[\s.]", name.strip(), maxsplit=1)[0]


def classify(key, names):
    """Display name, mask name and class of a layer. A layer is in the
    metal stack only if every name the kit gives it is the same metal or
    via mask from M1 and V1 up; all else counts as a base layer."""
    entries = names.get(key, [])
    if not entries:
        return "unnamed", "-", "base"
    display = entries[0][1]
    masks = {mask_of(name) for _, name in entries}
    if len(masks) == 1:
        mask = masks.pop()
        return display, mask, "metal" if METAL_MASK.fullmatch(mask) else "base"
    return display, "/".join(sorted(masks)), "base"


# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------
def check_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{path} is empty")


def read_gds(path):
    check_file(path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
    return layout, tops[0]


def used_layers(layout, top):
    """(layer, datatype) -> layer index of every layer with a shape in
    the top cell's tree, and the layers below each cell."""
    tree = set(top.called_cells()) | {top.cell_index()}
    below = {}
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if any(not layout.cell(cell).shapes(index).is_empty() for cell in tree):
            used[key] = index
    for cell in tree:
        below[cell] = {key for key, index in used.items() if not layout.cell(cell).bbox(index).empty()}
    return used, below


# ------------------------------------------------------------------
# Hierarchical comparison
# ------------------------------------------------------------------
class Differences:

    def __init__(self, layout_a, top_a, layout_b, top_b):
        self.layouts = {"a": layout_a, "b": layout_b}
        self.tops = {"a": top_a.name, "b": top_b.name}
        self.layers = {}
        self.cells_only = {"a": [], "b": []}
        self.dbu_differs = False
        self.identical = None
        self.cell = None
        self.layer = None

    def entry(self, key):
        return self.layers.setdefault(key, {
            "shapes a": 0, "shapes b": 0, "placements a": 0, "placements b": 0,
            "cells": set(), "boxes": [], "in top only": True})

    def note(self, key, side, kind, count, box):
        entry = self.entry(key)
        entry[f"{kind} {side}"] += count
        entry["cells"].add(self.cell)
        if self.cell == self.tops["a"] and box is not None:
            entry["boxes"].append(box)
        else:
            entry["in top only"] = False

    def shape(self, side, box):
        self.note(self.layer, side, "shapes", 1, box.enlarged(1, 1))

    def instance(self, side, array, below):
        layout = self.layouts[side]
        for key in below[side].get(array.cell_index, set()):
            index = layout.find_layer(key[0], key[1])
            self.note(key, side, "placements", array.size(), array.bbox_per_layer(layout, index))


def compare(layout_a, top_a, layout_b, top_b, below):
    differences = Differences(layout_a, top_a, layout_b, top_b)
    diff = db.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        differences.cell = cell_a.name if cell_a else cell_b.name

    def begin_layer(info, index_a, index_b):
        differences.layer = (info.layer, info.datatype)

    def shape_callback(side):
        return lambda shape, properties: differences.shape(side, shape.bbox())

    def dbu_differs(dbu_a, dbu_b):
        differences.dbu_differs = True

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_dbu_differs = dbu_differs
    diff.on_cell_in_a_only = lambda cell: differences.cells_only["a"].append(cell.name)
    diff.on_cell_in_b_only = lambda cell: differences.cells_only["b"].append(cell.name)
    for kind in ("polygon", "path", "box", "text", "edge"):
        setattr(diff, f"on_{kind}_in_a_only", shape_callback("a"))
        setattr(diff, f"on_{kind}_in_b_only", shape_callback("b"))
    diff.on_instance_in_a_only = lambda array, properties: differences.instance("a", array, below)
    diff.on_instance_in_b_only = lambda array, properties: differences.instance("b", array, below)

    # Without Verbose the comparison calls none of the callbacks. Boxes and
    # paths are compared as polygons, so a writer's choice of record does
    # not count as a change, and properties (instance and net names) are
    # no mask data.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.NoProperties | db.LayoutDiff.FlattenArrayInsts)
    differences.identical = diff.compare(layout_a, layout_b, flags)
    return differences


def xor_area(layout_a, top_a, layout_b, top_b, key, boxes):
    window = db.Region()
    for box in boxes:
        window.insert(box)
    window.merge()
    regions = []
    for layout, top in ((layout_a, top_a), (layout_b, top_b)):
        index = layout.find_layer(key[0], key[1])
        shapes = db.RecursiveShapeIterator(layout, top, index, window, True)
        regions.append(db.Region(shapes) & window)
    return (regions[0] ^ regions[1]).area()


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def layer_text(key):
    return f"{key[0]}/{key[1]}"


def main():
    parser = argparse.ArgumentParser(description="Layers whose shapes differ between two GDS files")
    parser.add_argument("gds_a", help="earlier layout")
    parser.add_argument("gds_b", help="later layout")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit (.lyt)")
    args = parser.parse_args()

    start = time.time()
    names = kit_layer_names(args.tech)
    check_file(args.gds_a)
    check_file(args.gds_b)
    layout_a, top_a = read_gds(args.gds_a)
    layout_b, top_b = read_gds(args.gds_b)
    used_a, below_a = used_layers(layout_a, top_a)
    used_b, below_b = used_layers(layout_b, top_b)
    for label, path, layout, top, used in (("A", args.gds_a, layout_a, top_a, used_a),
                                           ("B", args.gds_b, layout_b, top_b, used_b)):
        print(f"mask_list: {label} {path}, {os.path.getsize(path)} bytes, top {top.name}, "
              f"{layout.cells()} cells, {len(used)} layers")
    print(f"mask_list: read in {time.time() - start:.1f} s")

    failures = []
    if top_a.name != top_b.name:
        failures.append(f"the top cells differ ({top_a.name} against {top_b.name})")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        failures.append(f"the database units differ ({layout_a.dbu} against {layout_b.dbu})")
    for key in sorted(set(used_a) ^ set(used_b)):
        side = "A" if key in used_a else "B"
        failures.append(f"layer {layer_text(key)} ({classify(key, names)[0]}) is in {side} only")
    if failures:
        for failure in failures:
            print(f"FAIL mask_list: {failure}")
        return 1

    start = time.time()
    differences = compare(layout_a, top_a, layout_b, top_b, {"a": below_a, "b": below_b})
    print(f"mask_list: compared in {time.time() - start:.1f} s")
    if differences.dbu_differs:
        print("FAIL mask_list: the database units differ")
        return 1
    for side, label in (("a", "A"), ("b", "B")):
        cells = differences.cells_only[side]
        if cells:
            count = f"{len(cells)} cells" if len(cells) > 1 else "1 cell"
            print(f"mask_list: {count} in {label} only: {' '.join(sorted(cells)[:10])}")

    changed = sorted(key for key, entry in differences.layers.items()
                     if entry["shapes a"] or entry["shapes b"] or entry["placements a"] or entry["placements b"])
    if differences.identical == bool(changed):
        print(f"FAIL mask_list: the comparison found the files {'identical' if differences.identical else 'different'}"
              f" but {len(changed)} layers with a difference")
        return 1
    if not changed:
        print(f"PASS mask_list: no layer differs, {len(used_a)} layers compared")
        return 0

    start = time.time()
    print(f"{'Layer':<8} {'Name':<18} {'Class':<6} {'Shapes A':>9} {'Shapes B':>9} "
          f"{'Placed A':>9} {'Placed B':>9} {'XOR um2':>11}  Cells")
    masks = {}
    same_geometry = []
    base = []
    for key in changed:
        entry = differences.layers[key]
        display, mask, layer_class = classify(key, names)
        area = None
        if entry["in top only"] and len(entry["boxes"]) <= AREA_BOX_LIMIT:
            area = xor_area(layout_a, top_a, layout_b, top_b, key, entry["boxes"])
        cells = " ".join(sorted(entry["cells"])[:4]) + (" ..." if len(entry["cells"]) > 4 else "")
        area_text = "-" if area is None else f"{area * layout_a.dbu * layout_a.dbu:.6f}"
        print(f"{layer_text(key):<8} {display:<18} {layer_class:<6} {entry['shapes a']:>9} {entry['shapes b']:>9} "
              f"{entry['placements a']:>9} {entry['placements b']:>9} {area_text:>11}  {cells}")
        if layer_class != "metal":
            base.append(f"{layer_text(key)} {display}")
        elif area == 0:
            same_geometry.append(f"{mask} ({layer_text(key)})")
        else:
            masks.setdefault(mask, []).append(layer_text(key))
    print(f"mask_list: areas in {time.time() - start:.1f} s")
    print("Shapes A and B count the shapes found in one file only, cell by cell, and Placed A and B the "
          "placements found in one file only of a cell with shapes on the layer. XOR is the area of the "
          "merged shapes that differ, measured where every difference lies in the top cell.")

    # A layer whose shapes differ while their merged geometry is the same
    # (a via's landing pad inside a pin) needs no new mask. Texts carry no
    # area, so a layer whose only change is a label is listed here too.
    def mask_order(mask):
        match = METAL_MASK.fullmatch(mask)
        return int(match.group(2)), match.group(1) == "V"

    mask_text = ", ".join(f"{mask} ({' '.join(masks[mask])})" for mask in sorted(masks, key=mask_order)) or "none"
    print(f"mask_list: metal and via masks with new geometry: {mask_text}")
    if same_geometry:
        print(f"mask_list: shapes differ, merged geometry the same: {', '.join(same_geometry)}")
    if base:
        count = f"{len(base)} layers below M1 differ" if len(base) > 1 else "1 layer below M1 differs"
        print(f"FAIL mask_list: {count}: {', '.join(base)}")
        return 1
    count = f"{len(changed)} layers differ" if len(changed) > 1 else "1 layer differs"
    print(f"PASS mask_list: {count}, all in the metal stack from M1 up, masks with new geometry: {mask_text}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL mask_list: {error}")
        sys.exit(1)
