import os
import sys

import pya

# INPUTS
names = ("def_file", "out", "tech_lef", "cell_lef", "macro_lefs", "layer_map", "gds")
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit(f"stream: missing -rd {' '.join(missing)}")
lef_files = [os.path.abspath(path) for path in [tech_lef, cell_lef] + macro_lefs.split()]
gds_files = [os.path.abspath(path) for path in gds.split()]

# DEF
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
# LEF paths are given whole, since the technology's own ones count from the DEF's folder.
config.lef_files = lef_files
config.read_lef_with_def = False
# Blockages are layout directives, not shapes: the layer map puts the keep-out's contact blockage on the mcon drawing layer.
config.produce_blockages = False
config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The cells' and SRAMs' drawn layouts replace the LEF abstracts under the same names.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, cell_options)

# The cell libraries bring every cell. Only the design's top and what it places are kept.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0]
fill_like = [name for name in empty if name.startswith(("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__tap"))]
if len(empty) != len(fill_like):
    sys.exit(f"stream: cells without layout: {', '.join(sorted(set(empty) - set(fill_like))[:20])}")

# PIN SHAPES
# The DEF puts pins on datatype 16 only. A copy on the drawing datatype lets the top's wires join them in the deck.
copied = 0
for metal in range(68, 73):
    pin_layer = layout.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, 20)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1

# WRITE
# Without the dates in its records the GDS of a rebuilt layout has the same digest as the first.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"stream: {out}, top {top.name}, {layout.cells()} cells, {copied} pin shapes copied to datatype 20")
