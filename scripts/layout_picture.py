import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
width = int(globals().get("width", "800"))

# the DEF with the kit's LEF, so that the macros, which have no layout, show as their outlines and obstructions
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
kit_lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in kit_lefs] + globals().get("lefs", "").split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()

# cell outlines in grey, macro obstructions in blue, the M6 and M7 straps and wires over them
colours = {"OUTLINE": 0xbdbdbd, "M4.OBS": 0x3182bd, "M6": 0xfd8d3c, "M7": 0x756bb1}
for layer in view.each_layer():
    name = layer.source.split(" ")[0].split("@")[0]
    layer.visible = name in colours
    if layer.visible:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 1 if name == "OUTLINE" else 0
        layer.transparent = False

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = max(1, round(width * box.height() / box.width()))
view.save_image_with_options(out, width, height, 0, 0, 0, box, False)
print(f"wrote {out} ({width} x {height})")
