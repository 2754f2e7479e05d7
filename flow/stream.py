# ============================================================================
# stream.py : GDS of a routed DEF merged with its cells
# ============================================================================

import os
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The LEF files are named here with their full paths, because the technology
# file counts its own from the DEF's folder and would lose the vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}

# ----------------------------------------------------------------------------
# Cells from their own GDS
# ----------------------------------------------------------------------------

# Each file's cells take the place of the abstracts that the DEF reader made
# from the LEF. The standard cells that a block's GDS holds again are the same
# as the platform's, so overwriting them changes nothing.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
drawn = set()
for path in gds_files.split():
    source = pya.Layout()
    source.read(path)
    drawn |= {cell.name for cell in source.each_cell()}
    layout.read(path, merge)

# A cell of the DEF with no drawn layout would stand as its abstract alone.
missing = sorted(name for name in placed - drawn if not name.startswith("VIA") and not name.startswith("via"))
if missing:
    print(f"stream: no layout for {', '.join(missing[:10])}")
    sys.exit(1)

# Cells that the GDS files held but the design does not use are dropped.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0 and layout.is_valid_cell_index(cell.cell_index()):
        layout.prune_cell(cell.cell_index(), -1)

layout.write(out_file)
print(f"stream: {out_file} with top cell {top.name}, {layout.cells()} cells")
