#!/usr/bin/env python3
# ============================================================================
# spare_image.py : routed top with its spare groups marked
# ============================================================================

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return [(name, master, int(x) / units, int(y) / units) for name, master, x, y in COMPONENT.findall(section)]


# Each group's box, from its cells' origins, in microns
def group_boxes(components, offset_x=0.0, offset_y=0.0):
    boxes = collections.defaultdict(lambda: [1e9, 1e9, -1e9, -1e9])
    for name, master, x, y in components:
        found = re.match(r"(spare_[a-z]+\d+)_", name)
        if not found:
            continue
        box = boxes[found.group(1)]
        box[0] = min(box[0], x + offset_x)
        box[1] = min(box[1], y + offset_y)
        box[2] = max(box[2], x + offset_x + 0.5)
        box[3] = max(box[3], y + offset_y + 0.27)
    return boxes


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--tile-def", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--top-used", help="spares that a metal-only change used in the top, marked yellow")
parser.add_argument("--tile-used", help="the same for the tile, marked in every instance")
arguments = parser.parse_args()

view = lay.LayoutView()
view.load_layout(arguments.gds, True)
view.max_hier()

# M1 to M3 only, so that the cells show and the grid does not
layers = view.begin_layers()
while not layers.at_end():
    layers.current().visible = layers.current().source_layer in (1, 2, 3, 4)
    layers.next()
view.zoom_fit()

# Top's groups red, tiles' groups green, each box grown to show at this scale
markers = []
top = read_components(arguments.top_def)
boxes = [(box, 0xff3030) for box in group_boxes(top).values()]
tile = read_components(arguments.tile_def)
for name, master, x, y in top:
    if master == "dec_lane":
        boxes += [(box, 0x30ff30) for box in group_boxes(tile, x, y).values()]
# Used spares, one box a cell, grown more so that a single cell shows
def used_names(path):
    if not path:
        return set()
    return {line.split()[0] for line in open(path) if line.split() and not line.startswith("#")}


used = []
top_used, tile_used = used_names(arguments.top_used), used_names(arguments.tile_used)
for name, master, x, y in top:
    if name in top_used:
        used.append((x, y))
    if master == "dec_lane":
        used += [(x + cx, y + cy) for cell, _, cx, cy in tile if cell in tile_used]
if (top_used or tile_used) and not used:
    raise SystemExit("spare_image: no used spare found in the DEFs")
for x, y in used:
    boxes.append(([x - 0.4, y - 0.4, x + 0.9, y + 0.67], 0xffff00))

for box, color in boxes:
    marker = lay.Marker(view)
    marker.set(db.DBox(box[0] - 0.6, box[1] - 0.6, box[2] + 0.6, box[3] + 0.6))
    marker.color = color
    marker.frame_color = color
    marker.dither_pattern = 0
    markers.append(marker)
if not markers:
    raise SystemExit("spare_image: no spare group found")

die = view.active_cellview().cell.dbbox()
view.save_image(arguments.png, arguments.width, int(arguments.width * die.height() / die.width()) + 20)
print(f"spare_image: {len(markers) - len(used)} groups and {len(used)} used spares marked in {arguments.png}")
