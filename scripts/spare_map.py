"""Map of the spare modules of a database as SVG: core, macros, registers and modules

Usage: openroad -python -exit scripts/spare_map.py DATABASE OUTPUT.svg
"""
import sys

import odb

database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = 800.0 / die.dx()
width = 800
height = round(die.dy() * scale)


def x_of(value):
    return (value - die.xMin()) * scale


def y_of(value):
    return height - (value - die.yMin()) * scale


shapes = []
core = block.getCoreArea()
shapes.append(f'<rect x="{x_of(core.xMin()):.1f}" y="{y_of(core.yMax()):.1f}" width="{core.dx() * scale:.1f}" '
              f'height="{core.dy() * scale:.1f}" fill="#ffffff" stroke="#000000" stroke-width="1"/>')
modules = []
registers = 0
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        shapes.append(f'<rect x="{x_of(box.xMin()):.1f}" y="{y_of(box.yMax()):.1f}" width="{box.getDX() * scale:.1f}" '
                      f'height="{box.getDY() * scale:.1f}" fill="#f0d060" stroke="#806000" stroke-width="0.5"/>')
    elif inst.getName().startswith("spare_") and inst.getName().endswith("_flop"):
        modules.append(box)
    elif master.isSequential():
        registers += 1
        shapes.append(f'<circle cx="{x_of((box.xMin() + box.xMax()) / 2):.1f}" cy="{y_of((box.yMin() + box.yMax()) / 2):.1f}" r="0.6" fill="#9090a0"/>')
if not modules:
    sys.exit("no spare modules in the database")
for box in modules:
    shapes.append(f'<circle cx="{x_of((box.xMin() + box.xMax()) / 2):.1f}" cy="{y_of((box.yMin() + box.yMax()) / 2):.1f}" r="{130 * dbu * scale:.1f}" '
                  f'fill="none" stroke="#2060c0" stroke-width="0.4" stroke-opacity="0.5"/>')
    shapes.append(f'<rect x="{x_of((box.xMin() + box.xMax()) / 2) - 3:.1f}" y="{y_of((box.yMin() + box.yMax()) / 2) - 3:.1f}" width="6" height="6" '
                  f'fill="#c02020"/>')

with open(sys.argv[2], "w") as output:
    output.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" '
                 f'viewBox="0 0 {width} {height}">\n')
    output.write(f"<!-- Written by scripts/spare_map.py from {block.getName()}: {len(modules)} spare modules "
                 f"(red, with a 130 um circle), {registers} flip-flops and clock gates (grey), macros (yellow) -->\n")
    output.write("\n".join(shapes) + "\n</svg>\n")
print(f"{len(modules)} spare modules, {registers} flip-flops and clock gates")
