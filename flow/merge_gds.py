import os
import pya

design = os.environ["DESIGN"]
build = os.environ["BUILD_DIR"]
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
macro_gds = os.environ.get("MACRO_GDS", "").split()

# LEF paths are taken from the DEF's folder unless they are absolute
macro_lefs = [os.path.abspath(lef) for lef in os.environ.get("MACRO_LEFS", "").split()]

# LEF of the cells, memories and hardened blocks that the DEF places
tech = pya.Technology()
tech.load(platform + "/sg13g2.lyt")
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = platform + "/sg13g2.map"
config.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] + macro_lefs
config.read_lef_with_def = False

# Every macro stays an empty cell of its FOREIGN name, so that the layouts
# read next fill it instead of the LEF's abstract.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(build + "/final.def", options)
top = layout.cell(design)

# Cells that are already filled keep their layout, so a block's GDS brings
# only its own top cell and none of the kit's cells a second time.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in [platform + "/gds/sg13g2_stdcell.gds"] + macro_gds:
    layout.read(gds, cell_options)

empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))

# only the design's tree
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
# without a date, so that an unchanged layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(build + "/final.gds", save_options)
print("wrote %s/final.gds with %d cells" % (build, result.cells()))
