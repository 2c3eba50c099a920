import re

import pya

# Draws the global router's congestion markers (reports/congestion.rpt) on
# the die outline: red for horizontal, blue for vertical congestion.
# klayout -zz -rd report=RPT -rd die="W H" -rd png=OUT [-rd width=N] -r flow/congestion_picture.py
width_um, height_um = (float(v) for v in die.split())
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
horizontal = layout.layer(2, 0)
vertical = layout.layer(3, 0)
top.shapes(outline).insert(pya.DBox(0, 0, width_um, height_um))

text = open(report).read()
markers = 0
for entry in text.split("violation type: ")[1:]:
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
    if box is None:
        raise RuntimeError(f"congestion_picture: no bbox in entry {markers + 1}")
    x0, y0, x1, y1 = (float(v) for v in box.groups())
    layer = horizontal if entry.startswith("Horizontal") else vertical
    # Markers are one gcell wide, so they are grown to stay visible
    top.shapes(layer).insert(pya.DBox(x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5))
    markers += 1
if markers == 0 and "violation" in text:
    raise RuntimeError("congestion_picture: markers could not be read")

layout.write(png + ".gds")
view = pya.LayoutView()
view.load_layout(png + ".gds", False)
view.clear_layers()
for source, colour, fill in (("1/0", 0x404040, False), ("2/0", 0xd03030, True), ("3/0", 0x3050d0, True)):
    node = pya.LayerPropertiesNode()
    node.source = source + "@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if fill else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("width", "1200"))
view.save_image(png, pixels, int(pixels * height_um / width_um) + 1)
print(f"{png}: {markers} markers")
