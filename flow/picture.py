import pya

# LAYOUT PICTURE
# Drawn from the placed database's outline, macros, cells and pins (in um), 800 pixels across, small enough to commit.
colors = {
    "core": 0x404040,
    "macro": 0x4060c0,
    "keepout": 0x804040,
    "flop": 0xe0a020,
    "gate": 0x50a050,
    "buffer": 0xc04080,
    "tap": 0x606060,
    "pin": 0xffffff,
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tmu")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(colors, start=1)}
with open(geometry) as shapes:
    for line in shapes:
        kind, *box = line.split()
        x1, y1, x2, y2 = (float(value) for value in box)
        top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
for number, (kind, color) in enumerate(colors.items(), start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind == "core" else 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bounds = top.dbbox()
width = 800
view.save_image(picture, width, int(width * bounds.height() / bounds.width()) + 20)
