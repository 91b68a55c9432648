import sys

import klayout.lay as lay

# routed layout of the stream, signal layers M4 to M7 in solid colours
gds, layers, image = sys.argv[1], sys.argv[2], sys.argv[3]
colours = {"M4": 0x3060c0, "M5": 0xc03030, "M6": 0x20a040, "M7": 0xe09020}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)

node = view.begin_layers()
while not node.at_end():
    props = node.current().dup()
    words = props.name.split() if props.name else []
    layer = words[3] if len(words) > 4 and words[4] == "drawing" else None
    props.visible = layer in colours
    if props.visible:
        props.fill_color = props.frame_color = colours[layer]
        props.dither_pattern = 0
    view.set_layer_properties(node, props)
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 1400)
