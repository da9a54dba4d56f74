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

# Only the routing layers M2 to M6 are drawn, solid and half transparent.
# The M1 rails would cover the whole core at this size.
view.set_config("text-visible", "false")
metals = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in metals
    layer.dither_pattern = 0
    layer.transparent = True

# The picture keeps the layout's aspect at the given width.
box = view.active_cellview().cell.dbbox()
width = int(width)  # noqa: F821
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(out_file, width, height, 0, 0, 0, box, False)  # noqa: F821
print(f"layout_image: wrote {out_file} at {width} x {height}")  # noqa: F821
