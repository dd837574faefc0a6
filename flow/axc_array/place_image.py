import os

import klayout.db as db
import klayout.lay as lay

out = os.environ["OUT"]
stage = os.environ.get("BOXES_STAGE", "3_place")
image = os.environ.get("IMAGE", f"{out}/axc_array_placed.png")

# one layer a kind of instance, from the placed boxes in database units
colors = {"die": 0xffffff, "tiles": 0x3060c0, "taps": 0x707070, "buffers": 0x40c040,
          "logic": 0xe0a020, "flops": 0xff3030, "trunks": 0xff40ff}
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("axc_array")
layers = {kind: picture.layer(number + 1, 0) for number, kind in enumerate(colors)}

with open(f"{out}/{stage}_boxes.tsv") as boxes:
    for line in boxes:
        master, *corners, name = line.rstrip("\n").split("\t")
        if master == "DIE":
            kind = "die"
        elif "_trunk_" in name:
            kind = "trunks"
        elif master == "axc_tile":
            kind = "tiles"
        elif master.startswith(("DFF", "SDF")):
            kind = "flops"
        elif master.startswith(("BUF", "INV", "HB")):
            kind = "buffers"
        elif master.startswith("TAPCELL"):
            kind = "taps"
        else:
            kind = "logic"
        canvas.shapes(layers[kind]).insert(db.Box(*(int(value) for value in corners)))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    kind = list(colors)[properties.source_layer - 1]
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind in ("die", "tiles") else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 3600, 460)
print(f"image: {image}")
