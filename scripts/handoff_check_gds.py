# Read-back of the delivered GDS: one top cell, demura, whose box and boundary equal the abstract's outline
# Run as: klayout -b -r scripts/handoff_check_gds.py -rd view_dir=FOLDER
import re
import sys

import pya

BOUNDARY = (189, 4)

size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", open(f"{view_dir}/demura.lef").read(), re.M)
outline = pya.DBox(0, 0, float(size.group(1)), float(size.group(2)))

layout = pya.Layout()
layout.read(f"{view_dir}/demura.gds")
tops = [cell.name for cell in layout.top_cells()]
faults = []
if tops != ["demura"]:
    faults.append(f"top cells {tops}")
else:
    top = layout.cell("demura")
    boundary = layout.find_layer(*BOUNDARY)
    boundary_box = top.dbbox_per_layer(boundary) if boundary is not None else pya.DBox()
    print(f"top cell demura, box {top.dbbox()}, boundary {boundary_box}, outline {outline}")
    print(f"{sum(1 for _ in top.each_inst())} instances, {layout.cells()} cells")
    if top.dbbox() != outline:
        faults.append(f"box {top.dbbox()} is not the outline {outline}")
    if boundary_box != outline:
        faults.append(f"boundary {boundary_box} is not the outline {outline}")
if faults:
    print("FAIL: " + "; ".join(faults))
    sys.exit(1)
print("GDS read back clean")
