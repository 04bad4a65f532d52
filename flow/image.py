# Picture of the block: klayout -zz -rd layout=DEF -rd png=PNG [-rd routed=1] -r flow/image.py
import os
import re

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

# spare clusters
# A cluster spans a few um, so its box is drawn 2 um wider on every side to show at this size. The view holds
# the cell masters as empty ghost cells, so the boxes are taken from the DEF components and the LEF sizes.
sizes = {}
for name in lefs:
    with open(os.path.join(platform, name)) as lef:
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+)", lef.read(), re.M | re.S):
            sizes[macro] = (float(width), float(height))

clusters = {}
with open(layout) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- spare_cell_(\d+)_\S+ (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            cluster, master, x, y, orientation = match.groups()
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / dbu, int(y) / dbu
            clusters[cluster] = clusters.get(cluster, pya.DBox()) + pya.DBox(x, y, x + width, y + height)

# marker layer, numbered clear of the LEF layers
design = view.cellview(0).layout()
top = view.cellview(0).cell
spares = design.layer(pya.LayerInfo(1000, 0))
for box in clusters.values():
    top.shapes(spares).insert(box.enlarged(2.0, 2.0))
marker = pya.LayerPropertiesNode()
marker.source = "1000/0"
marker.frame_color = 0x00ffff
marker.dither_pattern = 1
marker.width = 3
view.insert_layer(view.end_layers(), marker)

view.zoom_fit()
view.save_image(png, 960, 620)
