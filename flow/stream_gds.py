import re
import sys

import pya

# run as: klayout -zz -rd design=NAME -rd def_file=F -rd out_file=F -rd tech_file=F.lyt
#   -rd lef_files="A B" -rd gds_files="A B" -rd allow_empty=REGEX -r stream_gds.py
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# cells come from their own layouts only, never from LEF geometry
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
for gds in gds_files.split():
    layout.read(gds)

for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)

missing = [cell.name for cell in layout.each_cell()
           if cell.name != design and cell.is_empty() and not re.fullmatch(allow_empty, cell.name)]
if missing:
    print("stream: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out_file)
print("stream: wrote %s with %d cells" % (out_file, layout.cells()))
