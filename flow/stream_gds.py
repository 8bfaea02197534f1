# ============================================================================
# stream_gds.py    Routed DEF merged with the kit's cell GDS
# ============================================================================

import sys

import pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Passed by klayout -rd: def, out, tech (the .lyt), lefs and cell_gds
# (space-separated lists), top.
names = dict(globals())
top_name = names["top"]
lef_files = names["lefs"].split()
cell_gds = names["cell_gds"].split()

technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options

# The .lyt names its LEF files relative to the DEF's folder, which would drop
# the vias without an error, so the list is replaced by absolute paths.
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(names["def"], options)
design = layout.top_cell()
design.name = top_name

# A block's own GDS holds copies of the kit cells that it uses. Those are
# skipped, so that each kit cell keeps the kit's layout once, and only the
# block's own cell fills its place in the design.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_gds:
    layout.read(path, gds_options)

# The kit's files hold every cell of the library, and those that the design
# does not use are dropped.
for cell in layout.top_cells():
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

missing = []
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.stderr.write("stream_gds: no layout for %s\n" % " ".join(sorted(missing)))
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.stderr.write("stream_gds: top cells %s\n" % " ".join(tops))
    sys.exit(1)

layout.write(names["out"])
print("stream_gds: %s, %d cells" % (names["out"], len(list(design.called_cells()))))
