# Layer-by-layer comparison of a fixed GDS with the released one
# klayout -b -r eco/fix/gds_layers.py -rd released=GDS -rd fixed=GDS -rd report=FILE
# Cells come from the kit and must be equal by name; the top cell is compared
# shape by shape on each layer, and a routing via placed or removed counts for
# every layer of its via cell. Only Metal1 to Metal5 and Via1 to Via4 may differ.
import sys

import pya

# Paths given with -rd
released_path = released
fixed_path = fixed
report_path = report

METAL_AND_VIA = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
                 50: "Metal4", 66: "Via4", 67: "Metal5"}


def load(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = pya.Region(cell.shapes(index))
        texts = sorted(str(shape.text) for shape in cell.shapes(index).each(pya.Shapes.STexts))
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def main():
    released, released_top = load(released_path)
    fixed, fixed_top = load(fixed_path)
    differing = {}
    notes = []

    # Child cells by name and content
    released_cells = {cell.name: cell for cell in released.each_cell() if cell.cell_index() != released_top.cell_index()}
    fixed_cells = {cell.name: cell for cell in fixed.each_cell() if cell.cell_index() != fixed_top.cell_index()}
    for name in sorted(set(released_cells) ^ set(fixed_cells)):
        cell = released_cells.get(name) or fixed_cells.get(name)
        owner = released if name in released_cells else fixed
        layers = sorted((owner.get_info(index).layer, owner.get_info(index).datatype)
                        for index in owner.layer_indexes() if not cell.bbox_per_layer(index).empty())
        if not name.startswith("VIA_"):
            notes.append(f"cell {name} only in the {'released' if name in released_cells else 'fixed'} GDS")
            layers.append(("cell", name))
        for layer in layers:
            differing.setdefault(layer, []).append(f"cell {name}")
    for name in sorted(set(released_cells) & set(fixed_cells)):
        before = cell_shapes(released, released_cells[name])
        after = cell_shapes(fixed, fixed_cells[name])
        for layer in set(before) | set(after):
            if layer not in before or layer not in after or not (before[layer][0] ^ after[layer][0]).is_empty() \
                    or before[layer][1] != after[layer][1]:
                differing.setdefault(layer, []).append(f"cell {name}")

    # Shapes of the top cell
    before = cell_shapes(released, released_top)
    after = cell_shapes(fixed, fixed_top)
    for layer in sorted(set(before) | set(after)):
        empty = (pya.Region(), [])
        xor = before.get(layer, empty)[0] ^ after.get(layer, empty)[0]
        if not xor.is_empty() or before.get(layer, empty)[1] != after.get(layer, empty)[1]:
            differing.setdefault(layer, []).append(f"top {xor.count()} shapes differ, area {xor.area() * fixed.dbu ** 2:.2f} um2")

    # Placements in the top cell: cells must match, vias count for their layers
    def placements(layout, top):
        result = {}
        for instance in top.each_inst():
            key = (instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)
            result[key] = result.get(key, 0) + 1
        return result
    before = placements(released, released_top)
    after = placements(fixed, fixed_top)
    moved = {key: after.get(key, 0) - before.get(key, 0) for key in set(before) | set(after)
             if after.get(key, 0) != before.get(key, 0)}
    for (name, *_), count in sorted(moved.items()):
        if name.startswith("VIA_"):
            cell = fixed_cells.get(name) or released_cells.get(name)
            owner = fixed if name in fixed_cells else released
            for index in owner.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    info = owner.get_info(index)
                    differing.setdefault((info.layer, info.datatype), []).append(f"{count:+d} {name}")
        else:
            differing.setdefault(("placement", name), []).append(f"{count:+d} {name}")
    notes.append(f"top-cell placements changed: {sum(abs(count) for count in moved.values())}")

    failures = []
    lines = []
    for layer, reasons in sorted(differing.items(), key=lambda item: str(item[0])):
        allowed = isinstance(layer[0], int) and layer[0] in METAL_AND_VIA
        name = f"{METAL_AND_VIA[layer[0]]} {layer[0]}/{layer[1]}" if allowed else f"{layer[0]}/{layer[1]}"
        vias = sum(1 for reason in reasons if "VIA_" in reason)
        others = [reason for reason in reasons if "VIA_" not in reason]
        lines.append(f"{'metal/via' if allowed else 'NOT ALLOWED'} {name}: " + "; ".join(others[:3] + [f"{vias} via placements"]))
        if not allowed:
            failures.append(name)
    if not differing:
        failures.append("no layer differs, so the fix is missing")
    with open(report_path, "w") as stream:
        stream.write(f"released {released_path}\nfixed {fixed_path}\n")
        for line in notes + lines:
            stream.write(line + "\n")
        stream.write(f"layers that differ: {len(differing)}\n")
        stream.write("gds layers: " + ("failed: " + ", ".join(failures) if failures else "passed, metal and via layers only") + "\n")
    with open(report_path) as stream:
        print(stream.read(), end="")
    return 1 if failures else 0


sys.exit(main())
