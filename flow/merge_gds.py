# ==============================================================================
# merge_gds.py : DEF and cell layouts into one GDS
# ==============================================================================
#
import pya

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

for path in gds_files.split():
    layout.read(path)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
for name in missing:
    print(f"empty cell {name}")

layout.write(out)
