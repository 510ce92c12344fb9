import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
build = os.environ["BUILD_DIR"]
top = os.environ["TOP"]

# technology
# the platform's .lyt names its technology lef relative to the def's folder, and a def read from elsewhere
# loses its vias with only a warning. the lef list is given here with full paths instead.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/fakeram_256x64.lef",
]
options.lefdef_config.read_lef_with_def = False

# def and cell layouts
layout = pya.Layout()
layout.read(build + "/final.def", options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ["L", "SL", "R"]:
    layout.read(platform + "/gds/asap7sc7p5t_28_" + vt + "_220121a.gds")

# top cell alone
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# empty cells
# the sram has no layout in the platform and stays a black box.
empty = []
for cell in stream.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

stream.write(build + "/final.gds")
print("wrote " + build + "/final.gds with %d cells" % stream.cells())
