# ===========================================================================
# stream_gds.py  GDS of a level from its DEF and its cells' GDS
# ===========================================================================

# Run in KLayout's batch mode with these variables (-rd NAME=VALUE):
#   def_file   DEF of the level
#   gds_file   GDS to write
#   tech_file  the platform's KLayout technology (.lyt), for its layer map
#   lef_files  technology LEF first, then cell and macro LEFs, comma separated
#   cell_gds   GDS files of the cells and hardened blocks, comma separated
#   black_box  cells without layout, drawn as their outline only

import os
import sys

import pya

# KLayout looks for a relative LEF path beside the DEF, so every path is
# made absolute
lef_list = [os.path.abspath(path) for path in lef_files.split(",") if path]
gds_list = [os.path.abspath(path) for path in cell_gds.split(",") if path]
black_boxes = set(name for name in black_box.split(",") if name)

# ---------------------------------------------------------------------------
# DEF with the technology's layer map
# ---------------------------------------------------------------------------

# The LEF files replace the technology file's own, which it names relative
# to the DEF's folder. A DEF read from another folder would then lose its
# vias with no more than a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_list
lefdef.read_lef_with_def = False

# Cells are left as empty ghosts for the GDS files to fill. Drawn from
# their LEF instead, they would keep only pins and outline, and the GDS of
# the same name would be skipped.
lefdef.macro_resolution_mode = 2

# Placement blockages and regions have no mask layer, and the reader would
# give them a free layer number
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = set(layout.cell(index).name for index in top.each_child_cell())

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

# Each placed cell is still an empty ghost cell, which the GDS of the same
# name fills. A cell that two files hold, such as a kit cell inside a
# hardened block, keeps the first one read.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds_list:
    layout.read(path, gds_options)

missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if name in black_boxes:
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(name)
if missing:
    sys.stderr.write("stream: no layout for %d cells: %s\n" % (len(missing), " ".join(missing[:10])))
    sys.exit(1)

# A black box keeps only its outline, as its abstract gives it
boundary = layout.layer(100, 0)
for name in sorted(black_boxes & placed):
    cell = layout.cell(name)
    cell.clear()
    cell.clear_insts()
    macro = None
    for path in lef_list:
        with open(path) as lef:
            text = lef.read()
        start = text.find("MACRO %s\n" % name)
        if start >= 0:
            size = text[start:].split("SIZE", 1)[1].split(";", 1)[0].split()
            macro = (float(size[0]), float(size[2]))
            break
    if macro is None:
        sys.stderr.write("stream: no LEF size for the black box %s\n" % name)
        sys.exit(1)
    cell.shapes(boundary).insert(pya.DBox(0, 0, macro[0], macro[1]))

# Cells that nothing places, such as the rest of each library, are dropped
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

layout.write(gds_file)
print("stream: %s with %d placed cells, %d from GDS, %d black boxes" %
      (gds_file, len(placed), len(placed) - len(black_boxes & placed), len(black_boxes & placed)))
