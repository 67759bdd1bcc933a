# ============================================================================
# repeaters_picture.py : drivers, repeaters and sinks of the largest groups
# ============================================================================

import json
import os

import klayout.db as db
import klayout.lay as lay

positions = json.load(open(os.environ["POSITIONS"]))
panels = int(os.environ.get("PANELS", "4"))
die = positions["die"]
gap = 6.0
mark = {"sink": 0.5, "repeater": 0.9, "driver": 1.6}
colors = {"sink": 0x8fb3de, "repeater": 0xd62728, "driver": 0x000000}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("repeaters")
outline = layout.layer(99, 0)
layers = {name: layout.layer(100 + index, 0) for index, name in enumerate(mark)}


def square(x, y, size, offset):
    half = size / 2
    return db.DBox(x + offset - half, y - half, x + offset + half, y + half)


# ---------------------------------------------------------------- panels
# One panel per group, west to east in the order of the report.
for index, name in enumerate(positions["order"][:panels]):
    offset = index * (die[2] + gap)
    top.shapes(outline).insert(db.DBox(die[0] + offset, die[1], die[2] + offset, die[3]))
    for net in positions["groups"][name]:
        for x, y in net["sinks"]:
            top.shapes(layers["sink"]).insert(square(x, y, mark["sink"], offset))
        for x, y in net["repeaters"]:
            top.shapes(layers["repeater"]).insert(square(x, y, mark["repeater"], offset))
        x, y = net["driver"]
        top.shapes(layers["driver"]).insert(square(x, y, mark["driver"], offset))
    print(f"panel {index + 1}: {name}")

# ---------------------------------------------------------------- view
view = lay.LayoutView()
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for name, layer in list(layers.items()) + [("outline", outline)]:
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    color = colors.get(name, 0x000000)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["OUTPUT"], int(os.environ["WIDTH"]), int(os.environ["HEIGHT"]))
