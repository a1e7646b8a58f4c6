# GDS of the top, merged with the layouts of the cells and of the partition
# Run as: klayout -zz -rd tech=LYT -rd lefs="..." -rd def=DEF -rd gds="..." -rd out=GDS -r gds.py

import sys
import pya

names = ["tech", "lefs", "def", "gds", "out"]
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit("gds: missing " + " ".join(missing))

# Read the DEF with the layer map of the kit, and the LEF files by their full paths, since the
# technology file names them relative to a folder that is not this one
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print("gds: %s read, top cell %s" % (globals()["def"], top.name))

# Empty the cells that the DEF made from LEF, so that the merged layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in gds.split():
    layout.read(path)
    print("gds: merged %s" % path)

# Cells that are still empty have no layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
for name in empty:
    print("gds: no layout for %s" % name)

result = pya.Layout()
result.dbu = layout.dbu
copy = result.create_cell(top.name)
copy.copy_tree(top)
result.write(out)
print("gds: %s written, %d cells without layout" % (out, len(empty)))
if empty:
    sys.exit(1)
