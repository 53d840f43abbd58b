# ==================================================================
# merge_gds.py   Final DEF and the cells' layouts into one GDS
# ==================================================================
# Run by KLayout with -rd for def_file, gds_file, top, tech_file,
# lef_files, cell_gds and allow_empty.

import re
import sys

import pya

# ------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, so the
# LEF files are given in full here.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# ------------------------------------------------------------------
# Cells from their own layouts
# ------------------------------------------------------------------
# The LEF abstracts are emptied and the cells' GDS fills them by name.
# Vias that the DEF placed stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# ------------------------------------------------------------------
# Top cell and what it uses, written alone
# ------------------------------------------------------------------
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty())
allowed = [name for name in empty if re.fullmatch(allow_empty, name)]
missing = [name for name in empty if name not in allowed]
if allowed:
    print(f"merge_gds: no layout, kept as black boxes: {' '.join(allowed)}")
if missing:
    print(f"merge_gds: cells without a layout: {' '.join(missing)}")
    sys.exit(1)

final.write(gds_file)
print(f"merge_gds: wrote {gds_file} with {final.cells()} cells")
