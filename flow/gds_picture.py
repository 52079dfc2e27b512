# -----------------------------------------------------------------------------
# gds_picture.py : picture of the final GDS, rendered by KLayout
# -----------------------------------------------------------------------------
import pya

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.clear_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.cellview(0).layout()

# Layers shown: routing metals and the top metals, drawn shapes only (no fill)
shown = {
    (10, 0): 0x2060c0,   # Metal2
    (30, 0): 0x20a060,   # Metal3
    (50, 0): 0xc08020,   # Metal4
    (67, 0): 0xa040a0,   # Metal5
    (126, 0): 0x808080,  # TopMetal1
    (134, 0): 0x404040,  # TopMetal2
}
# A window (box="x0 y0 x1 y1" in um) shows the top metals alone, filled
window = globals().get("box")
if window:
    shown = {(126, 0): 0xe08040, (134, 0): 0x4060c0}

for info in layout.layer_infos():
    key = (info.layer, info.datatype)
    if key not in shown:
        continue
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % key
    node.frame_color = shown[key]
    node.fill_color = shown[key]
    node.dither_pattern = 1
    if window:
        node.dither_pattern = 5 if key == (126, 0) else 9
    view.insert_layer(view.end_layers(), node)

if window:
    left, bottom, right, top = (float(value) for value in window.split())
    view.zoom_box(pya.DBox(left, bottom, right, top))
else:
    view.zoom_fit()
view.save_image(png_file, 1000, 1000)
