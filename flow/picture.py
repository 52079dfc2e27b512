# -----------------------------------------------------------------------------
# picture.py : layout picture of a stage database, rendered by KLayout
# -----------------------------------------------------------------------------
import pya

# Outlines written by picture.tcl, one box a line, in database units
layout = pya.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("placed")
kinds = ["die", "core", "cell", "sram", "pad", "corner", "grid"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
with open(shapes_file) as shapes:
    for line in shapes:
        kind, *box = line.split()
        canvas.shapes(layers[kind]).insert(pya.Box(*map(int, box)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Colours: frame, fill, dither pattern
styles = {
    "die":    (0x000000, 0xffffff, 0),
    "core":   (0x808080, 0xffffff, 0),
    "cell":   (0x3070b0, 0x3070b0, 0),
    "sram":   (0xa07000, 0xf0c040, 0),
    "pad":    (0x606060, 0xa0a0a0, 0),
    "corner": (0xd02020, 0xd02020, 5),
    "grid":   (0x80c080, 0x80c080, 1),
}
for kind in kinds:
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layers[kind]
    node.frame_color, node.fill_color, node.dither_pattern = styles[kind]
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 800, 800)
