import csv

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1
lefdef.produce_inst_names = True
lefdef.produce_routing = False
lefdef.produce_special_routing = False

view = pya.LayoutView()
index = view.load_layout(def_file, options, False)
layout = view.cellview(index).layout()
top = layout.top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# markers a few um wide, since a cell is too small to see on the whole die
used_names = {row["instance"] for row in csv.DictReader(line for line in open(used) if not line.startswith("#"))}
used_layer = layout.layer(pya.LayerInfo(1000, 0, "used"))
free_layer = layout.layer(pya.LayerInfo(1001, 0, "free"))
ends_layer = layout.layer(pya.LayerInfo(1002, 0, "ends"))
grow = int(4.0 / layout.dbu)
counts = {"used": 0, "free": 0, "ends": 0}
for instance in top.each_inst():
    name = str(next(iter(instance.properties().values()), ""))
    box = instance.bbox()
    if name in used_names:
        top.shapes(used_layer).insert(box.enlarged(grow, grow))
        counts["used"] += 1
    elif name.startswith("spare_"):
        top.shapes(free_layer).insert(box.enlarged(grow // 2, grow // 2))
        counts["free"] += 1
    elif any(name.startswith(prefix) for prefix in ends.split()):
        top.shapes(ends_layer).insert(box.enlarged(grow // 2, grow // 2))
        counts["ends"] += 1
if counts["used"] != len(used_names):
    raise RuntimeError("peak picture: %d of %d used spare cells found" % (counts["used"], len(used_names)))
print("peak picture: %(used)d used and %(free)d free spare cells, %(ends)d registers at the ends" % counts)

# cell outlines in grey, free spares in light blue, used spares in red, the registers that PEAK reads and loads in
# dark blue
view.clear_layers()
named = {layout.get_info(layer).name: layer for layer in layout.layer_indexes()}
for name, colour in [("OUTLINE", 0xc8c8c8), ("free", 0x9ecae1), ("ends", 0x1f3f9f), ("used", 0xd62728)]:
    style = pya.LayerPropertiesNode()
    style.source_layer_index = named[name]
    style.source_cellview = index
    style.fill_color = colour
    style.frame_color = colour
    style.dither_pattern = 1 if name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), style)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
