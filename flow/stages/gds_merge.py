import re
import sys

import pya

# variables given by -rd
lef_files = lefs.split()
gds_files = gds.split()
allowed = [re.compile(pattern) for pattern in allow_empty.split()]

# The platform's technology gives the layer map. The LEF files are named in full, because the
# technology's own paths count from the folder of the DEF.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = True
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
masters = {layout.cell(index).name for index in top.called_cells()}

# Cell layouts fill the empty cells that the DEF left for each master. A block's GDS brings its own
# copies of the standard cells, which are skipped, since adding them would draw every cell twice.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds_files:
    layout.read(path, cell_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.cell(merged.add_cell(top.name))
merged_top.copy_tree(top)

empty = []
for index in merged_top.called_cells():
    cell = merged.cell(index)
    if cell.name in masters and cell.bbox().empty():
        if not any(pattern.fullmatch(cell.name) for pattern in allowed):
            empty.append(cell.name)
if empty:
    print("gds: no layout for " + ", ".join(sorted(empty)))
    sys.exit(1)

merged.write(out)
print("gds: %s, %d cells below %s" % (out, len(list(merged_top.called_cells())), top.name))
