# ===========================================================================
# gds_merge.py - stream a final DEF with its cells' GDS
# ===========================================================================

# Run as: klayout -zz -r gds_merge.py, with DEF_FILE, LEF_FILES, GDS_FILES,
# TECH_FILE, GDS_OUT and GDS_ALLOW_EMPTY in the environment.

import os
import re
import sys

import pya

def_file = os.environ["DEF_FILE"]
gds_out = os.environ["GDS_OUT"]
lef_files = [os.path.abspath(name) for name in os.environ["LEF_FILES"].split()]
gds_files = os.environ["GDS_FILES"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# LEF paths are given whole, since the technology's own are relative to the
# DEF's folder and a miss there drops the vias with a warning only.
technology = pya.Technology()
technology.load(os.environ["TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells
for name in gds_files:
    layout.read(name)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        if not allow_empty.match(cell.name):
            missing.append(cell.name)

if missing:
    print("cells without layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# Output
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# Without timestamps the same layout always streams to the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print("wrote %s: top %s, %d cells" % (gds_out, top.name, layout.cells()))
