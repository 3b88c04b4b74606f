import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1
lefdef.produce_inst_names = True

view = pya.LayoutView()
index = view.load_layout(def_file, options, False)
layout = view.cellview(index).layout()
top = layout.top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# outlines of the cells that the ECO added and of the registers that they feed, on layers of their own
marked = layout.layer(pya.LayerInfo(1000, 0, "eco"))
fed = layout.layer(pya.LayerInfo(1001, 0, "registers"))
area = pya.Box()
count = 0
for instance in top.each_inst():
    name = str(next(iter(instance.properties().values()), ""))
    if name.startswith(prefix):
        box = instance.bbox()
        top.shapes(marked).insert(box)
        area += box
        count += 1
    elif any(name.startswith(register) for register in registers.split()):
        top.shapes(fed).insert(instance.bbox())
if count == 0:
    raise RuntimeError("eco picture: no instance starts with " + prefix)
print("eco picture: %d cells, window %s" % (count, area))

# cell outlines and the met4 straps, the ECO's cells in red and the counters in blue
view.clear_layers()
named = {layout.get_info(layer).name: layer for layer in layout.layer_indexes()}
styles = [("OUTLINE", 0x808080, 1), ("met4", 0xf5dcc4, 0), ("eco", 0xd62728, 0), ("registers", 0x1f5fbf, 0)]
for name, colour, hollow in styles:
    if name not in named:
        continue
    style = pya.LayerPropertiesNode()
    style.source_layer_index = named[name]
    style.source_cellview = index
    style.fill_color = colour
    style.frame_color = colour
    style.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), style)
view.max_hier()
margin = int(float(margin_um) * layout.dbu ** -1)
window = area.enlarged(margin, margin)
view.zoom_box(pya.DBox(window.left * layout.dbu, window.bottom * layout.dbu, window.right * layout.dbu,
                       window.top * layout.dbu))
view.save_image(out, int(width), int(height))
