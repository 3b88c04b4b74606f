import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(def_file, options, False)
layout = view.cellview(index).layout()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# signal wires by layer over the macro outlines; cells and fill are left out
view.clear_layers()
named = {layout.get_info(layer).name: layer for layer in layout.layer_indexes()}
for name, colour in (("met1", 0x9ab0d0), ("met2", 0x2e86c1), ("met3", 0x27ae60), ("met4", 0xd35400)):
    if name not in named:
        continue
    style = pya.LayerPropertiesNode()
    style.source_layer_index = named[name]
    style.source_cellview = index
    style.fill_color = colour
    style.frame_color = colour
    style.dither_pattern = 0
    view.insert_layer(view.end_layers(), style)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
