# ============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# ============================================================================

import os
import re
import pya

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# LEF and map paths are given absolute, since KLayout takes relative ones
# from the DEF's folder and silently drops the vias when they miss
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), config.map_file)
config.lef_files = [os.path.abspath(path) for path in lefs.split()]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The DEF brings each cell as its LEF abstract; those are emptied and the
# cells' own layouts read over them, vias kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in gds_files.split():
    layout.read(path)

# Some SRAM bit-cell kit cells are empty by design (allow_empty)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not re.match(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:20]))

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

# No time stamps, so that the same layout always gives the same file
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False

# A product whose levels share another's cell names names itself in the
# library name
try:
    save.gds2_libname = libname
except NameError:
    pass
merged.write(out, save)
print("merge_gds: %s with %d cells" % (out, merged.cells()))
