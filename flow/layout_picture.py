import os

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += os.environ["ADDITIONAL_LEFS"].split()

technology = pya.Technology.create_technology("gfec")
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image_with_options(picture, 800, 800, 0, 0, 0, pya.DBox(), False)
