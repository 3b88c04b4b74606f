import re

import pya

congestion = globals().get("congestion", "")

# units in data-flow order, each with its colour; a cell belongs to the first prefix that its name starts with
UNITS = (
    ("smp_input", "u_smp_input", 0x7f8c8d),
    ("correlator, first half", "u_corr_mf.g_part[0]", 0x2e86c1),
    ("correlator, second half", "u_corr_mf.g_part[1]", 0x85c1e9),
    ("correlator, history", "u_corr_mf", 0x1b4f72),
    ("peak delay line", "u_corr_peak.u_delay", 0xf5b041),
    ("peak detector", "u_corr_peak", 0xd35400),
    ("burst scheduler", "u_burst_sched", 0x8e44ad),
    ("tracker control", "u_tracker.u_ctrl", 0x145a32),
    ("timing loop", "u_tracker.u_timing", 0x27ae60),
    ("resampler", "u_tracker.u_resamp", 0x58d68d),
    ("carrier loop", "u_tracker.u_carrier", 0xa9dfbf),
    ("symbol formatter", "u_sym_format", 0xc0392b),
    ("symbol FIFO", "u_sym_fifo", 0xf1948a),
    ("AHB registers", "u_ahb_regs", 0xf4d03f),
)
OTHER = 0xcccccc
PHYSICAL = re.compile(r"tapvpwrvgnd|fill|decap|diode")


def unit_of(name):
    plain = name.replace("\\", "")
    for index, (label, prefix, colour) in enumerate(UNITS):
        if plain.startswith(prefix):
            return index
    return len(UNITS)


sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found[1]
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found[1]), float(found[2]))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 1)]
macro_layer = layout.layer(100, 0)
label_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)

orients_swapped = {"E", "W", "FE", "FW"}
centres = {}
units = 1000
in_components = False
for line in open(def_file):
    found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if found:
        units = int(found[1])
    found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if found:
        box = [int(value) * 1000 // units for value in found.groups()]
        top.shapes(die_layer).insert(pya.Box(*box))
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components:
        continue
    found = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
    if not found or PHYSICAL.search(found[2]):
        continue
    name, master, x, y, orient = found.groups()
    cell_width, cell_height = sizes.get(master, (0.46, 2.72))
    if orient in orients_swapped:
        cell_width, cell_height = cell_height, cell_width
    x = int(x) * 1000 // units
    y = int(y) * 1000 // units
    box = pya.Box(x, y, x + int(cell_width * 1000), y + int(cell_height * 1000))
    if master.startswith("sky130_sram"):
        top.shapes(macro_layer).insert(box)
        label = pya.Text(name.replace("\\", "").replace(".u_sram", ""), pya.Trans(box.center()))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(label_layer).insert(label)
    else:
        unit = unit_of(name)
        top.shapes(layers[unit]).insert(box)
        count, sum_x, sum_y = centres.get(unit, (0, 0, 0))
        centres[unit] = (count + 1, sum_x + box.center().x, sum_y + box.center().y)

# each unit named at the centre of its cells, unless congestion is drawn
if not congestion:
    for unit, (count, sum_x, sum_y) in centres.items():
        if unit < len(UNITS) and count > 200:
            label = pya.Text(UNITS[unit][0], pya.Trans(pya.Point(sum_x // count, sum_y // count)))
            label.halign = pya.HAlign.HAlignCenter
            label.valign = pya.VAlign.VAlignCenter
            top.shapes(label_layer).insert(label)

# overflowing gcell edges of a congestion report, by how many tracks they lack
levels = ((1, 0xf4d03f), (2, 0xe67e22), (4, 0xc0392b))
level_layers = [layout.layer(110 + index, 0) for index in range(len(levels))]
overflow = 0
if congestion:
    text = open(congestion).read()
    pattern = r"comment: capacity:\d+ usage:\d+ congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for lack, *corners in re.findall(pattern, text):
        overflow += int(lack)
        level = max(index for index, (least, colour) in enumerate(levels) if int(lack) >= least)
        box = pya.Box(*[int(float(value) * 1000) for value in corners])
        top.shapes(level_layers[level]).insert(box.enlarged(3000, 3000))
    if "violation type" in text and not overflow:
        raise SystemExit(f"unit_picture: no entry of {congestion} could be read")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "40")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "units"
view.clear_layers()
colours = [colour for label, prefix, colour in UNITS] + [OTHER]
if congestion:
    colours = [0xdddddd] * len(colours)
extra = [(110 + index, colour) for index, (least, colour) in enumerate(levels)] if congestion else []
for number, colour in list(enumerate(colours, 1)) + [(100, 0x404040), (101, 0x000000), (102, 0x000000)] + extra:
    style = pya.LayerPropertiesNode()
    style.source = f"{number}/0@1"
    style.fill_color = colour
    style.frame_color = colour
    style.dither_pattern = 1 if number >= 100 else 0
    style.width = 2 if number >= 100 else 0
    view.insert_layer(view.end_layers(), style)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))

if congestion:
    print(f"{overflow} tracks of overflow drawn from {congestion}")
for label, prefix, colour in UNITS:
    print(f"#{colour:06x} {label} ({prefix})")
print(f"#{OTHER:06x} buffers and cells at the top level")
