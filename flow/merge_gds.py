import re

import pya

# routed DEF with its cells and vias
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# LEF paths are given in full, because the technology's own ones count from the DEF's folder.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
# Reading a file fills the empty cells of its names. A cell that is already drawn is
# skipped, since the cells recur in every library and in every partition.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(path, cell_options)

for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)

# every cell drawn, but those allowed to stay empty
missing = []
for cell in layout.each_cell():
    if re.fullmatch(allow_empty, cell.name):
        cell.ghost_cell = False
    elif cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
# KLayout ends with status 0 on sys.exit, so the failure is raised instead.
if missing:
    raise RuntimeError("no layout for cells: " + " ".join(sorted(missing)))

# The header's dates are fixed, so that merging the same database again gives the same
# bytes, and a sign-off run of the level stays current.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
