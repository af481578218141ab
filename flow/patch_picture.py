import os
import re
import pya

build = os.environ["BUILD_DIR"]
design = os.environ["DESIGN"]
prefix = os.environ["PATCH_PREFIX"]
picture = os.environ.get("PICTURE", "final_patch.png")
grow = float(os.environ.get("MARK_GROW", "0"))
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
margin = 40.0

# cell sizes from the LEF
sizes = {}
master = None
for line in open(platform + "/lef/sg13g2_stdcell.lef"):
    match = re.match(r"\s*MACRO\s+(\S+)", line)
    if match:
        master = match.group(1)
    match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
    if match and master:
        sizes[master] = (float(match.group(1)), float(match.group(2)))

# the patch's cells as the DEF places them
units = 1000.0
cells = []
for line in open(build + "/final.def"):
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = float(match.group(1))
    match = re.match(r"\s*-\s+(" + re.escape(prefix) + r"\S+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
    if match:
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        cells.append(pya.DBox(x, y, x + width, y + height))
if not cells:
    raise SystemExit("patch picture: no cell named " + prefix + "*")

layout = pya.Layout()
layout.read(build + "/final.gds")
top = layout.cell(design)
marks = layout.layer(pya.LayerInfo(1000, 0, "patch"))
for box in cells:
    top.shapes(marks).insert(box.enlarged(grow, grow))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    source = layer.source_layer, layer.source_datatype
    layer.visible = source in ((1000, 0), (8, 0), (10, 0))
    if source == (1000, 0):
        layer.fill_color = 0xff2020
        layer.frame_color = 0xff2020
        layer.dither_pattern = 0
    else:
        layer.fill_color = 0x606060
        layer.frame_color = 0x606060
        layer.dither_pattern = 1
area = cells[0]
for box in cells[1:]:
    area += box
view.zoom_box(area.enlarged(margin, margin))
view.save_image(build + "/" + picture, 600, int(600 * (area.height() + 2 * margin) / (area.width() + 2 * margin)))
print("patch picture: %d cells in %.0f x %.0f um" % (len(cells), area.width(), area.height()))
