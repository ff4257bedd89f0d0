# Placed layout as a picture, from the DEF and the kit's LEF views
import os

import pya

build_dir = os.environ["BUILD"]
platform_dir = os.environ["PLATFORM_DIR"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["SRAM_LEFS"].split()]

view = pya.LayoutView()
view.load_layout(os.path.join(build_dir, "4_place.def"), options, "", True)
view.load_layer_props(os.path.join(platform_dir, "sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build_dir, "reports", "place.png"), 1600, 820)
