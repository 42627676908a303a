# ============================================================================
# gds_merge.py : routed DEF and cell layouts into one GDS
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--empty", action="append", default=[],
                    help="macro without layout, kept as an empty cell of its name")
parser.add_argument("--overwrite", action="store_true",
                    help="a later GDS replaces cells of the same name, as a block's GDS that carries library cells")
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# Cells come in with their LEF geometry, which the cell GDS read below
# completes or, with --overwrite, replaces. LEF files beside the DEF are not
# picked up, since the build folder holds the tile's own abstract.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds_merge: no cell {arguments.top} in {arguments.def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# A hardened block's GDS carries its own copy of the library cells. Read
# plainly, the copies would add every shape a second time.
gds_options = db.LoadLayoutOptions()
if arguments.overwrite:
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in arguments.gds:
    layout.read(gds, gds_options)

# Library cells that the tile does not use
for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.delete_cell_rec(cell_index)

# Macros that ship without layout stay as empty cells, so that their
# instances keep their names and places. The DEF reader gives them their
# LEF pins and obstructions, which are no layout: left in, the SRAMs' signal
# pins stand 24 nm from their own supply pins on M4 and break the spacing
# rule at every pin.
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in arguments.empty:
        cell.ghost_cell = False
        cell.clear()

missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if layout.cell(index).name not in arguments.empty
                 and (layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty()))
if missing:
    sys.exit(f"gds_merge: {len(missing)} cells without layout: {' '.join(missing[:10])}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# The name may end in .tmp until make moves it, so the format is given.
# Without time stamps the same layout gives the same file.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(arguments.out, save_options)
children = sum(1 for _ in top.each_child_cell())
instances = top.child_instances()
print(f"gds_merge: {arguments.out}, top {arguments.top}, {instances} instances of {children} cells")
