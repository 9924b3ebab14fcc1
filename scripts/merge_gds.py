import os
import sys

import pya

environment = os.environ
lefs = [environment["TECH_LEF"], environment["CELL_LEF"]] + environment["MACRO_LEFS"].split()
sources = [environment["CELL_GDS"]] + environment["MACRO_GDS"].split()

# routed DEF, with the cells as LEF outlines for now
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = environment["LAYER_MAP"]
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(environment["DEF"], options)
top = layout.top_cell()
if top.name != environment["DESIGN"]:
    sys.exit(f"merge_gds: top cell {top.name}, expected {environment['DESIGN']}")

# cells and memories from their own GDS in place of the outlines
used = set(layout.cell(index).name for index in top.called_cells())
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for source in sources:
    layout.read(source, options)

# every placed cell must now have a drawing
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells have no GDS, such as {empty[0]}")

# only the top and what it calls go into the file
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(environment["GDS"], save)
print(f"merge_gds: {environment['GDS']} with {len(used)} cells")
