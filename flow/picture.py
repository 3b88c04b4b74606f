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
top = view.cellview(index).cell
outline = layout.find_layer(pya.LayerInfo(14, 0, "OUTLINE"))
top.shapes(outline).clear()
layout.flatten(top.cell_index(), -1, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# cell and macro outlines as frames, so that density shows, and the macros' supply rings
view.clear_layers()
named = {layout.get_info(layer).name: layer for layer in layout.layer_indexes()}
for name, colour, pattern in (("OUTLINE", 0x5b84c4, 0), ("met4.PIN", 0xc0392b, 0)):
    style = pya.LayerPropertiesNode()
    style.source_layer_index = named[name]
    style.source_cellview = index
    style.fill_color = colour
    style.frame_color = colour
    style.dither_pattern = pattern
    view.insert_layer(view.end_layers(), style)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
