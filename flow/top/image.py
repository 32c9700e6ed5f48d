# ============================================================================
# image.py : small PNG of the placed top from its outline boxes
# ============================================================================

import pya

# kind: layer number, fill colour, dither pattern (0 solid, 1 hollow)
styles = {
    "die":     (1, 0x000000, 1),
    "bank":    (2, 0x90a0b0, 0),
    "channel": (3, 0xffc080, 5),
    "macro":   (4, 0xd04040, 0),
    "cell":    (5, 0x4080ff, 0),
    "flop":    (6, 0x20a040, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("hfe_top")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}

with open(box_file) as handle:
    for line in handle:
        kind, *values = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, values)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
colours = {number: (colour, pattern) for number, colour, pattern in styles.values()}
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current().dup()
    colour, pattern = colours[node.source_layer]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.set_layer_properties(nodes, node)
    nodes.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) / 1.5))
