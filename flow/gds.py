import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# cells and macros come from the kit's layouts, not from their LEF abstracts
libraries = []
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# pin shapes of the block also count as drawn metal, so that wires of the level above can end on them
for number in range(68, 73):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawn = layout.layer(number, 20)
    top.shapes(drawn).insert(top.shapes(pins))

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit("gds: no layout for " + " ".join(sorted(set(missing))[:10]))
layout.write(out)
