# ============================================================================
# layout_image.py
# Small PNG picture of a routed layout
# ============================================================================

import pya

view = pya.LayoutView()
view.load_layout(gds_file, False)  # noqa: F821
view.load_layer_props(layer_properties)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#000000")

# Only the routing layers M2 to M6 are drawn, in solid colours of their
# own. The kit's palette is too pale at this size, and the M1 rails would
# cover the whole core.
view.set_config("text-visible", "false")
colours = {
    (20, 0): 0x3050C0,
    (30, 0): 0x30A050,
    (40, 0): 0xC04040,
    (50, 0): 0xD0B030,
    (60, 0): 0xA040C0,
}
for layer in view.each_layer():
    colour = colours.get((layer.source_layer, layer.source_datatype))
    layer.visible = colour is not None
    if colour is not None:
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
        layer.transparent = False

# The picture keeps the layout's aspect at the given width.
box = view.active_cellview().cell.dbbox()
width = int(width)  # noqa: F821
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(out_file, width, height, 0, 0, 0, box, False)  # noqa: F821
print(f"layout_image: wrote {out_file} at {width} x {height}")  # noqa: F821
