import pya

# LAYOUT PICTURE
# The whole block from the GDS, with the kit's layer colours, all hierarchy levels drawn, fill hidden.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
# Fill (datatype 22) covers the block on every layer from Activ to TopMetal1: it is hidden, so that the
# cells, the wiring and the straps show.
layers_iterator = view.begin_layers()
while not layers_iterator.at_end():
    properties = layers_iterator.current().dup()
    if properties.source_datatype == 22:
        properties.visible = False
        view.set_layer_properties(layers_iterator, properties)
    layers_iterator.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(image, 1500, 1000)
