#!/usr/bin/env python3
# ============================================================================
# tile_bands.py : top routes on the tiles' own metal at their edges
# ============================================================================

import argparse
import re
import sys

BAND = 0.5
LAYER = "M5"
VIA_DOWN = "VIA45"


def nets_of(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("tile_bands: no NETS section")
    return re.finditer(r"\n    - (\S+) (.*?);", text[start:end], re.S)


def points(body, layer):
    """M5 points and segment ends of one net's routes, in DEF units."""
    found = []
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: (\w+))?", body):
        name, x, y, x2, y2, via = match.groups()
        x, y = int(x), int(y)
        x2 = x if x2 in (None, "*") else int(x2)
        y2 = y if y2 in (None, "*") else int(y2)
        if name == layer:
            found.append((min(x, x2), min(y, y2), max(x, x2), max(y, y2)))
        elif via == VIA_DOWN:
            found.append((x, y, x, y))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--clearance", type=float, default=0.024)
    arguments = parser.parse_args()

    tile = open(arguments.tile_def).read()
    top = open(arguments.top_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", tile).group(1))
    if int(re.search(r"UNITS DISTANCE MICRONS (\d+)", top).group(1)) != units:
        sys.exit("tile_bands: the two DEFs differ in units")
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", tile)
    height = int(area.group(4)) - int(area.group(2))
    band = int(BAND * units)
    margin = int(arguments.clearance * units)

    # The tile's pins, which the top's routes reach and which stay open
    pins = []
    pin_text = tile[tile.find("\nPINS "):tile.find("\nEND PINS")]
    for match in re.finditer(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pin_text):
        x1, y1, x2, y2, x, y = map(int, match.groups())
        pins.append((x + x1 - margin, y + y1, x + x2 + margin, y + y2))
    if not pins:
        sys.exit("tile_bands: no pin found in the tile's DEF")

    # The tile's own metal in its edge bands, away from its pins, by net
    shapes = []
    for net in nets_of(tile):
        name, body = net.groups()
        for x1, y1, x2, y2 in points(body, LAYER):
            if y1 > band and y2 < height - band:
                continue
            if any(x1 <= p2 and x2 >= p1 and y1 <= q2 and y2 >= q1 for p1, q1, p2, q2 in pins):
                continue
            shapes.append((name, x1 - margin, y1 - margin, x2 + margin, y2 + margin))

    # Tile instances, all placed in R0, and the top net at each tile pin
    placed = {m.group(1): (int(m.group(2)), int(m.group(3)))
              for m in re.finditer(r"\n    - (\S+) dec_lane \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) N", top)}
    if not placed:
        sys.exit("tile_bands: no dec_lane instance placed in R0 in the top's DEF")
    pin_net = {}
    routes = {}
    for net in nets_of(top):
        name, body = net.groups()
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]):
            if instance in placed:
                pin_net[(instance, pin)] = name
        routes[name] = points(body, LAYER)

    # Top routes in the tiles' edge bands, by tile
    nearby = {instance: [] for instance in placed}
    for top_net, spots in routes.items():
        for a1, b1, a2, b2 in spots:
            for instance, (x0, y0) in placed.items():
                low = (y0 - margin, y0 + band + margin)
                high = (y0 + height - band - margin, y0 + height + margin)
                if b2 >= low[0] and b1 <= low[1] or b2 >= high[0] and b1 <= high[1]:
                    nearby[instance].append((top_net, a1, b1, a2, b2))

    # A top net that touches a tile's band metal of another net
    colliding = set()
    for instance, (x0, y0) in sorted(placed.items()):
        for name, x1, y1, x2, y2 in shapes:
            box = (x0 + x1, y0 + y1, x0 + x2, y0 + y2)
            print(f"OBS {box[0]} {box[1]} {box[2]} {box[3]}")
            own = pin_net.get((instance, name))
            for top_net, a1, b1, a2, b2 in nearby[instance]:
                if top_net != own and a1 <= box[2] and a2 >= box[0] and b1 <= box[3] and b2 >= box[1]:
                    colliding.add(top_net)
    for name in sorted(colliding):
        print(f"NET {name}")


if __name__ == "__main__":
    main()
