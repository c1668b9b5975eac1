# ==============================================================================
# merge_gds.py : DEF and cell layouts into one GDS
# ==============================================================================
#
# Run as: klayout -zz -r merge_gds.py -rd def=... -rd out=... -rd platform=...
#         -rd lef_files="..." -rd gds_files="..." -rd allow_empty=REGEX
import os
import re
import sys

import pya

# Layer map and reader options of the platform. The LEF list of the .lyt is
# replaced by absolute paths, because KLayout reads it relative to the DEF's
# folder and drops every via it cannot find with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Cells keep only the kit's drawn layout, so the LEF shapes that the reader
# put into them are cleared first. Via cells stay as the reader made them.
masters = set()
for path in lefdef.lef_files:
    with open(path) as handle:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
cleared = [cell for cell in layout.each_cell() if cell.name in masters]
for cell in cleared:
    cell.clear()

for path in gds_files.split():
    layout.read(path)

# The libraries bring every cell that they hold, and the design keeps only
# the ones that it places.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

# Only cells that the kit ships without a layout may stay empty.
allowed = re.compile(globals().get("allow_empty", "") or "(?!)")
missing = []
for cell in cleared:
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"no layout for {cell.name}, kept as an empty cell")
        else:
            missing.append(cell.name)

if missing:
    for name in missing:
        print(f"error: no layout for {name}")
    sys.exit(1)

# No time stamps, so that an unchanged layout streams out byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"wrote {out} with top cell {top.name}")
