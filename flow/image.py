import pya

# LAYOUT
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = outlines == "1"
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)

# VIEW
# A placed block shows cell outlines, macros and the M3 and M4 pins. A routed one shows its
# signal layers without outlines, since the filler cells would cover everything.
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
hidden = tuple(hide.split())
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    if properties.source_name in hidden or properties.source_name.split(".")[0] in hidden:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image, int(width), int(height))
