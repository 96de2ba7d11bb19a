import re
import sys

import klayout.db as db

# the kit has no layout for its SRAMs, so the merge leaves their cells empty. Each gets its LEF
# outline on the cell-boundary layer, as every standard cell has one, so that the placement can be
# seen and the chip's merge has a box to replace.
source, target, *lefs = sys.argv[1:]
boundary = db.LayerInfo(100, 0)

sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
        sizes[name] = (float(width), float(height))
if not sizes:
    sys.exit("no macro sizes in the LEF files given")

layout = db.Layout()
layout.read(source)
layer = layout.layer(boundary)
outlined = 0
for name, (width, height) in sizes.items():
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"{name} is not in {source}")
    if not cell.is_empty():
        sys.exit(f"{name} has a layout in {source}; only empty cells get an outline")
    cell.shapes(layer).insert(db.DBox(0, 0, width, height))
    outlined += 1
layout.write(target)
print(f"outlines drawn in {outlined} empty macro cells")
