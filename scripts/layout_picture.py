# Layout picture of a GDS for the records, with the platform's layer colours
# klayout -zz -rd gds=FILE -rd layers=FILE.lyp -rd png=FILE -rd width=PIXELS -r scripts/layout_picture.py

import pya

width = int(globals().get("width", "960"))
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"layout picture: {png}, {width} x {height} pixels")
