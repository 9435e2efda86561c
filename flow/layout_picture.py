# ----------------------------------------------------------------------
# layout_picture.py    PNG of the final GDS, run by klayout -zz
# ----------------------------------------------------------------------

# Variables from the command line (klayout -rd):
#   gds       layout to draw
#   layers    layer properties file
#   picture   PNG to write

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2400, 1600)
