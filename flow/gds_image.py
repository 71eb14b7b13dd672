import pya

# LAYOUT
# The assembled engine is drawn from its GDS, so that the tiles show their own wiring and
# banks instead of the abstract's outline.
view = pya.LayoutView()
view.load_layer_props(layer_props)
view.load_layout(gds_file, True)
view.max_hier()

# VIEW
shown = set(show.split())
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    properties.visible = "%d/%d" % (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, int(width), int(height))
