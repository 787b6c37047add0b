# ----------------------------------------------------------------------------
# eco1_image.py : picture of an ECO layout with its patch cells marked
# ----------------------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--edits", required=True)
parser.add_argument("--image", required=True)
parser.add_argument("--width", type=int, default=1400)
args = parser.parse_args()

# Cells made by the patch
names = set()
with open(args.edits) as edits:
    for line in edits:
        match = re.match(r"make_instance \{(.+?)\} ", line)
        if match:
            names.add(match.group(1))

# Their places in the DEF, whose names escape brackets
units = 1000
places = {}
in_components = False
with open(args.def_file) as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            fields = line.split()
            name = fields[1].replace("\\", "")
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if name in names and match:
                places[name] = (int(match.group(1)) / units, int(match.group(2)) / units)

view = lay.LayoutView()
index = view.load_layout(args.gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# A marker of 1.2 um around each patch cell's origin
marker = layout.layer(1000, 0)
for x, y in places.values():
    top.shapes(marker).insert(db.DBox(x - 0.3, y - 0.3, x + 0.9, y + 0.9))

view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 1000:
        layer.fill_color = 0xff2020
        layer.frame_color = 0xff2020
        layer.dither_pattern = 0
    elif layer.source_layer in (30, 40):
        layer.fill_color = 0x4060a0 if layer.source_layer == 30 else 0x40a060
        layer.frame_color = layer.fill_color
        layer.dither_pattern = 2
    else:
        layer.visible = False
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.image, args.width, height)
print(f"eco1 image: {len(places)} of {len(names)} patch cells marked")
