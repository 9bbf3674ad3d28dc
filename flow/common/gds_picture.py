# Layout picture of a level's GDS
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
print(f"gds_picture: {gds} to {png}")

# Show only the routing layers M2 to M7 and the cell outlines, since cell
# rails, fill and the cells' own layers would hide the wiring
shown = {20, 30, 40, 50, 60, 70, 235}
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png, 1000, 760)
print(f"gds_picture: wrote {png}")
