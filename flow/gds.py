# Final GDS from the routed DEF and the kit's cell and SRAM layouts, and a picture of it
import os

import pya

build_dir = os.environ["BUILD"]
platform_dir = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
def_file = os.path.join(build_dir, "final.def")
gds_file = os.path.join(build_dir, "final.gds")
cell_layouts = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds"), *os.environ["SRAM_GDS"].split()]

# DEF reader settings of the platform's technology
# The technology file names its LEF views relative to the DEF's folder, and a
# DEF read from elsewhere silently loses its vias, so every view is given by
# its full path here.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["SRAM_LEFS"].split()]

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells keep only their names from the LEF views; their layouts come from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

# Only the design's own tree is written
final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# Every cell and macro placed in the design needs its layout; some cells
# inside the SRAM layouts are empty by design, so only the top's children count
placed = {instance.cell.name: instance.cell for instance in top.each_inst()}
empty = [name for name, cell in placed.items() if cell.is_empty()]
orphans = [cell.name for cell in final.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    raise RuntimeError(f"gds.py: cells without layout {empty[:10]}, orphan cells {orphans[:10]}")

# Routing vias must come through from the DEF, as VIA_ cells placed in the top cell
via_layers = {19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4"}
via_counts = dict.fromkeys(via_layers.values(), 0)
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("VIA_"):
        continue
    for number, name in via_layers.items():
        index = final.find_layer(number, 0)
        if index is not None and not cell.shapes(index).is_empty():
            via_counts[name] += instance.size()
if min(via_counts.values()) == 0:
    raise RuntimeError(f"gds.py: a via layer has no routing via {via_counts}")
print("gds.py: routing vias " + ", ".join(f"{name} {count}" for name, count in via_counts.items()))

final.write(gds_file)
print(f"gds.py: wrote {gds_file}, {sum(1 for _ in final.each_cell())} cells")

# Picture of the routed layout
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform_dir, "sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build_dir, "reports", "final.png"), 1600, 820)
