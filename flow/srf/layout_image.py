# Placed layout picture

import pya

# Read the placed DEF with its LEF views
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Collect what the picture shows
partitions = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("srf_"):
        partitions.insert(instance.bbox())
    elif "_ASAP7_75t_" in name and not name.startswith("TAPCELL"):
        cells.insert(instance.bbox())
pins = pya.Region()
straps = pya.Region()
die = pya.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.endswith(".PIN") and info.name != "M7.PIN":
        pins.insert(top.shapes(index))
    elif info.name == "M7":
        straps.insert(top.shapes(index))
    elif info.name == "OUTLINE":
        die.insert(top.shapes(index))

# Draw them in a layout of their own
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("srf")
styles = [
    (straps, 1, 0xe8d890, 0xe8d890),
    (partitions, 2, 0xc8c8c8, 0x404040),
    (cells.merged(), 3, 0x2050b0, 0x2050b0),
    (pins.sized(1000), 4, 0xd02020, 0xd02020),
    (die.edges(), 5, 0x000000, 0x000000),
]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for region, number, fill, frame in styles:
    canvas.shapes(picture.layer(number, 0)).insert(region)
view.show_layout(picture, False)
view.clear_layers()
for region, number, fill, frame in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = 0xff000000 | fill
    properties.frame_color = 0xff000000 | frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
print("Image: wrote " + out)
