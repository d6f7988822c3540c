import re
import sys

import pya

# arguments come as klayout -rd variables
def_file = globals()["def_file"]
out_file = globals()["out_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
empty_pattern = re.compile(globals()["allow_empty"])

macro_names = set()
for lef in lef_files:
    with open(lef) as handle:
        macro_names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))

# The technology's LEF paths count from the DEF's folder, so every LEF is
# given here by its full path instead.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Masters keep their names, so each is emptied of its LEF abstract and
# then filled from the GDS files. A later file overwrites an earlier one,
# which keeps a single copy of the cells that the lane's GDS holds too.
masters = [cell for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.name in macro_names]
for cell in masters:
    cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files:
    layout.read(gds, gds_options)

missing = []
emptied = []
for cell in masters:
    if not cell.is_empty():
        continue
    if empty_pattern.fullmatch(cell.name):
        emptied.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit("merge_gds: no GDS for " + " ".join(sorted(missing)))
for name in sorted(emptied):
    print(f"merge_gds: {name} left empty, it has no layout")

layout.write(out_file)
print(f"merge_gds: wrote {out_file}, {len(masters)} masters")
