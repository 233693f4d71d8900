# Picture of the routed layout from the GDS, metals M4 to M9 and the macro outlines
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Lower metals and the cells' own layers turn the picture grey, so we show the upper routing only
shown = {"M4", "M5", "M6", "M7", "M8", "M9", "BOUNDARY"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.name.split()[0] if properties.name else ""
    properties.visible = any(name.startswith(prefix) for prefix in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out, int(width), int(int(width) / 1.4))
print(f"layout_image: {out}")
