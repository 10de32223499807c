import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
width = int(globals().get("width", "800"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# the base layers and M1 hide everything at this scale, so only the routing metals M2 to M9 are drawn, solid
colours = {20: 0x9ecae1, 30: 0x6baed6, 40: 0x74c476, 50: 0xfd8d3c, 60: 0xe6550d, 70: 0x9e9ac8, 80: 0x756bb1, 90: 0x54278f}
for layer in view.each_layer():
    visible = layer.source_layer in colours and layer.source_datatype == 0
    layer.visible = visible
    if visible:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 0
        layer.transparent = False

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = max(1, round(width * box.height() / box.width()))
view.save_image_with_options(out, width, height, 0, 0, 0, box, False)
print(f"wrote {out} ({width} x {height})")
