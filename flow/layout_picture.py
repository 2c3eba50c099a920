import pya

# Renders the routing of a GDS, one colour a metal layer from M2 up to M6,
# without the cells' own layers.
LAYERS = [
    ("M2", "20/0", 0x4a7fd4),
    ("M3", "30/0", 0x3ca05a),
    ("M4", "40/0", 0xe0a030),
    ("M5", "50/0", 0xc83c3c),
    ("M6", "60/0", 0x8050b0),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for name, source, colour in LAYERS:
    layer = pya.LayerPropertiesNode()
    layer.name = name
    layer.source = source + "@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 2
    layer.width = 0
    view.insert_layer(view.end_layers(), layer)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", "1200"))
box = view.box()
view.save_image(picture, width, int(width * box.height() / box.width()))
print(f"{picture}: {width} pixels wide")
