# Picture of the block: klayout -zz -rd layout=DEF -rd png=PNG [-rd routed=1] -r flow/image.py
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x256.lef"]
show_routing = globals().get("routed", "0") == "1"

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
# The supply straps would hide the signal wires, so the supply nets are left out.
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# Placed: standard cells in blue by their M1 rails and pins, so the macro columns show white.
# Routed: signal layers M2 to M7 in their own colours over the cells.
routing_colors = {"M2": 0x60a0e0, "M3": 0x40b040, "M4": 0xe0a020, "M5": 0xd04040, "M6": 0x9050c0, "M7": 0x303030}
for layer in view.each_layer():
    name = layer.source_name.upper()
    metal = name.split()[0].split("/")[0].split(".")[0]
    if name.startswith("M1"):
        layer.fill_color = layer.frame_color = 0x3070c0
        layer.dither_pattern = 0
    elif show_routing and metal in routing_colors and "PIN" not in name:
        layer.fill_color = layer.frame_color = routing_colors[metal]
        layer.dither_pattern = 0
    elif "OUTLINE" in name:
        layer.frame_color = 0x000000
        layer.dither_pattern = 1
    else:
        layer.visible = False

view.zoom_fit()
view.save_image(png, 960, 620)
