import glob
import os
import pya

# INPUTS
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
layout_file = os.environ["LAYOUT"]
picture = os.environ["PICTURE"]
size = int(os.environ.get("PIXELS", "480"))

# LOAD
options = pya.LoadLayoutOptions()
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "fakeram_256x128.lef")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()

# DRAW
view.zoom_fit()
view.save_image(picture, size, size)
