import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1:3]
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
cell_gds = [os.environ["VIEW_CELL_GDS"], os.environ["VIEW_SRAM_GDS"]]

# wires, vias and pins from the DEF by the kit's stream map, the cells and
# SRAMs from the view set's layouts. Paths are absolute, so nothing depends on
# the folder the DEF was written in.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(gds) for gds in cell_gds]
config.macro_resolution_mode = 0
layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cell()
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.is_proxy():
        empty.append(cell.name)
allowed = [name for name in empty if name.startswith("RM_IHPSG13_1P_BITKIT")]
missing = sorted(set(empty) - set(allowed))
if missing:
    sys.exit("cells without a layout: " + " ".join(missing[:10]))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"{gds_file}: top cell {top.name}, {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")
