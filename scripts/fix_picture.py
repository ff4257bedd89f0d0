# Picture of a metal-only fix: cells around the touched nets, their released wires and their new ones
# openroad -python -exit scripts/fix_picture.py RELEASED.odb FIXED.odb TOUCHED.json CHANGE.json OUT.svg
import json
import sys

import odb

released_path, fixed_path, touched_path, change_path, out_path = sys.argv[1:6]
with open(touched_path) as stream:
    touched = json.load(stream)
with open(change_path) as stream:
    change = json.load(stream)


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def segments(block, name):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        return []
    result = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            layer = box.getTechVia().getBottomLayer().getName() if box.isVia() else box.getTechLayer().getName()
            result.append((box.isVia(), layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return result


released = read(released_path)
fixed = read(fixed_path)
dbu = fixed.getDbUnitsPerMicron()

# Window: every shape of the touched nets, released and fixed, plus a margin
boxes = [box for name in touched for block in (released, fixed) for box in segments(block, name)]
margin = 15 * dbu
x1 = min(box[2] for box in boxes) - margin
y1 = min(box[3] for box in boxes) - margin
x2 = max(box[4] for box in boxes) + margin
y2 = max(box[5] for box in boxes) + margin
scale = 1400.0 / (x2 - x1)
height = (y2 - y1) * scale


def rect(xa, ya, xb, yb, style):
    return (f'<rect x="{(xa - x1) * scale:.1f}" y="{(y2 - yb) * scale:.1f}" '
            f'width="{max((xb - xa) * scale, 0.8):.1f}" height="{max((yb - ya) * scale, 0.8):.1f}" {style}/>')


colours = ["#d62728", "#1f77b4", "#2ca02c", "#9467bd", "#ff7f0e", "#8c564b"]
special = {change["spare"]: "#ffd700"}
for name, _ in change["loads"]:
    special[name.replace("[", "\\[").replace("]", "\\]")] = "#87ceeb"
driver = fixed.findNet(change["net"]).getFirstOutput()
if driver is not None:
    special[driver.getInst().getName()] = "#98fb98"

lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="1400" height="{height + 60:.0f}" font-family="sans-serif" font-size="13">',
         f'<!-- Written by scripts/fix_picture.py from {fixed_path} -->',
         '<rect width="100%" height="100%" fill="white"/>']

# Cells in the window, the changed ones in colour
for inst in fixed.getInsts():
    box = inst.getBBox()
    if box.xMax() < x1 or box.xMin() > x2 or box.yMax() < y1 or box.yMin() > y2:
        continue
    colour = special.get(inst.getName())
    if colour:
        lines.append(rect(box.xMin(), box.yMin(), box.xMax(), box.yMax(), f'fill="{colour}" stroke="black" stroke-width="1.5"'))
    elif not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        lines.append(rect(box.xMin(), box.yMin(), box.xMax(), box.yMax(), 'fill="#eeeeee" stroke="#bbbbbb" stroke-width="0.5"'))

# Released wires dashed, fixed wires solid, a colour for each net
for index, name in enumerate(touched):
    colour = colours[index % len(colours)]
    for via, layer, xa, ya, xb, yb in segments(released, name):
        if not via:
            lines.append(rect(xa, ya, xb, yb, f'fill="none" stroke="{colour}" stroke-width="1" stroke-dasharray="4 3" opacity="0.7"'))
    for via, layer, xa, ya, xb, yb in segments(fixed, name):
        lines.append(rect(xa, ya, xb, yb, f'fill="{colour}" stroke="{colour}" stroke-width="{2.5 if via else 1}" opacity="0.85"'))
    lines.append(f'<text x="{10 + 700 * (index % 2)}" y="{height + 18 + 16 * (index // 2):.0f}" fill="{colour}">{name}</text>')
lines.append(f'<text x="10" y="14">fixed wires solid, released wires dashed; spare {change["spare"]} gold, '
             f'driver green, loads blue; {(x2 - x1) / dbu:.0f} x {(y2 - y1) / dbu:.0f} um</text>')
lines.append('</svg>')
with open(out_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"wrote {out_path}: window {x1 / dbu:.1f} {y1 / dbu:.1f} {x2 / dbu:.1f} {y2 / dbu:.1f} um")
