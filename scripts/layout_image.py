import pya

WIDTH = 420
HEIGHT = 960

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# Only M3 to M6 are drawn. The rails, fill and device layers would hide the routing at this
# scale.
shown = {30, 40, 50, 60}
layer_iterator = view.begin_layers()
while not layer_iterator.at_end():
    properties = layer_iterator.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer_iterator, properties)
    layer_iterator.next()

view.zoom_fit()
view.save_image(out, WIDTH, HEIGHT)
