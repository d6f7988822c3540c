# klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS -rd platform=PLATFORM_DIR
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

lyt = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt")).getroot()
mapping = "\n".join(re.findall(r"'([^']+)'", lyt.find(".//lefdef/layer-map").text))

# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere would then lose every via with only a warning. The
# LEFs are given by full path instead.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.layer_map = pya.LayerMap.from_string(mapping)
# The DEF is read at the cell library's unit, so that merging the library
# does not change the unit under the shapes already read.
config.dbu = 0.00025
config.create_other_layers = False
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The cells come in with their LEF shapes, which are dropped so that the
# kit's GDS alone draws them. Vias of the DEF stay as they are.
libraries = [path for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) if "SRAM" not in path]
drawn = set()
for path in libraries:
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
for cell in layout.each_cell():
    if cell.name in drawn:
        cell.clear()
for path in libraries:
    layout.read(path)

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
if empty:
    print("gds: no layout for " + ", ".join(empty[:20]))
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"gds: {top.name} with {len(list(top.each_child_cell()))} cell masters written to {gds_file}")
