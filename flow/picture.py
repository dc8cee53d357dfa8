# ============================================================================
# picture.py    layout picture of a placed or final design
# ============================================================================

import os

import pya

COLOURS = {"die": 0x000000, "cell": 0x9aa5b1, "macro": 0x2b6cb0, "pin": 0xc53030, "clock": 0xdd6b20}

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

picture = pya.Layout()
canvas = picture.create_cell("picture")
layers = {name: picture.layer(number, 0) for number, name in enumerate(COLOURS, 1)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *values = line.split()
        if kind == "scale":
            picture.dbu = 1.0 / int(values[0])
            continue
        box = pya.Box(*(int(value) for value in values))
        # Pins are a few tens of nm wide, so they are drawn larger to be seen.
        if kind == "pin":
            box = box.enlarged(int(0.4 / picture.dbu), int(0.4 / picture.dbu))
        canvas.shapes(layers[kind]).insert(box)

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layer
    node.fill_color = COLOURS[name]
    node.frame_color = COLOURS[name]
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 720, 440)
