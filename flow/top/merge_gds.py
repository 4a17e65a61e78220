# The routed DEF is read with the kit's LEF and layer map, and each cell that
# it places is taken from its own GDS: the kit's cells and SRAMs and the
# slice's layout. Run as: klayout -b -r merge_gds.py -rd def_file=IN -rd out=OUT
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
# KLayout finds relative LEF and GDS paths from the DEF's folder, so all are made absolute
slice_gds = os.path.abspath(os.environ["TOP_SLICE_GDS"])

# the SRAM's own GDS holds a few empty filler cells of its bit array
empty_allowed = r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
if "allow_empty" in globals() and allow_empty:
    empty_allowed += "|" + allow_empty

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.abspath(os.environ[name]) for name in ("TOP_TECH_LEF", "TOP_CELL_LEF", "TOP_SLICE_LEF")]
config.read_lef_with_def = False
config.macro_resolution_mode = 0
layout_files = [os.environ["VIEW_CELL_GDS"], os.environ["VIEW_SRAM_GDS"]]
if os.path.exists(slice_gds):
    layout_files.append(slice_gds)
config.macro_layout_files = layout_files

layout = pya.Layout()
layout.read(def_file, options)

# KLayout drops the message of sys.exit, so failures are written out first
def fail(message):
    sys.stderr.write("merge: %s\n" % message)
    sys.exit(1)


top = layout.top_cells()
if len(top) != 1:
    fail("expected one top cell, found %d" % len(top))
top = top[0]

# every placed cell needs its own layout
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if not re.fullmatch(empty_allowed, cell.name):
            missing.append(cell.name)
if missing:
    fail("no layout for %s" % ", ".join(sorted(set(missing))))

# The slice's layout brings its own copies of the kit's cells and of its via
# cells, which KLayout renames NAME$1. The kit's cells come from the same GDS,
# so their instances are pointed back at the one copy. The slice's via cells
# take back their own names, and the top's are renamed, so that the slice's
# tree reads exactly as its own GDS.
slice_tree = set()
if layout.has_cell("hdm_slice"):
    slice_cell = layout.cell("hdm_slice")
    slice_tree = set(slice_cell.called_cells()) | {slice_cell.cell_index()}
duplicates = 0
for cell in list(layout.each_cell()):
    match = re.fullmatch(r"(\w+)\$\d+", cell.name)
    if not match or not layout.has_cell(match.group(1)):
        continue
    base = layout.cell(match.group(1))
    if re.match(r"sg13g2_|RM_IHPSG13_", base.name):
        for parent_index in list(cell.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in [i for i in parent.each_inst() if i.cell_index == cell.cell_index()]:
                array = instance.cell_inst.dup()
                array.cell_index = base.cell_index()
                parent.replace(instance, array)
        if cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
            duplicates += 1
    elif cell.cell_index() in slice_tree and base.cell_index() not in slice_tree:
        name = base.name
        base.name = name + "_hdm_top"
        cell.name = name

# the slice's tree must read as its own GDS, cell for cell and instance for instance
if slice_tree:
    own = pya.Layout()
    own.read(slice_gds)
    merged_cell = layout.cell("hdm_slice")
    own_cell = own.cell("hdm_slice")
    merged_names = sorted(layout.cell(index).name for index in merged_cell.called_cells())
    own_names = sorted(own.cell(index).name for index in own_cell.called_cells())
    if merged_names != own_names or merged_cell.child_instances() != own_cell.child_instances():
        fail("the slice's cells differ from its own GDS after the merge")

layout.write(out)
print("merge: %s with %d cells, %d duplicates of kit cells removed, from %s"
      % (out, len(list(top.called_cells())), duplicates, ", ".join(layout_files)))
