# ----------------------------------------------------------------------------
# layout_picture.py
# PNG of a placed or routed DEF
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE.def -rd png=FILE.png

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(png, 1600, 1000)
