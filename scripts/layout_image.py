import os
import sys

import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Metal1 to Metal4 and the cell outlines, without the upper metals, whose straps hide the rest
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (189, 4), (235, 4)}

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()
view.max_hier()

box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
