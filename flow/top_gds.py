import re
import sys

import pya

# variables given with -rd: design (DEF), out, tech, lefs, cells (GDS files), empty (masters that may lack a layout)
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# placed masters
masters = set()
with open(design) as text:
    in_components = False
    for line in text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and (match := re.match(r"\s*-\s+\S+\s+(\S+)", line)):
            masters.add(match.group(1))

# cells that the layout files hold
held = set()
for path in cells.split():
    listing = pya.Layout()
    listing.read(path)
    held.update(listing.cell(index).name for index in range(listing.cells()))

# routed design
# the DEF brings the wires, the vias and the placed instances; each master is first drawn from its LEF,
# and is emptied here so that its own layout takes its place
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
for name in masters & held:
    cell = layout.cell(name)
    cell.clear()
    cell.ghost_cell = True

# cell layouts
# an emptied master takes the first file's layout of it; cells already drawn are kept, so that the
# kit's cells inside the partition's layout are not drawn twice
file_options = pya.LoadLayoutOptions()
file_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    layout.read(path, file_options)

# missing layouts
allowed = re.compile(empty)
missing = sorted(name for name in masters if (name not in held or layout.cell(name).is_empty()) and not allowed.fullmatch(name))
if missing:
    print("no layout for: " + " ".join(missing))
    sys.exit(1)

# stray top cells
# the files' other top cells are not part of the design
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell_rec(index)

layout.write(out)
print(f"wrote {out}: top cell {top.name}, {len(masters)} masters, {len(masters - held)} without a layout")
