# Picture of the clock trees: each clock net drawn as straight lines from its driver to its sinks, over the
# die and macro outlines, with the clock gates as orange squares, from the segments that
# flow/clock_tree_report.py writes.
# Run as: klayout -zz -r flow/clock_tree_picture.py -rd segments=FILE -rd image=PNG
import pya

KINDS = {
    "die": (0, 0x000000, 0, 0.0),
    "macro": (1, 0x808080, 1, 0.0),
    "trunk": (2, 0xd01010, 0, 3.0),
    "leaf": (3, 0x1040d0, 0, 0.8),
    "tap": (4, 0x10a010, 0, 3.0),
    "gate": (5, 0xff8c00, 1, 0.0),
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock_trees")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in KINDS.items()}
counts = dict.fromkeys(KINDS, 0)
with open(segments) as channel:  # noqa: F821 (set by -rd)
    for number, line in enumerate(channel, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[0] not in KINDS:
            raise SystemExit(f"{segments}:{number}: unparsed line")  # noqa: F821
        kind = fields[0]
        x1, y1, x2, y2 = (float(value) for value in fields[1:])
        counts[kind] += 1
        if kind in ("die", "macro", "gate"):
            top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))
        else:
            path = pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], KINDS[kind][3])
            top.shapes(layers[kind]).insert(path)
if counts["die"] != 1 or counts["trunk"] == 0 or counts["leaf"] == 0:
    raise SystemExit(f"{segments}: expected one die and some trunk and leaf lines, found {counts}")

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (number, colour, filled, _) in KINDS.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 820)  # noqa: F821
print(f"clock tree picture: {counts}")
