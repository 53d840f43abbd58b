#!/usr/bin/env python3
# ==================================================================
# plant.py   Copies of a GDS with one planted change
# ==================================================================

import argparse
import os
import re
import sys

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mask_list import CheckError, classify, kit_layer_names, read_gds  # noqa: E402

PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP).*")
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)")
TRUNCATED_BYTES = 4 * 1024 * 1024


def write(layout, folder, name, text):
    path = os.path.join(folder, name)
    layout.write(path)
    print(f"plant: {path}: {text}")


def main():
    parser = argparse.ArgumentParser(description="Write copies of a GDS with one planted change each")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit (.lyt)")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--shift", type=float, default=0.054, help="move of the cell in x, um (one site)")
    parser.add_argument("--metal", default="M3", help="mask that gets the added shape")
    args = parser.parse_args()

    names = kit_layer_names(args.tech)
    layout, top = read_gds(args.gds)
    os.makedirs(args.out, exist_ok=True)

    # Moved cell: the standard cell placed lowest, then leftmost
    candidates = [instance for instance in top.each_inst()
                  if STANDARD_CELL.fullmatch(instance.cell.name) and not PHYSICAL_ONLY.fullmatch(instance.cell.name)]
    if not candidates:
        raise CheckError(f"{args.gds} places no standard cell in {top.name}")
    instance = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    origin = instance.trans.disp.to_dtype(layout.dbu)
    shift = round(args.shift / layout.dbu)
    instance.transform(db.Trans(shift, 0))
    write(layout, args.out, "moved_cell.gds",
          f"{instance.cell.name} at ({origin.x:.3f}, {origin.y:.3f}) um moved by {shift * layout.dbu:.3f} um in x")
    instance.transform(db.Trans(-shift, 0))

    # Added shape: a stub of minimum width on the drawing layer of the
    # mask, at the first place right of the die centre where that layer
    # is empty, so that it adds area
    keys = [key for key in names if classify(key, names)[1] == args.metal and key[1] == 0]
    if len(keys) != 1:
        raise CheckError(f"the technology names {len(keys)} drawing layers of {args.metal}")
    metal = layout.layer(*keys[0])
    centre = top.bbox().center()
    step = round(0.5 / layout.dbu)
    for offset in range(0, 200 * step, step):
        box = db.Box(centre.x + offset, centre.y, centre.x + offset + round(0.018 / layout.dbu),
                     centre.y + round(0.144 / layout.dbu))
        if db.RecursiveShapeIterator(layout, top, metal, box.enlarged(round(0.05 / layout.dbu)), False).at_end():
            break
    else:
        raise CheckError(f"no empty place for an {args.metal} shape near the die centre")
    shapes = top.shapes(metal)
    shape = shapes.insert(box)
    write(layout, args.out, "added_metal.gds",
          f"one {args.metal} box ({keys[0][0]}/{keys[0][1]}) {box.to_dtype(layout.dbu)} um in {top.name}")
    shapes.erase(shape)

    # Extra layer: the same box on a layer that neither the kit nor the
    # layout uses
    extra = next(key for key in ((layer, 0) for layer in range(255, 0, -1))
                 if key not in names and layout.find_layer(*key) is None)
    shapes = top.shapes(layout.layer(*extra))
    shape = shapes.insert(box)
    write(layout, args.out, "extra_layer.gds", f"one box on layer {extra[0]}/{extra[1]}, unused otherwise")
    shapes.erase(shape)

    # Renamed top cell
    name = top.name
    top.name = f"{name}_renamed"
    write(layout, args.out, "renamed_top.gds", f"top cell {name} renamed {top.name}")
    top.name = name

    # Truncated file
    path = os.path.join(args.out, "truncated.gds")
    with open(args.gds, "rb") as source, open(path, "wb") as copy:
        copy.write(source.read(TRUNCATED_BYTES))
    print(f"plant: {path}: the first {TRUNCATED_BYTES} bytes of {args.gds}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"plant: {error}")
        sys.exit(1)
