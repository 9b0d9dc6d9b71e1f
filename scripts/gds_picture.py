"""Layout picture of a GDS"""

# Run in KLayout: klayout -b -r scripts/gds_picture.py -rd gds=FILE -rd lyp=FILE -rd png=FILE
import re

import pya

width = int(globals().get("width", "900"))

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Show M3 and M4, which carry most signal wires and no straps, in strong colours
colours = {"M2": 0x3060E0, "M3": 0xE03030, "M4": 0x20A040, "M5": 0xE09020, "M6": 0x9040C0, "M7": 0x20B0C0}
view.set_config("text-visible", "false")
for layer in view.each_layer():
    match = re.search(r"\b(M[34]) drawing", layer.name)
    layer.visible = match is not None
    if match:
        layer.fill_color = colours[match.group(1)]
        layer.frame_color = colours[match.group(1)]
        layer.dither_pattern = 0

# Fit the die and write the picture
die = view.active_cellview().cell.dbbox()
view.zoom_box(die)
height = int(width * die.height() / die.width())
view.save_image(png, width, height)
print(f"gds_picture: wrote {png}, {width} x {height}")
