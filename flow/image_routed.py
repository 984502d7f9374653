# Picture of the routed design

import glob
import os
import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(lef_dir, name + ".lef") for name in
              ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x128")]

# Read the DEF with its LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Colour the routing layers, show macros and the die outline
colours = {"M2": 0x4169e1, "M3": 0x2e8b57, "M4": 0xdaa520, "M5": 0xdc143c,
           "M6": 0x8a2be2, "M7": 0x20b2aa, "M4.OBS": 0x808080}
for layer in view.each_layer():
    name = layer.source.split(" ")[0]
    layer.visible = name in colours
    if layer.visible:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 0 if name.endswith(".OBS") else 1
view.zoom_fit()

width = int(image_width)
view.save_image(png_file, width, width // 2 + 40)
print("image: wrote", png_file)
