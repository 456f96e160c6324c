# Layout picture of a GDS for the records, with the platform's layer colours
# klayout -zz -rd gds=FILE -rd layers=FILE.lyp -rd png=FILE -rd width=PIXELS [-rd hide_below=N] -r scripts/layout_picture.py
# or, for a placed database, -rd def_file=FILE -rd lefs='TECH.lef CELLS.lef ...' in place of gds and layers

import pya

width = int(globals().get("width", "960"))
view = pya.LayoutView()

# A placed database comes as DEF, read over the kit's LEFs
if "def_file" in globals():
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False
    view.load_layout(def_file, options, False)
else:
    view.load_layout(gds, False)
    view.load_layer_props(layers)
    # Front-end layers (wells, fins, gates, diffusion, implants, local interconnect; GDS layers below
    # hide_below) cover every row and hide the wiring at this scale.
    hide_below = int(globals().get("hide_below", "0"))
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        if 0 <= node.source_layer < hide_below:
            node.visible = False
            view.set_layer_properties(properties, node)
        properties.next()
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"layout picture: {png}, {width} x {height} pixels")
