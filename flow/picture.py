# Placement picture from the placed database's shapes

import klayout.db as db
import klayout.lay as lay

source = f"{build}/reports/place_picture.txt"
target = f"{build}/reports/place.png"
print(f"picture: reading {source}")

# Read the shapes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("irec")
levels = [0.15, 0.3, 0.45, 0.6, 0.75]
density_layers = [layout.layer(10 + index, 0) for index in range(len(levels))]
macro_layer = layout.layer(1, 0)
region_layer = layout.layer(2, 0)
core_layer = layout.layer(3, 0)
bin_size = 1
with open(source) as lines:
    for line in lines:
        words = line.split()
        if words[0] == "bin":
            bin_size = int(words[1])
        elif words[0] == "core":
            top.shapes(core_layer).insert(db.Box(*map(int, words[1:5])))
        elif words[0] == "macro":
            top.shapes(macro_layer).insert(db.Box(*map(int, words[1:5])))
        elif words[0] == "region":
            top.shapes(region_layer).insert(db.Box(*map(int, words[1:5])))
        elif words[0] == "density":
            column, row, density = int(words[1]), int(words[2]), float(words[3])
            level = sum(density >= step for step in levels) - 1
            if level >= 0:
                box = db.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
                top.shapes(density_layers[level]).insert(box)

# Draw density from light to dark, macros and region outlines on top
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
colours = [0xd0f0d0, 0x90d890, 0xf0e060, 0xf0a030, 0xd03020]
styles = [(layer, colour, 0) for layer, colour in zip(range(10, 15), colours)]
styles += [(1, 0x6080d0, 0), (2, 0x000000, 1), (3, 0x000000, 1)]
for number, colour, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = 0x000000 if dither else colour
    node.dither_pattern = dither
    node.width = 2 if dither else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(target, 2000, 1000)
print(f"picture: wrote {target}")
