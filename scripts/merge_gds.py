import re
import sys

import pya

settings = {name: globals().get(name, "") for name in ("design", "out", "tech", "lefs", "gds", "allow_empty")}
missing = [name for name in ("design", "out", "tech", "lefs", "gds") if not settings[name]]
if missing:
    print("merge_gds: missing " + ", ".join(missing))
    sys.exit(1)

# The technology's LEF paths count from the DEF's folder, so the LEF files are named here
# with their full paths, or the signal vias are lost with only a warning.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = settings["lefs"].split()
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(settings["design"], options)
top = layout.top_cell()

# cell layouts replace the LEF views of the same name
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
laid_out = set()
for path in settings["gds"].split():
    library = pya.Layout()
    library.read(path)
    laid_out.update(cell.name for cell in library.each_cell())
    layout.read(path, cell_options)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# A macro without a layout is left as an empty cell, a black box to the decks. Its LEF pins
# would put its M4 supply pins 24 nm from its signal pins on the drawn layers, which the
# spacing rule refuses. Any other cell without a layout stops the merge.
allowed = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
masters = set()
for path in settings["lefs"].split():
    with open(path) as handle:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in masters or cell.name in laid_out:
        continue
    if allowed and allowed.fullmatch(cell.name):
        cell.clear_shapes()
    else:
        empty.append(cell.name)
if empty:
    print("merge_gds: no layout for " + ", ".join(sorted(empty)[:20]))
    sys.exit(1)

layout.write(settings["out"])
print(f"merge_gds: {settings['out']} written, top cell {top.name}, {len(list(top.called_cells()))} cells")
