import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "sg13g2_tech.lef"),
    os.path.join(platform, "sg13g2_stdcell.lef"),
    os.path.join(platform, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(os.environ["FLOW_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["FLOW_IMAGE"], 1600, 1100)
