import os
import re
import sys

import pya

# The LEF paths are made absolute, since a technology file finds its LEF files relative to
# the DEF and would otherwise drop the vias with a warning only. Every macro is first drawn
# from its LEF, whether or not it names a foreign layout. Placement blockages and regions
# stay out: the technology file maps them to no layer of the kit, so the reader would give
# them a free layer number.
lef_paths = [os.path.abspath(path) for path in lef_files.split()]
cell_paths = [os.path.abspath(path) for path in cell_files.split()]
empty_pattern = re.compile(allow_empty) if allow_empty else None

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

# LAYOUT FROM THE DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

library = pya.Layout()
for path in cell_paths:
    library.read(path)

macros = set()
for path in lef_paths:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# CELL LAYOUTS
# Each cell drawn from its LEF is replaced by the kit's layout of the same name and stays an
# instance. A cell without a layout keeps its LEF pins, as sign-off treats it as a black box.
# The vias that the reader builds as cells stay as they are.
replaced = 0
kept = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = library.cell(cell.name)
    if source is None:
        if empty_pattern and empty_pattern.fullmatch(cell.name):
            kept.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    print("stream: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_file)
print("stream: %d cells from the kit's layouts, %s kept as LEF pins, top cell %s"
      % (replaced, ", ".join(sorted(kept)) or "none", top.name))
