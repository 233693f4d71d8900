# Picture of the routed layout from the GDS, metals M4 to M9 and the macro outlines
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Lower metals and the cells' own layers turn the picture grey, so we show the drawn upper
# metals only, each in a solid colour. The kit's layer names read "19 / 0 M1 drawing".
colours = {"M4": 0x4060d0, "M5": 0x30a050, "M6": 0xe08020, "M7": 0xd02020, "M8": 0xa0a0a0, "M9": 0x8040a0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    metal = words[3] if len(words) >= 5 and words[4] == "drawing" else ""
    properties.visible = metal in colours
    if metal in colours:
        properties.fill_color = colours[metal]
        properties.frame_color = colours[metal]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out, int(width), int(int(width) / 1.4))
print(f"layout_image: {out}")
