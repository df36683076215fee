# GDS picture
#
# Usage: klayout -b -r gds_picture.py -rd gds=FILE -rd out=FILE.png -rd width=PIXELS

import os

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
width = int(globals().get("width", "800"))

# Load the layout with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821
view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Show the routing metals only
# The outline and cell boundary layers would hide everything under them.
colours = {
    19: 0x808080, 20: 0x3060ff, 30: 0x20c040, 40: 0xff9020, 50: 0xe02020,
    60: 0x20d0d0, 70: 0xd020d0, 80: 0xd0d020, 90: 0xffffff,
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    shown = properties.source_layer in colours and properties.source_datatype == 0
    properties.visible = shown
    if shown:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 5
    view.set_layer_properties(layers, properties)
    layers.next()

# Size the picture to the die's aspect
box = view.active_cellview().cell.bbox()
height = max(1, int(width * box.height() / max(1, box.width())))
view.save_image(out, width, height)  # noqa: F821
print(f"PICTURE {out} written, {width} x {height} pixels")  # noqa: F821
