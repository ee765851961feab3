# Streams the final DEF to GDS with KLayout: the DEF's wiring and the cells' own layout.
# Run as: klayout -b -r flow/stream.py -rd design=... -rd def_file=... -rd lyt=...
#   -rd gds_files=a.gds,b.gds -rd black_boxes=macro,... -rd gds_file=...
import os
import sys

import pya

technology = pya.Technology()
technology.load(lyt)  # noqa: F821
options = technology.load_layout_options

# KLayout counts the technology's LEF paths from the DEF's folder and drops what it can't find
# with a warning only, which loses every via of the routing
folder = os.path.dirname(os.path.abspath(def_file))  # noqa: F821
missing = [path for path in options.lefdef_config.lef_files if not os.path.isfile(os.path.join(folder, path))]
if missing:
    print("stream: LEF files not found from " + folder + ": " + ", ".join(missing))
    sys.exit(1)

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821

# the cells' LEF abstracts give way to their GDS, the vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split(","):  # noqa: F821
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)  # noqa: F821

# the macros have no layout in the kit and stay empty, as black boxes; any other empty cell fails
allowed = set(black_boxes.split(","))  # noqa: F821
errors = 0
for cell in result.each_cell():
    if cell.name == design:  # noqa: F821
        continue
    if cell.is_empty() and cell.name not in allowed:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed in {design}")  # noqa: F821
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
print(f"stream: {result.cells()} cells, {vias} via cells")
if errors or vias == 0:
    sys.exit(1)
result.write(gds_file)  # noqa: F821
