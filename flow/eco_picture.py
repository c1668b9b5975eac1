# ==============================================================================
# eco_picture.py : placement picture of the ECO's cells
# ==============================================================================
# Run as: klayout -zz -r flow/eco_picture.py -rd def=FINAL.def -rd changes=RPT
#         -rd lefs="LEF ..." -rd out=PNG

import re

import pya

FILL = re.compile(r'^(FILLER|DECAP)')

# Cell sizes from the LEF files, in microns
sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
        match = re.match(r'\s*SIZE\s+(\S+)\s+BY\s+(\S+)', line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))

# Added and removed cells from the ECO stage's report
added = set()
for line in open(changes):
    fields = line.split()
    if len(fields) >= 3 and fields[0] == 'added' and not FILL.match(fields[2]):
        added.add(fields[1].replace('\\', ''))
if not added:
    raise RuntimeError(f'no added cell in {changes}')

# Boxes of every placed cell, fill aside, on one layer for released cells,
# one for the ECO's cells and one for the hardened blocks
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell('rae_eco')
released_layer = layout.layer(1, 0)
eco_layer = layout.layer(2, 0)
block_layer = layout.layer(3, 0)
units = 1000.0
found = 0
in_components = False
for line in open(deffile):
    if line.startswith('UNITS DISTANCE MICRONS'):
        units = float(line.split()[3])
    if line.startswith('DIEAREA'):
        numbers = [float(v) for v in re.findall(r'-?\d+', line)]
        die = pya.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
    if line.startswith('COMPONENTS'):
        in_components = True
        continue
    if line.startswith('END COMPONENTS'):
        break
    if not in_components:
        continue
    match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', line)
    if not match:
        continue
    name, master = match.group(1).replace('\\', ''), match.group(2)
    if FILL.match(master) or master not in sizes:
        continue
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    width, height = sizes[master]
    if match.group(5) in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if name in added:
        layer = eco_layer
        found += 1
    elif width > 50:
        layer = block_layer
    else:
        layer = released_layer
    top.shapes(layer).insert(box)
if found != len(added):
    raise RuntimeError(f'{len(added) - found} added cells are not in {deffile}')

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = 'rae_eco'
for layer, color in ((block_layer, 0x606080), (released_layer, 0x9a9a9a), (eco_layer, 0xff2020)):
    props = pya.LayerPropertiesNode()
    props.source = f'{layout.get_info(layer).layer}/0@1'
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config('background-color', '#ffffff')
view.max_hier()
box = pya.DBox(top.dbbox())
box = pya.DBox(box.left, box.bottom, box.right, min(box.top, box.bottom + 70.0))
view.zoom_box(box)
view.save_image(out, 2400, int(2400 * box.height() / box.width()))
print(f'eco picture: {found} cells of the ECO in {out}')
