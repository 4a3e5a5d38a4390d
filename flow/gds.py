import os
import re
import sys

import klayout.db as db

env = os.environ
build = env["BUILD_DIR"]
top = env["TOP"]

# DEF WITH LEF VIEWS
# The LEF paths are given absolute, since the kit's layer file counts them from the DEF's folder. A
# partition's LEF missed there becomes an empty macro, and its mirrored copies then land beside their places.
technology = db.Technology()
technology.load(env["KLAYOUT_TECH"])
options = technology.load_layout_options
lefs = [os.path.abspath(path) for path in
        [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split() + env["BLOCK_LEFS"].split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(f"{build}/6_final.def", options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL AND BLOCK LAYOUTS
for stream in env["CELL_GDS"].split() + env["BLOCK_GDS"].split():
    layout.read(stream)

# The routed segments are drawn again from the database, since the DEF reader drops the end of a path whose
# last segment is shorter than its extension.
layers = {f"M{index}": (10 * index if index > 1 else 19, 0) for index in range(1, 10)}
top_cell = layout.cell(top)
with open(f"{build}/6_final_wires.txt") as wires:
    for line in wires:
        name, *box = line.split()
        top_cell.shapes(layout.layer(*layers[name])).insert(db.DBox(*map(float, box)))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# The kit's SRAMs and register files are abstracts only, with no layout.
abstract_only = re.compile(r"fake(ram|regfile).*")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not abstract_only.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(f"{build}/6_final.gds")
print(f"wrote {build}/6_final.gds with {merged.cells()} cells")
