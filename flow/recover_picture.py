# ==============================================================================
# recover_picture.py : placement picture of the recovery's swaps
# ==============================================================================
# Run as: klayout -zz -r flow/recover_picture.py -rd deffile=FINAL.def
#         -rd changes=RPT -rd lefs="LEF ..." -rd out=PNG [-rd rows=HEIGHT_UM]

import re

import pya

FILL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
FLAVOUR = re.compile(r'_ASAP7_75t_(SL|L|R)$')

# Cell sizes from the LEF files, in microns, and the macros of class BLOCK
sizes = {}
blocks = set()
for path in lefs.split():
    macro = None
    for line in open(path):
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
        match = re.match(r'\s*SIZE\s+(\S+)\s+BY\s+(\S+)', line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
        if macro and re.match(r'\s*CLASS\s+BLOCK', line):
            blocks.add(macro)

# Swapped cells and their new flavour, from the stage's report
swapped = {}
for line in open(changes):
    fields = line.split()
    if len(fields) == 4 and fields[0] == 'swapped':
        swapped[fields[1].replace('\\', '')] = FLAVOUR.search(fields[3]).group(1)
if not swapped:
    raise RuntimeError(f'no swapped cell in {changes}')

# One layer for unchanged cells, one for each new flavour, one for the
# SRAMs and slices
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell('recovered')
layers = {name: layout.layer(number, 0)
          for number, name in enumerate(('kept', 'L', 'R', 'block', 'SL'), start=1)}
units = 1000.0
found = 0
in_components = False
for line in open(deffile):
    if line.startswith('UNITS DISTANCE MICRONS'):
        units = float(line.split()[3])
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
    if name in swapped:
        layer = layers[swapped[name]]
        found += 1
    elif master in blocks:
        layer = layers['block']
    else:
        layer = layers['kept']
    top.shapes(layer).insert(box)
if found != len(swapped):
    raise RuntimeError(f'{len(swapped) - found} swapped cells are not in {deffile}')

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = 'recovered'
colors = (('block', 0x606080), ('kept', 0xb8b8b8), ('L', 0x2060ff), ('R', 0x10a030))
for name, color in colors:
    props = pya.LayerPropertiesNode()
    props.source = f'{layout.get_info(layers[name]).layer}/0@1'
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config('background-color', '#ffffff')
view.max_hier()
box = pya.DBox(top.dbbox())
if 'rows' in globals() and rows:
    box = pya.DBox(box.left, box.bottom, box.right, min(box.top, box.bottom + float(rows)))
view.zoom_box(box)
view.save_image(out, 2400, int(2400 * box.height() / box.width()))
print(f'recover picture: {found} swapped cells in {out}')
