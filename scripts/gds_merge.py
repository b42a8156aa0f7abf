"""Stream the final DEF with the kit's cell and SRAM layouts into one GDS.

Run with: klayout -zz -r scripts/gds_merge.py -rd def=... -rd out=... -rd lyt=...
 -rd lefs="a.lef b.lef" -rd gds="a.gds b.gds"
"""
import os

import pya

# Inputs
def_file = globals()["def"]
out_file = globals()["out"]
lef_files = [os.path.abspath(name) for name in lefs.split()]
gds_files = [os.path.abspath(name) for name in gds.split()]

# LEF paths are given in full, because the technology's own paths count from
# the DEF's folder and a miss there drops the signal vias with a warning only.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell and SRAM layouts
# The LEF views of the cells are emptied so that the GDS views replace them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds_files:
    layout.read(name)

empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
if empty:
    raise SystemExit("gds_merge: no layout for " + " ".join(sorted(set(empty))[:20]))

# Pin shapes
# The DEF's pins land on datatype 16. KLayout's DRC and the chip's tools read
# pins on datatype 20, so every pin shape is copied there too.
pins = 0
for metal in (67, 68, 69, 70, 71, 72):
    source = layout.find_layer(metal, 16)
    if source is None:
        continue
    target = layout.layer(metal, 20)
    shapes = top.shapes(source)
    pins += shapes.size()
    top.shapes(target).insert(shapes)

# Only the top cell and what it calls
result = pya.Layout()
result.dbu = layout.dbu
copy = result.create_cell(top.name)
copy.copy_tree(top)
result.write(out_file)
print("gds_merge: %s, %d cells, %d pin shapes copied to datatype 20" % (out_file, result.cells(), pins))
